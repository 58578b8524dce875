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

# A clock buffer at a point (dbu) driven from a net, with a new clock net of its own, which it returns
proc pfs_clock_buffer {input master name point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# Move every load of a net behind a chain of buffers placed at the given points (dbu), and return the
# chain's last net. With one point repeated, the chain is a delay.
proc pfs_chain {net points master prefix} {
  global pfs_chain_index
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  set previous $net
  foreach point $points {
    set index [incr pfs_chain_index]
    set previous [pfs_clock_buffer $previous $master ${prefix}_$index $point]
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

# Put a chain of buffers ahead of some loads of a net only, and return the chain's last net
proc pfs_delay_ahead {loads points master prefix} {
  set source [[lindex $loads 0] getNet]
  set feed [odb::dbNet_create [ord::get_db_block] ${prefix}_feed]
  $feed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  set last [pfs_chain $feed $points $master $prefix]
  set first [lindex [lmap iterm [$feed getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  $first disconnect
  $first connect $source
  odb::dbNet_destroy $feed
  return $last
}

set ::pfs_chain_index 0

# Delay stages ahead of the register loads of each leaf earlier than the target, about 25 ps a stage at the slow
# corner: small buffers, then one of the leaf driver's own master. Only the registers' clock pins go behind the
# stages, and every other load of the leaf net stays ahead of them. After the tree of engine_cts_16, 1,601 of
# the 1,952 leaf nets also drove buffers, inverters or gates, and with every load behind the stages these were
# delayed too: on the global route of engine_grt_32 the latest leaf went from 822.4 to 956.5 ps in the balance,
# and the attribute steering's data registers missed hold by 297.7 ps. Returns the leaf nets that changed.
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
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    set points [lrepeat $stages [[$driver getInst] getLocation]]
    if {$others || [llength [$net getBTerms]]} {
      set last [pfs_delay_ahead $registers $points $master $prefix]
    } else {
      set last [pfs_chain $net $points $master $prefix]
    }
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

# Delay stages ahead of each clock gate whose leaves are all early
# A gate's enable is captured at the gate's own clock pin, which the tree reaches a gate delay and a subtree
# ahead of the gate's registers. Where every leaf behind a gate is still earlier than the target, the stages that
# the leaf balance would put behind the gate go ahead of its clock pin instead, so that the enable gets them as
# well. On the global route of engine_grt_34 the worst setup endpoints were gate enables (the result unit's skid
# and port gates, the query buffer's write gate, the vector buffer's entry gates, -89.6 to -37.9 ps) whose
# registers the balance had delayed behind the gate. A gate takes whole stages of stage_delay ps up to the
# smallest lead of its leaves, nested gates count what their outer gates already took, and the balance fills in
# what is left leaf by leaf. Returns the number of gates delayed.
proc pfs_gate_sinks {gate} {
  set leaves {}
  set others {}
  set output [$gate findITerm GCLK]
  set pending [expr {[$output getNet] eq "NULL" ? {} : [list [$output getNet]]}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set registers 1
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set next [[$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return [list $leaves $others]
}

proc pfs_lift_gates {leaves target stage_delay prefix} {
  set arrival {}
  foreach leaf $leaves {
    dict set arrival [[lindex $leaf 0] getName] [lindex $leaf end]
  }
  set added {}
  set lifted 0
  set stages_added 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [pfs_gate_sinks $gate] gate_leaves others
    set lead ""
    foreach net $gate_leaves {
      set name [$net getName]
      if {![dict exists $arrival $name]} {
        set lead ""
        break
      }
      set done [expr {[dict exists $added $name] ? [dict get $added $name] : 0.0}]
      set leaf_lead [expr {$target - [dict get $arrival $name] - $done}]
      if {$lead eq "" || $leaf_lead < $lead} {
        set lead $leaf_lead
      }
    }
    foreach pin $others {
      set pin_arrival [pfs_arrival $pin]
      if {$pin_arrival eq ""} {
        set lead ""
        break
      }
      set lead [expr {$lead eq "" ? $target - $pin_arrival : min($lead, $target - $pin_arrival)}]
    }
    if {$lead eq "" || ![llength $gate_leaves]} {
      continue
    }
    set stages [expr {int(floor($lead / $stage_delay))}]
    utl::info FLW 983 [format "Clock gate %s: %d leaves, lead %.1f ps, %d stages ahead of its clock pin." \
      [$gate getName] [llength $gate_leaves] $lead [expr {max($stages, 0)}]]
    if {$stages <= 0} {
      continue
    }
    pfs_delay_ahead [list [$gate findITerm CLK]] [lrepeat $stages [$gate getLocation]] BUFx4_ASAP7_75t_L \
      ${prefix}_gate
    foreach net $gate_leaves {
      set name [$net getName]
      dict set added $name [expr {([dict exists $added $name] ? [dict get $added $name] : 0.0) + $stages * $stage_delay}]
    }
    incr lifted
    incr stages_added $stages
  }
  set ::pfs_gate_stages_added $stages_added
  return $lifted
}

# Clock gates moved down their subtrees
# The tree builder hangs a gate's registers on a subtree of buffers below the gate, so that the gate's clock pin,
# where its enable is captured, comes a gate delay and the subtree's depth ahead of the registers: after the tree
# of the thirteenth build the query buffer's write gate was 330 ps and the merge slots' gates about 320 ps ahead
# of their registers, which cost their enables as much (run engine_probe_3). For each gate whose enable has less
# setup slack than slack_limit ps and whose clock pin is at least depth_limit ps ahead of its registers, the
# gating moves down the subtree to the deepest level that has at most max_copies branches and no register above
# it: a copy of the gate, with its enable and test enable, goes ahead of each branch's buffer, and the gate
# itself becomes a buffer of the subtree's root, so that every register is clocked through the same buffers as
# before and one gate. The gate keeps its name on the first branch. Returns the number of gates moved.

# Loads of a clock net that the walk follows: registers, buffers, and anything else, leaving out the tree's dummy
# loads, which balance a net's capacitance and drive nothing
proc pfs_tree_loads {net} {
  set loads [dict create registers {} buffers {} others {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend loads registers $iterm
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] && $output ne "NULL" && ([$output getNet] eq "NULL"
        || ![llength [lmap load [[$output getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]])} {
      continue
    } elseif {[string match BUF* $master]} {
      dict lappend loads buffers $inst
    } else {
      dict lappend loads others $iterm
    }
  }
  return $loads
}

# The branch buffers of the deepest level below a gate with at most max_copies branches and no register or other
# load above it, and the gate's depth (ps), or an empty list
proc pfs_gate_branches {gate max_copies} {
  set level [list [[$gate findITerm GCLK] getNet]]
  set chosen {}
  set first_register ""
  while {[llength $level]} {
    set buffers {}
    set registers 0
    foreach net $level {
      set loads [pfs_tree_loads $net]
      if {[llength [dict get $loads others]]} {
        return {}
      }
      if {[llength [dict get $loads registers]]} {
        incr registers
        if {$first_register eq ""} {
          set first_register [lindex [dict get $loads registers] 0]
        }
      }
      lappend buffers {*}[dict get $loads buffers]
    }
    if {$registers || ![llength $buffers] || [llength $buffers] > $max_copies} {
      break
    }
    set chosen $buffers
    set level [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  }
  if {![llength $chosen]} {
    return {}
  }
  # Registers may hang deeper than the chosen level; the depth counts to the first register found.
  if {$first_register eq ""} {
    set pending [lmap buffer $chosen {[$buffer findITerm Y] getNet}]
    while {[llength $pending] && $first_register eq ""} {
      set pending [lassign $pending net]
      set loads [pfs_tree_loads $net]
      if {[llength [dict get $loads registers]]} {
        set first_register [lindex [dict get $loads registers] 0]
      }
      lappend pending {*}[lmap buffer [dict get $loads buffers] {[$buffer findITerm Y] getNet}]
    }
  }
  if {$first_register eq ""} {
    return {}
  }
  set depth [expr {[pfs_arrival "[[$first_register getInst] getName]/CLK"] - [pfs_arrival "[$gate getName]/CLK"]}]
  return [list $chosen $depth]
}

proc pfs_gates_down {depth_limit slack_limit max_copies} {
  set block [ord::get_db_block]
  set moved 0
  set copies 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
    if {$slack eq "" || $slack >= $slack_limit} {
      continue
    }
    lassign [pfs_gate_branches $gate $max_copies] branches depth
    if {![llength $branches] || $depth < $depth_limit} {
      continue
    }
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set root [[$gate findITerm GCLK] getNet]
    # The subtree's root gets a buffer where the gate stood.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "[$gate getName]_root"]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    foreach pin {CLK ENA SE GCLK} {
      [$gate findITerm $pin] disconnect
    }
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $root
    set index 0
    foreach branch $branches {
      if {$index} {
        set copy [odb::dbInst_create $block $master "[$gate getName]_branch$index"]
      } else {
        set copy $gate
      }
      $copy setLocation {*}[$branch getLocation]
      $copy setPlacementStatus PLACED
      set input [$branch findITerm A]
      set feed [$input getNet]
      set gated [odb::dbNet_create $block "[$copy getName]_gclk"]
      $gated setSigType CLOCK
      $input disconnect
      $input connect $gated
      [$copy findITerm CLK] connect $feed
      [$copy findITerm ENA] connect $enable
      if {$test ne "NULL"} {
        [$copy findITerm SE] connect $test
      }
      [$copy findITerm GCLK] connect $gated
      incr index
    }
    utl::info FLW 986 [format "Clock gate %s (enable slack %.1f ps, %.1f ps ahead of its registers) moved ahead of %d branches." \
      [$gate getName] $slack $depth [llength $branches]]
    incr moved
    incr copies [expr {[llength $branches] - 1}]
  }
  set ::pfs_gate_copies $copies
  return $moved
}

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
  $clock_pin disconnect
  $clock_pin connect $source
  pfs_delay_ahead [list $clock_pin] [list $location] BUFx16f_ASAP7_75t_L clkbuf_early_[$inst getId]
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

# Delay stages shared by every lane, ahead of the lane tree's trunk buffer, where the lane pins' mean arrival is
# earlier than wanted (ps). Where it is later, the top's own tree is delayed at the clock port instead.
# Returns the stages added, negative for the top's tree.
proc pfs_delay_lane_trunk {lane_names wanted stage_delay prefix} {
  set block [ord::get_db_block]
  set sum 0.0
  foreach lane_name $lane_names {
    set sum [expr {$sum + [pfs_arrival $lane_name/clk]}]
  }
  set stages [expr {int(round(($wanted - $sum / [llength $lane_names]) / $stage_delay))}]
  set trunk [$block findInst clkbuf_lanes_trunk]
  if {$trunk eq "NULL"} {
    utl::error FLW 959 "The lane clock tree has no trunk buffer."
  }
  set trunk_input [$trunk findITerm A]
  if {$stages > 0} {
    pfs_delay_ahead [list $trunk_input] [lrepeat $stages [$trunk getLocation]] BUFx24_ASAP7_75t_L ${prefix}_lanes
  } elseif {$stages < 0} {
    set port_net [[$block findBTerm clk] getNet]
    set lane_side $trunk_input
    while {[$lane_side getNet] ne $port_net} {
      set lane_side [[[[$lane_side getNet] getFirstOutput] getInst] findITerm A]
    }
    set top_loads [lmap iterm [$port_net getITerms] \
      {expr {[$iterm isInputSignal] && $iterm ne $lane_side ? $iterm : [continue]}}]
    pfs_delay_ahead $top_loads [lrepeat [expr {-$stages}] [[[lindex $top_loads 0] getInst] getLocation]] \
      BUFx24_ASAP7_75t_L ${prefix}_top
  }
  return $stages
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

# Port registers off their mean arrival
# Sign-off holds the registers at the ports within 47 ps of their own mean arrival at every corner, the input
# buffers' entries among them now that no register is clocked ahead. A port register more than limit ps off that mean at the slow
# corner moves to the clock leaf of the nearest register of the same clock gate that arrives within tolerance ps
# of the mean. Needs port_registers (ports.tcl) and pfs_gate_of (common/eco.tcl). Returns the rewired clock nets.
proc pfs_centre_port_registers {limit tolerance} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene slow $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [$inst getName] [expr {($early + $late) / 2}]
    }
  }
  set ports {}
  foreach edge {west east} {
    dict for {name entry} [port_registers $edge] {
      if {[dict exists $arrivals $name]} {
        dict set ports $name [lindex $entry 0]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap name [dict keys $ports] {dict get $arrivals $name}]] / [dict size $ports]}]
  set gates {}
  set rewired {}
  dict for {name inst} $ports {
    if {abs([dict get $arrivals $name] - $mean) <= $limit} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock [$inst findITerm CLK]
    set gate [pfs_gate_of [$clock getNet]]
    set best ""
    dict for {other arrival} $arrivals {
      if {abs($arrival - $mean) > $tolerance} {
        continue
      }
      set other_inst [$block findInst $other]
      set other_net [[$other_inst findITerm CLK] getNet]
      if {![dict exists $gates [$other_net getName]]} {
        dict set gates [$other_net getName] [pfs_gate_of $other_net]
      }
      if {[dict get $gates [$other_net getName]] ne $gate} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 968 [format "%s at %.1f ps against a port mean of %.1f ps has no leaf near the mean." \
        $name [dict get $arrivals $name] $mean]
      continue
    }
    set from [$clock getNet]
    lappend rewired $from $best
    $clock disconnect
    $clock connect $best
    utl::info FLW 969 [format "%s at %.1f ps against a port mean of %.1f ps moves from %s to %s." \
      $name [dict get $arrivals $name] $mean [$from getName] [$best getName]]
  }
  return $rewired
}
