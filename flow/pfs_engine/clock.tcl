# pfs_engine clock leaves: arrivals, leaf lists and delay stages, for the tree and the timing ECO

# Late core_clk arrival of a pin at the slow corner, in ps, or nothing for another clock
proc pfs_arrival {pin_name} {
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

# Clock leaves of core_clk: each net that clocks registers, with its register count and the mean arrival of
# its first few registers
proc pfs_leaves {samples} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $registers]} {
      continue
    }
    set sum 0.0
    set sampled 0
    foreach pin [lrange $registers 0 [expr {$samples - 1}]] {
      set arrival [pfs_arrival $pin]
      if {$arrival eq ""} {
        break
      }
      set sum [expr {$sum + $arrival}]
      incr sampled
    }
    if {$sampled} {
      lappend leaves [list $net [llength $registers] [expr {$sum / $sampled}]]
    }
  }
  return $leaves
}

# Mean register arrival over all leaves
proc pfs_mean {leaves} {
  set weighted 0.0
  set count 0
  foreach leaf $leaves {
    lassign $leaf net registers arrival
    set weighted [expr {$weighted + $registers * $arrival}]
    incr count $registers
  }
  return [expr {$weighted / $count}]
}

# Move every load of a net behind a chain of buffers placed at the given points (dbu), and return the
# chain's last net. With one point repeated, the chain is a delay.
proc pfs_chain {net points master prefix} {
  global pfs_chain_index
  set block [ord::get_db_block]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  set previous $net
  foreach point $points {
    set index [incr pfs_chain_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    set previous $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $previous
  }
  return $previous
}

set ::pfs_chain_index 0

# Delay stages ahead of the loads of each leaf earlier than the target, about 25 ps a stage at the slow corner:
# small buffers, then one of the leaf driver's own master. Returns the leaf nets that changed.
proc pfs_balance_leaves {leaves target prefix} {
  set changed {}
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    set stages [expr {int(round(($target - [lindex $leaf end]) / 25.0))}]
    set driver [$net getFirstOutput]
    if {$stages <= 0 || $driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      set master BUFx12f_ASAP7_75t_L
    }
    set last [pfs_chain $net [lrepeat $stages [[$driver getInst] getLocation]] $master $prefix]
    set stage_net $last
    for {set stage 1} {$stage < $stages} {incr stage} {
      set buffer [[$stage_net getFirstOutput] getInst]
      set stage_net [[$buffer findITerm A] getNet]
      [[$stage_net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    }
    lappend changed $net
    incr ::pfs_stages_added $stages
  }
  return $changed
}
set ::pfs_stages_added 0

# Join an instance's clock pin further up the tree, so that it is clocked at about the wanted arrival (ps): a buffer
# on the latest tree net upstream that arrives early enough for it and its wire, then delay stages of about
# stage_delay ps. Returns the new arrival.
proc pfs_join_early {inst wanted stage_delay} {
  set block [ord::get_db_block]
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set source $net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set source [$input getNet]
    if {[pfs_arrival "[[$driver getInst] getName]/A"] <= $wanted - 55} {
      break
    }
    set net $source
  }
  set driver [$source getFirstOutput]
  set location [expr {$driver eq "NULL" ? [$inst getLocation] : [[$driver getInst] getLocation]}]
  set feed [odb::dbNet_create $block clknet_early_[$inst getId]]
  $feed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $feed
  pfs_chain $feed [list $location] BUFx16f_ASAP7_75t_L clkbuf_early
  set first [lindex [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $first disconnect
  $first connect $source
  odb::dbNet_destroy $feed
  estimate_parasitics -placement
  set stages [expr {int(round(($wanted - [pfs_arrival [$inst getName]/CLK]) / $stage_delay))}]
  if {$stages > 0} {
    pfs_chain [$clock_pin getNet] [lrepeat $stages [$inst getLocation]] BUFx4_ASAP7_75t_L clkbuf_early_delay
    estimate_parasitics -placement
  }
  return [pfs_arrival [$inst getName]/CLK]
}

# Whether a clock net hangs below a branch that was joined early on purpose (pfs_join_early), through buffers and
# clock gates
proc pfs_behind_early {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match clkbuf_early* [$inst getName]]} {
      return 1
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return 0
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# The lane's shortest and longest clock tree path after its pin (ps), from its slow view
proc pfs_lane_paths {view_path} {
  set view [open $view_path]
  set text [read $view]
  close $view
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> path]} {
      utl::error FLW 945 "The lane's slow view has no ${kind}_clock_tree_path."
    }
    lappend paths $path
  }
  return $paths
}

# Delay stages next to each lane's clock pin that comes earlier than the wanted arrival (ps), named by a format
# of the lane's name. Returns the number of stages.
proc pfs_delay_lanes {lane_names wanted stage_delay name_format} {
  set block [ord::get_db_block]
  set added 0
  foreach lane_name $lane_names {
    set pin [[$block findInst $lane_name] findITerm clk]
    set stages [expr {int(round(($wanted - [pfs_arrival $lane_name/clk]) / $stage_delay))}]
    if {$stages > 0} {
      set driver [[[$pin getNet] getFirstOutput] getInst]
      pfs_chain [$pin getNet] [lrepeat $stages [$driver getLocation]] BUFx12f_ASAP7_75t_L \
        [format $name_format $lane_name]
      incr added $stages
    }
  }
  return $added
}
