# pfs_engine timing ECO on the routed top, with its extracted parasitics (PFS_ECO_FROM to PFS_ECO_TO)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PFS_FLOW)/common/eco.tcl
pfs_eco_read $::env(PFS_ECO_FROM)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin $::env(PFS_HOLD_MARGIN)
set reports $::env(REPORTS_DIR)

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_before.rpt

set block [ord::get_db_block]
set before [pfs_snapshot]
remove_fillers

# Nets that the router's report names are routed again. The lanes' side margins are obstructed from the
# floorplan on (floorplan.tcl).
set violating {}
set report [open $::env(PFS_ECO_REPORTS)/5_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net ne "NULL"} {
    dict set violating [$net getName] $net
  }
}
close $report
utl::info FLW 965 "[dict size $violating] nets in the router's violations are routed again."

source $::env(PFS_FLOW)/pfs_engine/clock.tcl

# Clock leaves on the routed wires
# The tree was balanced on placement estimates. On the global route its registers spread over 247 ps at the
# slow corner (5th to 95th percentile), since the routed clock nets run longer than their estimate. Each leaf
# earlier than the 90th percentile of the extracted arrivals gets delay stages ahead of its loads, as after
# the tree, and its old wire is routed again.
set leaves [pfs_leaves 1]
set sorted [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
set target [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]
set rewired [pfs_balance_leaves $leaves $target clkbuf_eco]
utl::info FLW 964 [format "Leaf balance on the routed wires: %d leaves from %.1f to %.1f ps, target %.1f ps, %d delay stages." \
  [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $target $::pfs_stages_added]

# Port registers off the mean arrival
source $::env(PFS_FLOW)/pfs_engine/ports.tcl
set rewired [concat $rewired [pfs_centre_port_registers 40 15]]

# Nets that the edits above changed get placement estimates, and every other net keeps its extracted parasitics
# (pfs_estimate_edited): without this the resizer stopped with EST-0104 on this stage's first trial, on the global
# route's database.
set edited [lmap net $rewired {$net getName}]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend edited [[$term getNet] getName]
      }
    }
  }
}
pfs_estimate_edited $edited $::env(PFS_ECO_FROM)/6_final.spef $::env(PFS_ECO_TO)/eco_edited_nets.txt \
  $::env(PFS_ECO_TO)/eco_kept.spef
report_worst_slack -max
report_worst_slack -min

# Repair
# Only sizing and new buffers, so that every changed net is found from the cells that are new or changed. The
# incremental global route is not started for it: on the routed lane it found no net to route, and with it started
# repair_timing stopped with GRT-0703 (flow/common/kit_eco.tcl).
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300 -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -verbose
report_worst_slack -max
report_worst_slack -min

# Placement of the new and resized cells only
set changed [pfs_place_changed $before]
utl::info FLW 960 "[llength $changed] cells are new or changed."

# Nets that lose their wires: those in the router's violations, the rewired clock nets, and those of the new and
# changed cells and of the cells within 2 um
set nets $violating
foreach net $rewired {
  dict set nets [$net getName] $net
}
utl::info FLW 961 "[pfs_unroute_around $nets $changed 2] nets are routed again."
if {[info exists ::env(PFS_ECO_DRY)]} {
  utl::info FLW 991 "Stopped before the global route (PFS_ECO_DRY)."
  exit
}
# The global route of a routed block takes only the nets without wires.
global_route -congestion_report_file $reports/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

pfs_eco_route $reports/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(PFS_ECO_TO)/6_1_fill.odb
