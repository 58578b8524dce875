# pfs_engine after global routing: register leaves balanced again on the global route's wires

# The tree balances its leaves on placement estimates. On the global route of engine_cts_7 the clock wires came
# out up to twice their estimate, and the merge collector's paths lost about 100 ps to skew between leaves. Each
# leaf earlier than the 90th percentile gets delay stages again, on global-route parasitics. Leaves below the
# branches that the tree clocks early on purpose (input buffers' clock gates, the core reset) keep their advance,
# and the lanes' clock pins are delayed to keep their place against the new register mean.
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

# The lanes' clock pins follow the top's registers, as the tree placed them: the lane's mean insertion ahead of
# the register mean.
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
set stages [pfs_delay_lanes $lane_names [expr {$mean - $insertion}] 25.0 clkbuf_route_%s_delay]
pfs_reroute
foreach lane_name $lane_names {
  utl::info FLW 963 [format "%s clock pin at %.1f ps (%d stages added to the lanes), top registers' mean %.1f ps." \
    $lane_name [pfs_arrival $lane_name/clk] $stages $mean]
}
pfs_report_leaves $leaves "Register leaves after balance"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
