# pfs_lane ECO with new cells on the routed lane (PFS_ECO_FROM to PFS_ECO_TO), ahead of the threshold-voltage swaps
# Two changes that the swaps cannot make, each named by the lane's sign-off run (lane_signoff_2):
# - the scan outputs get port buffers of their own, since the chains were stitched after the ports were buffered
#   and scan_out[0] and scan_out[1] share their nets with logic (electrical, port_buffers);
# - a register clock pin far from its leaf buffer moves to the nearest leaf of the same clock gate (clocks, clock
#   slew at one pin of a gated branch, 71.2 ps at TT against 60).
# Only the changed nets and the nets of the cells beside a new cell lose their wires; the router keeps the rest.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PFS_FLOW)/common/eco.tcl
pfs_eco_read $::env(PFS_ECO_FROM)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

report_worst_slack -max
report_worst_slack -min

set before [pfs_snapshot]
remove_fillers
global_route -start_incremental
set rewired {}

# Far register clock pins
# A register clock pin over 55 ps of slew at the slow corner (the flow's slow slew ran 2 to 3 ps above sign-off's
# typical one at that pin) moves to the leaf net of the same clock gate whose driver stands nearest to it.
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
set moved 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew <= 55} {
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
  incr moved
  utl::info FLW 967 [format "%s at %.1f ps of slew moves from %s to %s, %.1f um from its driver." [$inst getName] \
    $slew [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Scan output port buffers
# Each buffer stands at its port and drives the port alone; the chain's last register keeps its logic loads.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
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
  lappend rewired $net
  incr buffered
  utl::info FLW 968 "$port gets its own port buffer, [$buffer getName], on [$net getName]."
}
global_connect

set changed [pfs_place_changed $before]
utl::info FLW 960 "[llength $changed] cells are new or changed; $moved clock pins moved, $buffered port buffers."

# Nets that lose their wires: the rewired nets, those of the new and changed cells and of the cells within 2 um
set nets {}
foreach net $rewired {
  dict set nets [$net getName] $net
}
utl::info FLW 961 "[pfs_unroute_around $nets $changed 2] nets are routed again."
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(PFS_ECO_DRY)]} {
  utl::info FLW 969 "Stopped before the detailed route (PFS_ECO_DRY)."
  exit
}
pfs_eco_route $reports/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(PFS_ECO_TO)/6_1_fill.odb
