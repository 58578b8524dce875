# pfs_lane pins, all on the south edge between the SRAM columns
# Interfaces run west to east in the order the spine needs them, on alternate M3 and M5 tracks, with clk at the centre.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Edge span left between the macro columns
set column_width 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
    }
  }
}
set core [$block getCoreArea]
set span_x0 [expr {[$core xMin] / double($dbu) + $column_width + 2.0}]
set span_x1 [expr {[$core xMax] / double($dbu) - $column_width - 2.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# Ports by interface, bits in ascending order
set groups {dist_ attr_ gather_ cand_ thr_ cfg_ stat_ scan_}
set ordered {}
foreach prefix $groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match "${prefix}*" $name] && [$bterm getSigType] eq "SIGNAL"} {
      regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
      lappend bits [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  foreach entry [lsort -index 0 [lsort -integer -index 1 $bits]] {
    lappend ordered [lindex $entry 2]
  }
}
if {[llength $ordered] + 2 != [llength [$block getBTerms]]} {
  utl::error FLW 920 "The lane has ports outside the known interfaces."
}

# The reset sits beside the clock at the centre slot.
set half [expr {[llength $ordered] / 2}]
set sequence [concat [lrange $ordered 0 [expr {$half - 1}]] rst_n clk [lrange $ordered $half end]]
set step [expr {($span_x1 - $span_x0) / [llength $sequence]}]
set offset [expr {$centre - ($span_x0 + ($half + 1.5) * $step)}]

set index 0
foreach name $sequence {
  set x [expr {$span_x0 + ($index + 0.5) * $step + $offset}]
  if {$index % 2} {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.288} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.288} -force_to_die_boundary
  }
  incr index
}
