# pfs_engine port registers and the strips along the west and east edges that hold them

set ::pfs_port_patterns {west {s_vec_* s_attr_* m_gather_*} east {m_res_*}}

# Registers of an input that reaches more of them than this within two gates are storage, not port registers.
# The rate change's west vector buffer writes every s_vec_* beat into one of eight entries, and with its 4,184
# entry registers in the west strip (4,776 in all, 23 um wide) the global route left 25,710 overflow, 99% of it
# in the west 50 um of the core below the lanes (engine_grt_31). The attribute steering's two-entry buffer stays
# in the strip.
set ::pfs_port_register_limit 2

# Share of each strip row that port registers may take. The rest stays free for the input buffers and the
# hold buffers that the tree and the route add beside them: filled to the edge, the rows next to the densest
# west pins reached 93% and kept 30 routing violations (engine_route_13).
set ::pfs_port_row_fill 0.5

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc pin_centre_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers within two gates of an edge's inputs, or behind buffers and inverters of its outputs,
# as a dict of name to {instance, height of its port in dbu}
proc port_registers {edge} {
  set patterns [dict get $::pfs_port_patterns $edge]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set matched [lmap pattern $patterns {string match $pattern [$bterm getName]}]
    if {$net eq "NULL" || 1 ni $matched} {
      continue
    }
    set port_y [pin_centre_y $bterm]
    if {[$bterm getIoType] eq "INPUT"} {
      set reached {}
      set pending [list [list $net 0]]
      while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_register $inst]} {
            dict set reached [$inst getName] $inst
            continue
          }
          set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
          if {$next > 2} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $next]
            }
          }
        }
      }
      # An input that reaches more than $::pfs_port_register_limit registers feeds storage, such as the eight
      # entries of the west vector buffer, and the placer spreads those registers out from the edge.
      if {[dict size $reached] <= $::pfs_port_register_limit} {
        dict for {name inst} $reached {
          if {![dict exists $found $name]} {
            dict set found $name [list $inst $port_y]
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && [is_register [$driver getInst]] && ![dict exists $found [[$driver getInst] getName]]} {
        dict set found [[$driver getInst] getName] [list [$driver getInst] $port_y]
      }
    }
  }
  if {![dict size $found]} {
    utl::error FLW 936 "No $edge port register found."
  }
  return $found
}

# Cell area of the registers in um2
proc registers_area {registers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0
  dict for {name entry} $registers {
    set master [[lindex $entry 0] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# The strip of an edge in um, wide enough for its registers at half density in the rows' share that they may
# take, in whole sites. It leaves the
# outermost 1.08 um to the port buffers. The east strip stays in the spine, under the lanes' keep-out, and the
# west strip, which has the west column to itself, reaches 2 um past the highest west pin.
proc port_strip {edge registers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set lane_bottom [expr {[$core yMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pfs_lane"} {
      set lane_bottom [expr {min($lane_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    }
  }
  set y1 [expr {$lane_bottom - 4.05}]
  if {$edge eq "west"} {
    set pin_top 0
    dict for {name entry} $registers {
      set pin_top [expr {max($pin_top, [lindex $entry 1])}]
    }
    set y1 [expr {0.27 * floor(min([$core yMax] / double($dbu), $pin_top / double($dbu) + 2.0) / 0.27)}]
  }
  set density [expr {0.5 * $::pfs_port_row_fill}]
  set width [expr {0.054 * ceil(max(4.32, [registers_area $registers] / ($density * ($y1 - $y0))) / 0.054)}]
  if {$edge eq "west"} {
    set x0 [expr {[$core xMin] / double($dbu) + 1.08}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$core xMax] / double($dbu) - 1.08}]
    set x0 [expr {$x1 - $width}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Each register on the row nearest its port that has room left in the strip, fixed, filling at most the given
# share of each row
proc set_down_in_strip {registers x0 y0 x1 y1 {fill 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round($x0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set room [expr {$fill * ($right - $left)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($y0 * $dbu) && [$box yMax] <= round($y1 * $dbu) && [$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [$box yMin] [$row getOrient]]
      set row_height [[$row getSite] getHeight]
    }
  }
  if {![llength $rows]} {
    utl::error FLW 942 "No row spans the strip x $x0 to $x1, y $y0 to $y1 um."
  }
  set rows [lsort -integer -index 0 $rows]
  set used [lrepeat [llength $rows] 0]
  set ordered [lsort -integer -index 1 [lmap {name entry} $registers {set entry}]]
  foreach entry $ordered {
    lassign $entry inst port_y
    set width [[$inst getMaster] getWidth]
    set target [expr {max(0, min([llength $rows] - 1, ($port_y - [lindex $rows 0 0]) / $row_height))}]
    set placed 0
    for {set step 0} {$step < [llength $rows] && !$placed} {incr step} {
      foreach index [list [expr {$target + $step}] [expr {$target - $step}]] {
        if {$index < 0 || $index >= [llength $rows] || [lindex $used $index] + $width > $room} {
          continue
        }
        lassign [lindex $rows $index] row_y orient
        $inst setOrient $orient
        $inst setLocation [expr {$left + [lindex $used $index]}] $row_y
        $inst setPlacementStatus FIRM
        lset used $index [expr {[lindex $used $index] + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 937 "No room in the strip for [$inst getName]."
    }
  }
}

# A region over the strip, so that legalization and repair keep the registers inside it
proc hold_in_strip {name registers x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  dict for {name entry} $registers {
    set inst [lindex $entry 0]
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}
