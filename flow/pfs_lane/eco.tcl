# pfs_lane ECO with new cells on the routed lane (PFS_ECO_FROM to PFS_ECO_TO), ahead of the threshold-voltage swaps
# The edits of pfs_lane/cells.tcl (far register clock pins, scan output port buffers) are made before the detailed
# route; here they catch what the extracted lane still shows. Only the changed nets and the nets of the cells beside a
# new cell lose their wires; the router keeps the rest. With nothing to change, the routed lane is written as it is.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PFS_FLOW)/common/eco.tcl
source $::env(PFS_FLOW)/pfs_lane/cells.tcl
pfs_eco_read $::env(PFS_ECO_FROM)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

report_worst_slack -max
report_worst_slack -min

# Sign-off's limit is 60 ps at TT, and the flow's slow slew ran 2 to 3 ps above sign-off's typical one at the far
# pin. The route stage moves pins over 55 ps; here only pins over 58 ps call for new wires, since a detailed route
# over the kept wires left 1,506 violations after rewiring two clock pins at 55.6 ps (lane_eco_6).
set slew_limit 58
set far 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] > $slew_limit} {
    incr far
  }
}
set unbuffered 0
foreach port {scan_out[0] scan_out[1]} {
  if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 1} {
    incr unbuffered
  }
}
utl::info FLW 960 "$far register clock pins over $slew_limit ps of slew, $unbuffered scan outputs without a port buffer."
if {$far == 0 && $unbuffered == 0} {
  utl::info FLW 965 "Nothing to change: the routed lane is written as it is."
  write_db $::env(PFS_ECO_TO)/6_1_fill.odb
  exit
}

set before [pfs_snapshot]
remove_fillers
global_route -start_incremental
set rewired [concat [pfs_move_far_clock_pins $slew_limit] [pfs_buffer_scan_outputs]]
global_connect

set changed [pfs_place_changed $before]
utl::info FLW 964 "[llength $changed] cells are new or changed."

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
