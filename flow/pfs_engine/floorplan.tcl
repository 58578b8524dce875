# pfs_engine floorplan: scan flops, the lane row, the spine SRAMs and their keep-outs

source $::env(PFS_FLOW)/common/scan.tcl
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 930 "No instance of $master_name in the engine."
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Lanes in a row along the north edge, west to east, the last one flush with the east core edge
# Channels of at least 5 um are widened so that the lane pitch is a multiple of 0.432 um, the grid shared by
# the M3 and M5 tracks and the sites, to keep the lanes' pins on the top's tracks.
set lanes [instances_of pfs_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_y [expr {$core_y1 - [$lane_master getHeight] / double($dbu)}]
set pitch [expr {0.432 * ceil(($lane_width + 5.0) / 0.432)}]
set count [llength $lanes]
set lane_x {}
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$core_x1 - $lane_width - ($count - 1 - $index) * $pitch}]
  place_fixed [lindex $lanes $index] $x $lane_y R0
  lappend lane_x $x
}

# Lane side margins and channels
# The lane's abstract leaves its outer 2.16 um free of obstruction. The router ran top wires into these margins
# (engine_final_1), and with the margins obstructed it took a net up the channel between lanes 1 and 2 and
# shorted it against lane 1's margin (engine_route_5). The outer margins and each channel with the margins on
# either side are obstructed on the lane's layers from the floorplan on, since no top wire needs the channels.
set margin [expr {round(2.16 * $dbu)}]
set first [[lindex $lanes 0] getBBox]
set last [[lindex $lanes end] getBBox]
set spans [list [list [$first xMin] [expr {[$first xMin] + $margin}]] \
  [list [expr {[$last xMax] - $margin}] [$last xMax]]]
for {set index 1} {$index < $count} {incr index} {
  set west [[lindex $lanes [expr {$index - 1}]] getBBox]
  set east [[lindex $lanes $index] getBBox]
  lappend spans [list [expr {[$west xMax] - $margin}] [expr {[$east xMin] + $margin}]]
}
foreach span $spans {
  lassign $span x0 x1
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 [$first yMin] $x1 [$first yMax]
  }
}

# Query buffer at the west end of the spine, under lane 0, its pins facing the west column
set query_buffer [instances_of fakeram7_64x256]
place_fixed $query_buffer [lindex $lane_x 0] $core_y0 R0

# Heaps back to back under the boundary of lanes 1 and 2, their pins facing the merge logic on either side
lassign [instances_of fakeram_256x64] west_heap east_heap
set heap_width [expr {[[$west_heap getMaster] getWidth] / double($dbu)}]
set boundary [expr {([lindex $lane_x 1] + $lane_width + [lindex $lane_x 2]) / 2}]
place_fixed $west_heap [expr {$boundary - $heap_width}] $core_y0 R0
place_fixed $east_heap $boundary $core_y0 MY

# Keep-outs
# Each SRAM's M4 pins need room for hold buffers and escape routing, and so does the strip under each lane's
# south pin edge. A soft blockage keeps the global placer's logic out and still lets repair put buffers there.
foreach inst [concat $query_buffer $west_heap $east_heap] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + 4}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - 4}] $y0 $x0 $y1] -soft
  }
}
foreach x $lane_x {
  create_blockage -region [list $x [expr {$lane_y - 4}] [expr {$x + $lane_width}] $lane_y] -soft
}

