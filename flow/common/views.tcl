# Abstract and timing view of a level at one corner (CORNERS), from its routed database and extracted parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PFS_VIEWS_ODB)
read_spef $::env(PFS_VIEWS_SPEF)

# The view leaves out the port drivers and the derates, which the level above applies itself.
# write_timing_model would otherwise count the clock driver into every arc.
foreach command {set_driving_cell set_timing_derate} {
  rename $command ${command}_in_sdc
  proc $command {args} {}
}
set ::clock_tree_built 1
source $::env(PFS_SDC)

# The SDC's port loads come after the first read, so the parasitics are read again to time them.
read_spef $::env(PFS_VIEWS_SPEF)

# The level above balances its tree against this level's own insertion delay, so the model holds it, and no
# source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(PFS_VIEWS)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PFS_VIEWS)/$design.lef
}

# The lane OCV that the view leaves out, against the top's margin for it
if {$design eq "pfs_lane"} {
  source $::env(PFS_FLOW)/pfs_lane/ocv_margin.tcl
}
