# pfs_engine after global routing: clock leaves, lane pins and port registers on the global route's wires, then
# slew, load and hold repair

# Leaf balance
# The tree balances its leaves on placement estimates, and a clock net that the router takes round a crowded
# stretch of the spine comes out longer than its estimate. Each leaf earlier than the 90th percentile gets delay
# stages again, on global-route parasitics. Leaves below the input buffers' clock gates, which the tree clocks
# early on purpose, keep their advance.
source $::env(PFS_FLOW)/pfs_engine/clock.tcl

proc pfs_route_leaves {} {
  set leaves {}
  foreach leaf [pfs_leaves 3] {
    if {![pfs_behind_early [lindex $leaf 0]]} {
      lappend leaves $leaf
    }
  }
  return $leaves
}

proc pfs_report_leaves {leaves label} {
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  set count [llength $arrivals]
  if {!$count} {
    utl::error FLW 960 "No register leaves to balance on the global route."
  }
  utl::info FLW 961 [format "%s: %d leaves, %.1f to %.1f ps, 5th to 95th percentile %.1f to %.1f ps." $label \
    $count [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 20}]] \
    [lindex $arrivals [expr {$count - 1 - $count / 20}]]]
  return [lindex $arrivals [expr {int(0.9 * $count)}]]
}

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
set leaves [pfs_route_leaves]
set target [pfs_report_leaves $leaves "Register leaves on the global route"]
# The router must be in its incremental mode before cells and nets are made: a detailed placement that moved
# a new buffer made outside it crashed the router's callback (engine_grt_14).
proc pfs_reroute {} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  global_connect
  estimate_parasitics -global_routing
}
# Clock gates whose leaves are all early take their stages ahead of the gate first (pfs_lift_gates).
global_route -start_incremental
set gates [pfs_lift_gates $leaves $target 25.0 clkbuf_route_delay]
pfs_reroute
set leaves [pfs_route_leaves]
utl::info FLW 982 [format "Clock gates delayed ahead of their leaves on the route: %d gates, %d stages, target %.1f ps." \
  $gates $::pfs_gate_stages_added $target]
for {set round 0} {$round < 2} {incr round} {
  set ::pfs_stages_added 0
  global_route -start_incremental
  pfs_balance_leaves $leaves $target clkbuf_route_delay
  utl::info FLW 962 [format "Route leaf balance round %d: target %.1f ps, %d delay stages." $round $target \
    $::pfs_stages_added]
  pfs_reroute
  set leaves [pfs_route_leaves]
  if {!$::pfs_stages_added} {
    break
  }
}

# Lane clock pins
# The lane pins keep their place against the register mean as the tree placed them, by stages on the lane
# tree's trunk that all lanes share, and then next to a pin that is still early on its own.
lassign [pfs_lane_paths $::env(PFS_LANE_VIEWS)/pfs_lane_slow.lib] path_min path_max
set insertion [expr {($path_min + $path_max) / 2}]
set lane_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pfs_lane"} {
    lappend lane_names [$inst getName]
  }
}
set mean [pfs_mean [pfs_leaves 3]]
global_route -start_incremental
set trunk_stages [pfs_delay_lane_trunk $lane_names [expr {$mean - $insertion}] 25.0 clkbuf_route_delay]
pfs_reroute
set mean [pfs_mean [pfs_leaves 3]]
global_route -start_incremental
set lane_stages [pfs_delay_lanes $lane_names [expr {$mean - $insertion}] 25.0 clkbuf_route_%s_delay]
pfs_reroute
foreach lane_name $lane_names {
  utl::info FLW 963 [format "%s clock pin at %.1f ps (%d trunk and %d lane stages), top registers' mean %.1f ps." \
    $lane_name [pfs_arrival $lane_name/clk] $trunk_stages $lane_stages $mean]
}
pfs_report_leaves $leaves "Register leaves after balance"

# Port registers
source $::env(PFS_FLOW)/common/eco.tcl
source $::env(PFS_FLOW)/pfs_engine/ports.tcl
global_route -start_incremental
pfs_centre_port_registers 30 10
pfs_reroute
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Port budgets on the routed tree
# The stage starts from the constraints written after the tree, whose port delays count from the register mean
# on placement estimates. On the route that mean comes over 100 ps later, which shortens every output's budget
# and lengthens every input's hold by as much. Sign-off counts from the routed tree, so the constraints are read
# again here.
set ::clock_tree_built 1
uplevel #0 [list source $::env(PFS_SDC)]

# Slew, load, setup and hold on the global route's wires
# The odb edits above leave nets marked for a new estimate that the global-route estimate does not clear, and
# the resizer then refuses to start (EST-0104). A placement estimate clears them before the route's own.
# Slews and loads are repaired to a 20% margin, as in the lane. Setup is repaired at the worst 5% of endpoints,
# as after the tree, since the route's delays are the first that hold. The full hold repair is not run here: on
# the global route's parasitics the repair of 6,320 endpoints made about ten moves a minute (engine_grt_29) and
# was stopped. Instead the scan inputs, the register data inputs and the lane and SRAM inputs that miss hold get delay
# stages of their own to the hold margin, as far as their setup slack allows (hold.tcl), and what is left goes to
# the timing ECO on the extracted route.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end > $::env(REPORTS_DIR)/5_1_grt_setup_before.rpt
report_checks -path_delay max -group_path_count 10 -fields {cap slew fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 40 -format end > $::env(REPORTS_DIR)/5_1_grt_hold_before.rpt
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 5 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 40 -format end > $::env(REPORTS_DIR)/5_1_grt_hold_scan_before.rpt
source $::env(PFS_FLOW)/pfs_engine/hold.tcl
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set changed [pfs_hold_scan $::env(HOLD_SLACK_MARGIN) 13.0 12 BUFx2_ASAP7_75t_R hold_scan]
  incr changed [pfs_hold_data $::env(HOLD_SLACK_MARGIN) 13.0 35.0 20 12 BUFx2_ASAP7_75t_R hold_data]
  pfs_reroute
  if {!$changed} {
    break
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
report_checks -path_delay max -group_path_count 40 -format end > $::env(REPORTS_DIR)/5_1_grt_setup_after.rpt
report_checks -path_delay min -group_path_count 40 -format end > $::env(REPORTS_DIR)/5_1_grt_hold_after.rpt
