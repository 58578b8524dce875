# pfs_lane abstract and timing view for the top at one corner (CORNERS): from the lane after its timing ECO with
# its extracted parasitics, or, with PFS_VIEWS_SPEF empty, from the lane after its tree on placement estimates

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PFS_VIEWS_ODB)
proc read_lane_parasitics {} {
  if {$::env(PFS_VIEWS_SPEF) ne ""} {
    read_spef $::env(PFS_VIEWS_SPEF)
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
}
read_lane_parasitics

# The view leaves out the port drivers and the derates, which the top applies itself.
# write_timing_model would otherwise count the clock driver into every arc.
foreach command {set_driving_cell set_timing_derate} {
  rename $command ${command}_in_sdc
  proc $command {args} {}
}
set ::clock_tree_built 1
source $::env(PFS_SDC)

# The SDC's port loads come after the first read, so the parasitics are read again to time them.
read_lane_parasitics

# The top's tree is built against the lane's own insertion delay, so the model holds it, and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name pfs_lane_$corner -cell_name pfs_lane $::env(PFS_VIEWS)/pfs_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PFS_VIEWS)/pfs_lane.lef
}

# The lane OCV that the view leaves out, against the top's margin for it
source $::env(PFS_FLOW)/pfs_lane/ocv_margin.tcl
