# pfs_lane after global routing: the common hold and setup repair, then the cell edits of pfs_lane/cells.tcl on
# global-route parasitics, so that the detailed route wires them with everything else

source $::env(PFS_FLOW)/common/global_route.tcl
source $::env(PFS_FLOW)/common/eco.tcl
source $::env(PFS_FLOW)/pfs_lane/cells.tcl

set before [pfs_snapshot]
global_route -start_incremental
# At the slow corner, on global-route wires; the ECO on the routed lane judges the extracted wires by the same limit.
set rewired [pfs_move_far_clock_pins 55]
set rewired [concat $rewired [pfs_buffer_scan_outputs]]
global_connect
set changed [pfs_place_changed $before]
utl::info FLW 963 "[llength $changed] cells are new or changed; [llength [lsort -unique $rewired]] nets rewired."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_cells.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area
