# pfs_engine pins: streams and the ring in on the west edge, results and the ring out on the east edge,
# the clock and scan on the south edge. Interfaces are placed in order on alternate tracks of two layers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Ports matching the patterns, in pattern order and then by bit
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
        lappend bits [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $bits]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Spread pins evenly from one end of a span to the other, alternating two layers
proc spread {names edge from to layers} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$edge eq "west" || $edge eq "east"} {
      set x [expr {$edge eq "west" ? [lindex $::die_box 0] : [lindex $::die_box 2]}]
      place_pin -pin_name $name -layer $layer -location [list $x $along] -pin_size [list 0.288 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along [lindex $::die_box 1]] -pin_size [list $width 0.288] -force_to_die_boundary
    }
    incr index
  }
}
set ::die_box [list $die_x0 $die_y0 $die_x1 $die_y1]

# West edge, south to north: vectors and queries beside the query buffer, then attributes, gathers,
# resets and the ring entry, over the lowest 150 um of the edge. Spread over the full edge, the attribute
# registers sat 100 to 200 um above the steering logic that decides s_attr_ready. Held to the spine's 94 um,
# the port registers' wires overflowed the global route along the edge.
set west [ports_of {s_vec_* s_attr_* m_gather_* rst_n ring_clk ring_rst_n ring_in_*}]
spread $west west [expr {$die_y0 + 4}] [expr {$die_y0 + 154}] {M4 M6}

# East edge, within the spine: results and the ring exit
set east [ports_of {m_res_* ring_out_*}]
spread $east east [expr {$die_y0 + 4}] [expr {$die_y0 + 60}] {M4 M6}

# South edge: the clock at the centre between the scan inputs and the scan outputs
set centre [expr {($die_x0 + $die_x1) / 2}]
set south_west [ports_of {scan_en scan_in*}]
set south_east [ports_of {scan_out*}]
spread clk south [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M5 M5}
spread $south_west south [expr {$centre - 10}] [expr {$centre - 1}] {M3 M5}
spread $south_east south [expr {$centre + 1}] [expr {$centre + 10}] {M3 M5}

set placed [expr {[llength $west] + [llength $east] + [llength $south_west] + [llength $south_east] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 931 "The engine has ports outside the known interfaces."
}
