# pfs_engine port registers, set down in their strips after the taps and the grid

# A register that takes a west or east input, or drives a west or east output, is held in a strip along its
# own edge, so that no port path crosses the spine. The placer had pulled the ready registers and the gather
# credit register 100 to 150 um into the spine. Each register is set down in its strip level with its port
# and fixed for global placement, which mishandles placement regions beside soft blockages (its region
# utilization came out negative, GPL-0302, and it diverged, GPL-0304). place.tcl then frees them inside a
# region of the same strip, and detailed placement moves any that sit on a tap. The macro placer refuses
# fixed cells, so this runs after the grid rather than with the macros. A row takes port registers up to
# its share (::pfs_port_row_fill).
source $::env(PFS_FLOW)/pfs_engine/ports.tcl
foreach edge {west east} {
  set registers [port_registers $edge]
  lassign [port_strip $edge $registers] x0 y0 x1 y1
  set_down_in_strip $registers $x0 $y0 $x1 $y1 $::pfs_port_row_fill
  utl::info FLW 935 [format "%d %s port registers set down in x %.3f to %.3f, y %.3f to %.3f um" \
    [dict size $registers] $edge $x0 $x1 $y0 $y1]
  dict set strip_x1 $edge $x1
}

# Core reset tree
# The wire from the synchronizer to a leaf is the same length wherever a first-stage register sits on it, so
# the placer could slide one to either end and leave a 700 um hop. Each is set down where the tree's timing
# puts it and fixed for global placement, like the port registers.
source $::env(PFS_FLOW)/pfs_engine/reset_tree.tcl
foreach entry [reset_tree_boxes [dict get $strip_x1 west]] {
  lassign $entry name box registers
  set_down_in_strip $registers {*}$box
  utl::info FLW 941 [format "%s: %s set down in x %.3f to %.3f, y %.3f to %.3f um" $name \
    [join [dict keys $registers] ", "] {*}[lmap index {0 2 1 3} {lindex $box $index}]]
}

# Attribute stages and pulse registers, set down in strips under the lanes' pins
source $::env(PFS_FLOW)/pfs_engine/spine_strips.tcl
foreach strip [dict keys $::pfs_spine_strips] {
  set registers [spine_strip_registers $strip]
  lassign [spine_strip $strip $registers] x0 y0 x1 y1
  set_down_in_strip $registers $x0 $y0 $x1 $y1
  utl::info FLW 939 [format "%d registers of the spine strip %s set down in x %.3f to %.3f, y %.3f to %.3f um" \
    [dict size $registers] $strip $x0 $x1 $y0 $y1]
}
