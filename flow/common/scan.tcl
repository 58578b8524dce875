# Scan insertion in odb: flop swap after the floorplan, stitching after global placement

# Replace every DFFHQN by the SDFH of the same drive and Vt, keeping its name and nets.
# The masters differ in pins, so the instance is made anew rather than swapped.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 901 "No scan twin for $master_name."
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 902 "Swapped $swapped flops for scan flops."
}

# The net that a chain's first scan input is joined to, behind the port's input buffer where there is one.
proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output port from the chain's last flop. The tie cell that held it low goes.
proc drive_scan_output {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set old_net $port_net
    [$block findBTerm $port] disconnect
    [$block findBTerm $port] connect $net
  }
  if {[$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
    set tie [[$old_net getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
  }
}

# Order flops column by column, up one column and down the next, so that a chain starts and ends at the south edge.
proc serpentine {flops column_width} {
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set columns [expr {2 * max(1, int(ceil(($x1 - $x0) / (2.0 * $column_width))))}]
  set pitch [expr {double($x1 - $x0) / $columns}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $x0) / $pitch)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Stitch chains given as {scan_in scan_out clock}. Chains of one clock share its flops, split by x.
# A chain never ends on a synchronizer's first stage (its register 'meta'), whose only load must be the second stage.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_clock {}
  foreach chain $chains {
    dict lappend by_clock [lindex $chain 2] $chain
  }
  dict for {clock clock_chains} $by_clock {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set flops [lsort -integer -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
    set count [llength $clock_chains]
    set share [expr {int(ceil([llength $flops] / double($count)))}]
    set index 0
    foreach chain $clock_chains {
      lassign $chain scan_in scan_out
      set members [lrange $flops [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
      incr index
      set order [serpentine $members [expr {8 * $dbu}]]
      set tail [llength $order]
      while {[incr tail -1] > 0 && [string match *meta* [[lindex $order $tail] getName]]} {}
      lappend order [lindex $order $tail]
      set order [lreplace $order $tail $tail]
      set net [scan_input_net $scan_in]
      set input_net $net
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $net
        }
      }
      drive_scan_output $scan_out $net

      # A scan input with no port buffer yet gets one beside the first flop.
      # It is made in odb, since the resizer's insert_buffer refuses the nets just rewired (EST-0104).
      if {[$input_net getBTermCount]} {
        set stem [string map {[ _ ] {}} $scan_in]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PFS_PORT_BUFFER)] ${stem}_buffer]
        set buffered [odb::dbNet_create $block ${stem}_buffered]
        set first_input [[lindex $order 0] findITerm SI]
        $first_input disconnect
        $first_input connect $buffered
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $buffered
        $buffer setLocation {*}[[lindex $order 0] getLocation]
        $buffer setPlacementStatus PLACED
      }
      utl::info FLW 903 "Chain $scan_in to $scan_out on $clock: [llength $order] flops."
    }
  }
  global_connect
}
