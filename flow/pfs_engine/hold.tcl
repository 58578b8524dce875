# pfs_engine scan-hop hold: delay stages ahead of the scan inputs that miss hold
# A scan hop from one clock leaf into a later one is a hold check with no logic in it. On the global route of
# engine_grt_34 the worst hold endpoints were such hops into the merge collector's keys (-100.3 to -74.5 ps at
# the fast corner), which the tree's hold repair had left (RSZ-0064) and which a full hold repair on the global
# route's parasitics took too long to reach (engine_grt_29). The previous flop's output also feeds its own logic,
# so the stages go ahead of the scan input pin alone and no functional path changes. A hop has the whole period
# in shift mode, against which a few stages are small.

# Scan inputs with hold slack below margin (ps), as a dict of instance name to slack
proc pfs_scan_hold_ends {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end
  set text [sta::redirect_string_end]
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)/SI \(SDFH\S*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> name slack]} {
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

# A chain of buffers ahead of one input pin, placed at its instance
proc pfs_delay_pin {iterm stages master prefix} {
  set block [ord::get_db_block]
  set location [[$iterm getInst] getLocation]
  set input [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name ${prefix}_[incr ::pfs_hold_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  $iterm connect $input
}
set ::pfs_hold_index 0

# One round: each scan input below margin gets stages of about stage_delay ps at the fast corner, at most
# max_stages. Returns the number of pins changed; the caller legalizes and routes the new buffers.
proc pfs_hold_scan {margin stage_delay max_stages master prefix} {
  set block [ord::get_db_block]
  set ends [pfs_scan_hold_ends $margin]
  set stages_added 0
  dict for {name slack} $ends {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      # The database keeps the brackets of bus names escaped, and the timer's report prints them plain.
      set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 984 "Scan hold endpoint $name is not in the database."
    }
    set stages [expr {min($max_stages, int(ceil(($margin - $slack) / $stage_delay)))}]
    pfs_delay_pin [$inst findITerm SI] $stages $master $prefix
    incr stages_added $stages
  }
  utl::info FLW 985 [format "Scan hold: %d scan inputs below %.1f ps (worst %s ps), %d delay stages." \
    [dict size $ends] $margin [expr {[dict size $ends] ? [tcl::mathfunc::min {*}[dict values $ends]] : "none"}] \
    $stages_added]
  return [dict size $ends]
}
