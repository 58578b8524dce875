# pfs_engine after the tree: register leaves evened out, lanes joined at their insertion delay,
# then the SRAM clocks and the repair shared with the lane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

source $::env(PFS_FLOW)/pfs_engine/clock.tcl
set stage_delay 25.0

# Clock gates moved down their subtrees (pfs_gates_down), before the leaves are balanced
# A gate whose enable has less than 100 ps of setup slack and whose clock pin comes 80 ps or more ahead of its
# registers is copied ahead of at most 16 branches of its subtree. The enables then fan out to the copies, which
# repair_design buffers.
set moved [pfs_gates_down 80 100 16]
utl::info FLW 987 "Clock gates moved down their subtrees: $moved gates, $::pfs_gate_copies copies."
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Leaf balance
# The builder's register trees left their leaves 62 ps apart at the slow corner (5th to 95th percentile),
# enough to break hold between neighbours of two leaves. Each leaf earlier than the 90th percentile gets
# delay stages ahead of its loads, in two rounds.
set leaves [pfs_leaves 3]
set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
# Clock gates whose leaves are all early take their stages ahead of the gate (pfs_lift_gates).
set gates [pfs_lift_gates $leaves $target $stage_delay clkbuf_leaf_delay]
estimate_parasitics -placement
set leaves [pfs_leaves 3]
utl::info FLW 982 [format "Clock gates delayed ahead of their leaves: %d gates, %d stages, target %.1f ps." $gates \
  $::pfs_gate_stages_added $target]
for {set round 0} {$round < 2} {incr round} {
  set ::pfs_stages_added 0
  pfs_balance_leaves $leaves $target clkbuf_leaf_delay
  estimate_parasitics -placement
  set leaves [pfs_leaves 3]
  utl::info FLW 943 [format "Leaf balance round %d: %d leaves, target %.1f ps, %d delay stages." $round \
    [llength $leaves] $target $::pfs_stages_added]
}
set leaves [pfs_leaves 3]
set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
set count [llength $arrivals]
utl::info FLW 944 [format "Register leaves after balance: %.1f to %.1f ps, 5th to 95th percentile %.1f to %.1f ps." \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 20}]] \
  [lindex $arrivals [expr {$count - 1 - $count / 20}]]]

# Input port registers
# The input registers were clocked 110 ps ahead of the others through their clock gates, for the hold that an
# input's check loses to the tree's OCV. Each gate's enable then had 110 ps less than a period, and these enables
# were the worst setup paths on the global route (-123.3 ps, engine_grt_33), while scan hops from the early
# leaves were the worst hold paths (-252.4 ps). Every register now hangs at the mean, and input hold is
# repaired with buffers on the port nets.

# Lane insertion delay
# The lane's flops are clocked between its shortest and longest clock tree path after its pin, as its
# slow view gives them. A lane pin is clocked that much ahead of the top's mean register arrival.
lassign [pfs_lane_paths $::env(PFS_LANE_VIEWS)/pfs_lane_slow.lib] path(min) path(max)
set insertion [expr {($path(min) + $path(max)) / 2}]

# Lane clock tree
# The four lane pins stand in a row along the spine's north edge, one lane width apart. A trunk runs from the
# clock port to the middle of the row, splits there into a west and an east branch, and each branch splits
# again halfway between its two lanes, so that every lane pin is driven through the same four buffers and the
# same length of wire. The branch buffers stand on a line just under the lanes' keep-out.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set lane_pins {}
foreach entry $::pfs_lane_clocks {
  set pin [[$block findInst [lindex $entry 0]] findITerm clk]
  set pin_box [$pin getBBox]
  lappend lane_pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin [lindex $entry 0]]
}
set lane_pins [lsort -integer -index 0 $lane_pins]
if {[llength $lane_pins] != 4} {
  utl::error FLW 957 "The lane clock tree is drawn for four lanes, not [llength $lane_pins]."
}
set lane_bottom [[[$block findInst [lindex $lane_pins 0 2]] getBBox] yMin]
set line_y [expr {$lane_bottom - 6 * $dbu}]
set quarter [expr {([lindex $lane_pins 1 0] - [lindex $lane_pins 0 0]) / 2}]
set centre_x [expr {([lindex $lane_pins 1 0] + [lindex $lane_pins 2 0]) / 2}]

