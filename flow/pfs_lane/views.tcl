# pfs_lane abstract and timing view for the top, from the placed lane at one corner (CORNERS)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The view leaves out the port drivers and the derates, which the top applies itself.
# write_timing_model would otherwise count the clock driver into every arc.
foreach command {set_driving_cell set_timing_derate} {
  rename $command ${command}_in_sdc
  proc $command {args} {}
}
source $::env(PFS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -library_name pfs_lane_$corner -cell_name pfs_lane $::env(PFS_VIEWS)/pfs_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PFS_VIEWS)/pfs_lane.lef
}
