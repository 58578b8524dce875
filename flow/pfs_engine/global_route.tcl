# pfs_engine after global routing: register leaves balanced again on the global route's wires

# The tree balances its leaves on placement estimates. On the global route of engine_cts_7 the clock wires came
# out up to twice their estimate, and the merge collector's paths lost about 100 ps to skew between leaves. Each
# leaf earlier than the 90th percentile gets delay stages again, on global-route parasitics. Leaves below the
# branches that the tree clocks early on purpose (input buffers' clock gates, the core reset) keep their advance.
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
for {set round 0} {$round < 2} {incr round} {
  set ::pfs_stages_added 0
  pfs_balance_leaves $leaves $target clkbuf_route_delay
  utl::info FLW 962 [format "Route leaf balance round %d: target %.1f ps, %d delay stages." $round $target \
    $::pfs_stages_added]
  if {!$::pfs_stages_added} {
    break
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
  global_connect
  estimate_parasitics -global_routing
  set leaves [pfs_route_leaves]
}
pfs_report_leaves $leaves "Register leaves after balance"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
