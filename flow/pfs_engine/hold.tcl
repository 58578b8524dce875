# pfs_engine hold on the global route: delay stages ahead of the inputs that miss hold
# A scan hop from one clock leaf into a later one is a hold check with no logic in it. On the global route of
# engine_grt_34 the worst hold endpoints were such hops into the merge collector's keys (-100.3 to -74.5 ps at
# the fast corner), which the tree's hold repair had left (RSZ-0064) and which a full hold repair on the global
# route's parasitics took too long to reach (engine_grt_29). The previous flop's output also feeds its own logic,
# so the stages go ahead of the scan input pin alone and no functional path changes. A hop has the whole period
# in shift mode, against which a few stages are small.
# Register data inputs and lane inputs that miss hold get stages of their own in the same way, as far as their
# setup slack allows. On the global route of engine_grt_35 hold read -113.9 ps (TNS -26.4 ns), mostly on the entry
# registers of the query, attribute and vector buffers and at the lane inputs; tried on that database with
# placement estimates, three rounds took hold from -118.3 ps (TNS -65.6 ns) to -45.2 ps (TNS -1.1 ns), with
# 21,745 stages and setup unchanged (engine_probe_4). What is left has no setup room.

# Endpoints with hold slack below margin (ps): register, lane and SRAM input pins, as a dict of
# {instance pin master} to slack
proc pfs_hold_ends {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -format end
  set text [sta::redirect_string_end]
  set ends {}
  set pattern {^\s*(\S+)/([A-Za-z_0-9]+(?:\[[0-9]+\])?) \((SDFH\S*|DFF\S*|pfs_lane|fakeram\S*)\)\s+[-0-9.]+\s+[-0-9.]+}
  foreach line [split $text "\n"] {
    if {[regexp "$pattern\\s+(\[-0-9.\]+)" $line -> name pin master slack]} {
      set key [list $name $pin $master]
      if {$slack >= $margin} {
        continue
      }
      if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
        dict set ends $key $slack
      }
    }
  }
  return $ends
}

# One buffer driven from a net, placed at a location (dbu), under the next name of the prefix that is still free
# (a database that went through the route hook already holds some); returns its output net
proc pfs_hold_buffer {input master prefix location} {
  set block [ord::get_db_block]
  while {1} {
    set name ${prefix}_[incr ::pfs_hold_index]
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      break
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# A chain of buffers ahead of one input pin, placed at its instance
proc pfs_delay_pin {iterm stages master prefix} {
  set block [ord::get_db_block]
  set location [[$iterm getInst] getLocation]
  set input [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [pfs_hold_buffer $input $master $prefix $location]
  }
  $iterm connect $input
}
set ::pfs_hold_index 0

# One round: each scan input below margin gets stages of about stage_delay ps at the fast corner, at most
# max_stages. Returns the number of pins changed; the caller legalizes and routes the new buffers.
proc pfs_hold_scan {margin stage_delay max_stages master prefix} {
  set block [ord::get_db_block]
  set ends [dict filter [pfs_hold_ends $margin] script {key slack} {expr {[lindex $key 1] eq "SI"}}]
  set stages_added 0
  dict for {key slack} $ends {
    set inst [pfs_hold_inst [lindex $key 0]]
    set stages [expr {min($max_stages, int(ceil(($margin - $slack) / $stage_delay)))}]
    pfs_delay_pin [$inst findITerm SI] $stages $master $prefix
    incr stages_added $stages
  }
  utl::info FLW 985 [format "Scan hold: %d scan inputs below %.1f ps (worst %s ps), %d delay stages." \
    [dict size $ends] $margin [expr {[dict size $ends] ? [tcl::mathfunc::min {*}[dict values $ends]] : "none"}] \
    $stages_added]
  return [dict size $ends]
}

proc pfs_hold_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of bus names escaped, and the timer's report prints them plain.
    set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 984 "Hold endpoint $name is not in the database."
  }
  return $inst
}

