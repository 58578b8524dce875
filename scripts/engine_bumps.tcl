# Bump feed points of the engine's supplies for the sign-off configuration (power.sources)
# Usage: openroad -exit -no_init scripts/engine_bumps.tcl with PFS_BUMPS_ODB set to a database with the grid.
# Each rail has a bump every 50 um in both directions, VSS offset by half a pitch from VDD, and each bump sits
# on an M9 strap of its rail. A bump is fed over its pad rather than at one point, because a single point on
# M9 (0.4 ohm a square) crowds the bump's whole current into one node and reads several times the real drop.

read_db $::env(PFS_BUMPS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set pitch 50.0

# Pad footprint and the spacing of its feed points
set pad 16.0
set step 4.0
set margin 0.2

# M9 straps of one net as {x y0 y1 width}, x at the strap's centre
proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] \
        [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]]
    }
  }
  if {![llength $found]} {
    utl::error FLW 950 "$net_name has no M9 strap."
  }
  return [lsort -real -index 0 $found]
}

# Feed points over each pad, on the straps of its rail that the pad covers
# A bump whose pad covers no strap is dropped, as the package has no bump there. A strap narrower than the
# feed spacing gets one column of points along its centre.
foreach {net offset} [list VDD 0.0 VSS [expr {$pitch / 2}]] {
  set rail [straps $net]
  set points {}
  set bumps 0
  for {set x [expr {$pitch / 4 + $offset}]} {$x < $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$pitch / 4 + $offset}]} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
      set covered {}
      foreach strap $rail {
        lassign $strap strap_x y0 y1 width
        if {$y - $pad / 2 >= $y0 && $y + $pad / 2 <= $y1 && abs($strap_x - $x) <= $pad / 2} {
          lappend covered $strap
        }
      }
      if {![llength $covered]} {
        continue
      }
      set half_y [expr {$pad / 2 - $margin}]
      set rows [expr {max(1, int(2 * $half_y / $step))}]
      foreach strap $covered {
        lassign $strap strap_x y0 y1 width
        set half_x [expr {min($pad, $width) / 2 - $margin}]
        if {2 * $half_x < $step} {
          set columns [list $strap_x]
        } else {
          set count [expr {int(2 * $half_x / $step)}]
          set columns {}
          for {set i 0} {$i <= $count} {incr i} {
            lappend columns [expr {$strap_x - $half_x + 2 * $half_x * $i / $count}]
          }
        }
        foreach column $columns {
          for {set j 0} {$j <= $rows} {incr j} {
            lappend points [format {["M9", %.3f, %.3f]} $column [expr {$y - $half_y + 2 * $half_y * $j / $rows}]]
          }
        }
      }
      incr bumps
    }
  }
  # one point a line, as a single long line came out garbled
  puts "sources.$net = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
  puts "# $net: $bumps bumps of $pad um, [llength $points] feed points on [llength $rail] straps"
}
