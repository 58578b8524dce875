# pfs_lane cell edits that timing repair does not make, used before the detailed route (pfs_lane/global_route.tcl)
# and again by the ECO on the routed lane (pfs_lane/eco.tcl), each named by the lane's sign-off run (lane_signoff_2):
# - a register clock pin far from its leaf buffer moves to the nearest leaf of the same clock gate (clocks, clock
#   slew at one pin of a gated branch, 71.2 ps at TT against 60);
# - the scan outputs get port buffers of their own, since the chains are stitched after the ports are buffered
#   and scan_out[0] and scan_out[1] would share their nets with logic (electrical, port_buffers).
# Each procedure returns the nets that it rewired.

# Register clock pins over limit ps of slew_max move to the leaf net of their clock gate whose driver stands nearest
proc pfs_move_far_clock_pins {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves_of_gate {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      dict lappend leaves_of_gate [pfs_gate_of $net] $net
    }
  }
  set rewired {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set term [sta::sta_to_db_pin $pin]
    set inst [$term getInst]
    set net [$term getNet]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $leaves_of_gate [pfs_gate_of $net]] {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" || $best eq $net} {
      utl::warn FLW 966 [format "%s at %.1f ps of slew has no nearer leaf of its gate." [$inst getName] $slew]
      continue
    }
    lappend rewired $net $best
    $term disconnect
    $term connect $best
    utl::info FLW 967 [format "%s at %.1f ps of slew moves from %s to %s, %.1f um from its driver." [$inst getName] \
      $slew [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  return $rewired
}

# Each scan output that shares its net with logic gets a buffer at its port that drives the port alone; the
# chain's last register keeps its logic loads. The buffer stands 2 um inside the port and is legalized after.
proc pfs_buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set rewired {}
  foreach port {scan_out[0] scan_out[1]} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {[llength [$net getITerms]] < 2} {
      continue
    }
    set index [regsub -all {\D} $port {}]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
    set out [odb::dbNet_create $block scan_out_buffer${index}_net]
    $bterm disconnect
    $bterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    lappend rewired $net $out
    utl::info FLW 968 "$port gets its own port buffer, [$buffer getName], on [$net getName]."
  }
  return $rewired
}