# Locations of a chain of stages ahead of an input pin, the first stage nearest the net's driver
# A register's stages sit at the register. A lane's stages are strung from its pin towards the driver, about 2 um
# apart, since the stages of a lane's inputs stacked at its pin edge crowded the router out there (engine_route_15).
proc pfs_chain_locations {iterm net stages} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [lrepeat $stages [[$iterm getInst] getLocation]]
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [lrepeat $stages [list $x $y]]
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
  set step [expr {min(2.0 * [[ord::get_db_block] getDbUnitsPerMicron], $distance / ($stages + 1))}]
  set locations {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set reach [expr {$distance > 0 ? ($stages - $stage) * $step / $distance : 0}]
    lappend locations [list [expr {int($x + $reach * ($driver_x - $x))}] [expr {int($y + $reach * ($driver_y - $y))}]]
  }
  return $locations
}

# One round of hold stages on register data inputs and on lane and SRAM inputs. The pins that miss hold on one
# net share a chain of as many stages as the least of them needs, and no more than the setup slack of any of them
# allows at slow_delay ps a stage with keep ps left; a pin that needs more gets it in the next round. Returns the
# number of pins changed. SRAM inputs are included because the query buffer's write data were the worst hold
# endpoints left after the hook on engine_grt_40 (-77.1 ps at FF), where no stage reached them.
proc pfs_hold_data {margin fast_delay slow_delay keep max_stages master prefix} {
  set ends [dict filter [pfs_hold_ends $margin] script {key slack} \
    {expr {[lindex $key 1] eq "D" || [lindex $key 2] eq "pfs_lane" || [string match fakeram* [lindex $key 2]]}}]
  set groups {}
  set skipped 0
  dict for {key slack} $ends {
    lassign $key name pin
    set iterm [[pfs_hold_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 989 "Hold endpoint $name/$pin is not connected in the database."
    }
    set sta_pin [get_pins -quiet "[[$iterm getInst] getName]/$pin"]
    if {$sta_pin eq ""} {
      set sta_pin [get_pins -quiet "[[$iterm getInst] getName]/[string map {\[ \\[ \] \\]} $pin]"]
    }
    if {$sta_pin eq ""} {
      utl::error FLW 990 "The timer has no pin $name/$pin."
    }
    set setup [get_property $sta_pin slack_max]
    set wanted [expr {int(ceil(($margin - $slack) / $fast_delay))}]
    set allowed [expr {$setup eq "" ? 0 : int(floor(($setup - $keep) / $slow_delay))}]
    set stages [expr {min($max_stages, $wanted, $allowed)}]
    if {$stages <= 0} {
      incr skipped
      continue
    }
    set net [[$iterm getNet] getName]
    if {[dict exists $groups $net]} {
      lassign [dict get $groups $net] pins least
      dict set groups $net [list [concat $pins [list $iterm]] [expr {min($least, $stages)}]]
    } else {
      dict set groups $net [list [list $iterm] $stages]
    }
  }
  set changed 0
  set stages_added 0
  dict for {net entry} $groups {
    lassign $entry pins stages
    set first [lindex $pins 0]
    set input [$first getNet]
    set locations [pfs_chain_locations $first $input $stages]
    foreach iterm $pins {
      $iterm disconnect
    }
    foreach location $locations {
      set input [pfs_hold_buffer $input $master $prefix $location]
    }
    foreach iterm $pins {
      $iterm connect $input
    }
    incr changed [llength $pins]
    incr stages_added $stages
  }
  set text "Data hold: %d inputs below %.1f ps (worst %s ps), %d changed on %d nets with %d stages, %d without setup room."
  utl::info FLW 988 [format $text \
    [dict size $ends] $margin [expr {[dict size $ends] ? [tcl::mathfunc::min {*}[dict values $ends]] : "none"}] \
    $changed [dict size $groups] $stages_added $skipped]
  return $changed
}