set lane_tree {}
set trunk [pfs_clock_buffer $clock_net BUFx24_ASAP7_75t_L clkbuf_lanes_trunk [list $port_x [expr {$line_y / 2}]]]
lappend lane_tree $trunk
set centre [pfs_clock_buffer $trunk BUFx24_ASAP7_75t_L clkbuf_lanes_centre [list $centre_x $line_y]]
lappend lane_tree $centre
foreach side {west east} direction {-1 1} pair {{0 1} {2 3}} {
  set split [pfs_clock_buffer $centre BUFx24_ASAP7_75t_L clkbuf_lanes_${side} \
    [list [expr {$centre_x + 2 * $direction * $quarter}] $line_y]]
  lappend lane_tree $split
  foreach index $pair {
    lassign [lindex $lane_pins $index] pin_x pin lane_name
    set branch [pfs_clock_buffer $split BUFx16f_ASAP7_75t_L clkbuf_${lane_name} [list $pin_x $line_y]]
    $pin connect $branch
    lappend lane_tree $branch
  }
}

# Double spacing keeps the branches' coupling down. They keep the layers' own width, because the kit's W.3
# rules forbid an even multiple of it and its M5 takes rectangles only, which a wide wire's bends broke at 64
# places (engine_route_13). The tree routes on M4 to M7 with the rest of the clock (pre_route.tcl).
create_ndr -name pfs_lane_clock -width {M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
  -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set rule [$block findNonDefaultRule pfs_lane_clock]
foreach net $lane_tree {
  $net setNonDefaultRule $rule
}
estimate_parasitics -placement

# Lane pins against the register mean
# The lanes share every delay stage on the trunk, and a lane that still comes early gets stages next to its
# own pin.
set mean [pfs_mean [pfs_leaves 3]]
set lane_names [lmap entry $lane_pins {lindex $entry 2}]
set stages [pfs_delay_lane_trunk $lane_names [expr {$mean - $insertion}] $stage_delay clkbuf_tree_delay]
estimate_parasitics -placement
set mean [pfs_mean [pfs_leaves 3]]
utl::info FLW 952 [format "Lane trunk delayed by %d stages (the top's tree by %d), register mean %.1f ps." \
  [expr {max($stages, 0)}] [expr {max(-$stages, 0)}] $mean]
pfs_delay_lanes $lane_names [expr {$mean - $insertion}] $stage_delay clkbuf_%s_delay
estimate_parasitics -placement
foreach lane_name $lane_names {
  utl::info FLW 947 [format "%s clock pin at %.1f ps, its flops at %.1f to %.1f ps, top registers' mean %.1f ps." \
    $lane_name [pfs_arrival $lane_name/clk] [expr {[pfs_arrival $lane_name/clk] + $path(min)}] \
    [expr {[pfs_arrival $lane_name/clk] + $path(max)}] $mean]
}

# Scan chains in leaf order
# Stitched by place, a chain hopped between clock leaves at almost every flop, and each hop from one leaf to
# another is a hold check with no logic in it. Each chain of the top is traced back from every scan input
# through the buffers that repair put on it, and its flops are taken leaf by leaf, the leaves in the order in
# which the chain first reached them. The last flop stays last, since repair may have shared its output net
# with the scan output.
proc pfs_scan_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set next_flop {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    dict set next_flop [pfs_scan_source [$inst findITerm SI]] $inst
  }
}
set old_si_nets {}
foreach port {scan_in[8] scan_in[9] scan_in[10]} {
  set chain {}
  set key $port
  while {[dict exists $next_flop $key]} {
    set inst [dict get $next_flop $key]
    lappend chain $inst
    set key [$inst getName]
  }
  set first_net [[[lindex $chain 0] findITerm SI] getNet]
  set order {}
  foreach inst [lrange $chain 0 end-1] {
    dict lappend order [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $order] [list [lindex $chain end]]]
  set net $first_net
  foreach inst $ordered {
    set si [$inst findITerm SI]
    lappend old_si_nets [$si getNet]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  utl::info FLW 950 [format "Chain %s: %d flops over %d clock leaves." $port [llength $ordered] [dict size $order]]
}

# Buffers left with no load on the old scan paths go.
set removed 0
set pending [lsort -unique $old_si_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[$net getITermCount] != 1 || [$net getBTermCount]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend pending $input
  incr removed
}
utl::info FLW 951 "Removed $removed buffers of the old scan paths."
estimate_parasitics -placement

# SRAM clocks hang on the register tree alone. The leaf search in common/cts.tcl takes every register that the
# timer lists, which would count the lanes and put an SRAM on a lane's branch, 300 ps ahead of its registers.
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    set ::pfs_flops([$inst getName]) 1
  }
}

# Hold repair limit
# About 39,000 scan and data inputs start below the hold margin after the tree. From the placement of e35c106
# the repair fixed them one buffer an input and stopped at its default limit of 20% of the instances (RSZ-0060,
# engine_cts_25 to 27), where the sixteenth build's placement needed 2,705 buffers. The limit is raised for the
# top's tree alone.
rename repair_timing_helper pfs_repair_timing_helper
proc repair_timing_helper {args} {
  pfs_repair_timing_helper -max_buffer_percent 40 {*}$args
}

source $::env(PFS_FLOW)/common/cts.tcl
