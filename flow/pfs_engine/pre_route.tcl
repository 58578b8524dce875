# pfs_engine before global routing: clock nets other than the lane tree lose the tree builder's wider spacing
# rule, less of M4 to M7 is held back, the clock may use M4, and every call of the router accepts the overflow
# that is left

# Where the west pins and the heap column leave overflow, the global router otherwise drops those rules one net
# per round of passes, and had not finished after 40 minutes and five rounds. The lane tree keeps its rule, since
# it runs under the lanes' edge, where no overflow is left.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "pfs_lane_clock"} {
    $net setNonDefaultRule NULL
  }
}

# Lane inputs without the tree's hold buffers
# The hold repair after the tree buffers a register's own output when one of its loads misses hold. Where that
# output fans out to all four lanes, lane 0's short bus then put six buffers ahead of lane 3's long one, and the
# global route read -248.3 ps there (engine_grt_39, engine_probe_8). The route hook gives each lane pin stages of
# its own, so the tree's buffers on the paths into the lanes are taken out here. Without them setup read -89.9 ps
# after the hook (engine_grt_40).
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfs_lane"} {
    lappend lanes [$inst getName]
  }
}
set hold_buffers {}
foreach lane [lsort $lanes] {
  foreach term [[$block findInst $lane] getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set inst [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set hold_buffers [$inst getName] 1
      }
      set net [[$inst findITerm A] getNet]
    }
  }
}
utl::info FLW 992 "[dict size $hold_buffers] hold buffers of the tree on the lane inputs' paths are taken out."
if {[dict size $hold_buffers]} {
  remove_buffers {*}[dict keys $hold_buffers]
}

# Layer adjustment
# The platform holds back 25% of every layer for the detailed router. On engine_cts_11 that left the spine's
# horizontal layers in overflow next to the heap column, and the router took nets round it: repeater and clock
# nets there came out about twice their placement estimate. With 10% held back on M4 to M7 the same database
# routed with no overflow and 10% less wire (engine_grt_24). M2 and M3 keep 25% for pin access.
set_global_routing_layer_adjustment M4-M7 0.10

# Clock layers
# On M5 to M7 (MIN_CLK_ROUTING_LAYER) the tree's nets have M6 alone to run east-west, and over the heaps so does
# every net. The four resident lists' registers take about 720 leaf buffers along the merge unit's region, and
# the first pass on the sixteenth build's tree overflowed by 1,036, 965 of it on M6, once layers were assigned,
# with room left in the gcells themselves (engine_grt_41, engine_grt_43). With M4 open to the clock the same tree
# overflowed by 90 (engine_grt_45, engine_grt_46). The lane tree's rule keeps double spacing on M4 too (cts.tcl).
set_routing_layers -clock M4-M7

# The flow passes -allow_congestion to its first call only, and the router reads the flag afresh at every call,
# so the incremental call after repair stopped with GRT-0116.
rename ::global_route ::pfs_global_route
proc ::global_route {args} {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::pfs_global_route {*}$args]
}
