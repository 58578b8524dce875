# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run through ORFS (make run) with the level's config. PFS_CHECK_ODB names the database.

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PFS_CHECK_ODB)
read_sdc $::env(PFS_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking $level in $::env(PFS_CHECK_ODB)"

# Routing layers
set top_layer [dict get {pfs_lane M6 pfs_engine M7} $level]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "signals route up to $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}

# Macros inside the core, apart, on the grid and fixed
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Keep-outs: rows cut beside every macro, and a soft blockage along its pin edge
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set guard [$macro getBBox]
    if {[$box xMax] > [$guard xMin] - $halo_x && [$box xMin] < [$guard xMax] + $halo_x &&
        [$box yMax] > [$guard yMin] - $halo_y && [$box yMin] < [$guard yMax] + $halo_y} {
      fail "[$inst getName] is inside the keep-out of [$macro getName]"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set sram [string match fakeram* [[$inst getMaster] getName]]
  set pin_edge [expr {$sram ? ([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) : [$box yMin]}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft]} {
      continue
    }
    if {$sram && ([$area xMin] == $pin_edge || [$area xMax] == $pin_edge) && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set guarded 1
    }
    if {!$sram && [$area yMax] == $pin_edge && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]} {
      set guarded 1
    }
  }
  if {!$guarded} {
    fail "macro [$inst getName] has no soft blockage along its pin edge"
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

# Scan flops, all enabled by scan_en
proc through_buffers {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc driver_behind_buffers {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set enabled {}
foreach iterm [through_buffers [[$block findBTerm scan_en] getNet]] {
  dict set enabled [[$iterm getInst] getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "$master [$inst getName] is not a scan flop"
  }
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 1
    if {![dict exists $enabled [$inst getName]]} {
      fail "scan flop [$inst getName] is not enabled by scan_en"
    }
  }
}

# Scan chains: port to port, one clock each, never ending on a synchronizer's first stage
set chains [dict get {
  pfs_lane {{0 core_clk} {1 core_clk}}
  pfs_engine {{8 core_clk} {9 core_clk} {10 ring_clk}}
} $level]
set visited {}
foreach chain $chains {
  lassign $chain index clock
  set clocked {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  set loads [through_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set last ""
  while {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "SI"} {
    set inst [[lindex $loads 0] getInst]
    set last [$inst getName]
    if {[dict exists $visited $last]} {
      fail "chain $index meets $last a second time"
      break
    }
    dict set visited $last 1
    if {![dict exists $clocked $last]} {
      fail "chain $index ($clock) holds $last of another clock"
    }
    incr length
    set loads {}
    foreach iterm [through_buffers [[$inst findITerm QN] getNet]] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      }
    }
  }
  if {$last eq "" || [driver_behind_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $last} {
    fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
  }
  if {[string match *meta* $last]} {
    fail "chain $index ends on the synchronizer stage $last"
  }
  puts "chain $index on $clock: $length flops, last $last"
}
if {[dict size $visited] != [dict size $flops]} {
  fail "[expr {[dict size $flops] - [dict size $visited]}] scan flops are on no chain"
}

# Starting utilization of a lane: cells with their scan flops and the macros, before placement adds any
if {$level eq "pfs_lane"} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
  set area 0
  foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set start [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "starting utilization %.1f%% (cells and macros %.0f um2)" $start $area]
  if {abs($start - 54.0) > 2.0} {
    fail [format "starting utilization %.1f%% is not the planned 54%%" $start]
  }
}

# Lane: SRAM columns and south pins
proc pin_box {name} {
  set bpins [[[ord::get_db_block] findBTerm $name] getBPins]
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}

if {$level eq "pfs_lane"} {
  foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set side [expr {$master eq "fakeram_256x128" ? "west" : "east"}]
    set orient [dict get {west MY east R0} $side]
    if {[$inst getOrient] ne $orient} {
      fail "$side macro [$inst getName] is [$inst getOrient], not $orient"
    }
    if {($side eq "west" && [$box xMin] != [$core xMin]) || ($side eq "east" && [$box xMax] != [$core xMax])} {
      fail "macro [$inst getName] is not flush with the $side core edge"
    }
  }
  set order {dist_ attr_ gather_ cand_ thr_ cfg_ stat_ scan_}
  set spans {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $name]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] != [$die yMin] || $layer ni {M3 M5}} {
      fail "pin $name is not on the south edge on M3 or M5"
    }
    foreach prefix $order {
      if {[string match "${prefix}*" $name]} {
        dict lappend spans $prefix [$box xMin]
      }
    }
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_pin [pin_box clk]
  if {abs(([$clock_pin xMin] + [$clock_pin xMax]) / 2 - $centre) > [$block getDbUnitsPerMicron]} {
    fail "clk is not at the centre of the south edge"
  }
  set previous ""
  foreach prefix $order {
    if {![dict exists $spans $prefix]} {
      fail "no pin of the $prefix interface"
      continue
    }
    set xs [dict get $spans $prefix]
    if {$previous ne "" && [tcl::mathfunc::min {*}$xs] < [tcl::mathfunc::max {*}[dict get $spans $previous]]} {
      fail "$prefix pins are not east of the $previous pins"
    }
    set previous $prefix
  }
}

# Engine: the lane row, the spine SRAMs and the edge pins
proc pin_edge {name} {
  set die [[ord::get_db_block] getDieArea]
  set box [pin_box $name]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return north
}

if {$level eq "pfs_engine"} {
  set lanes [lsort -integer -index 0 [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "pfs_lane" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
  }]]
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes placed, not 4"
  }
  set previous ""
  foreach entry $lanes {
    set lane [lindex $entry 1]
    set box [$lane getBBox]
    if {[$lane getOrient] ne "R0"} {
      fail "lane [$lane getName] is [$lane getOrient], not R0"
    }
    if {[$box yMax] != [$core yMax] && [$core yMax] - [$box yMax] > 0.3 * [$block getDbUnitsPerMicron]} {
      fail "lane [$lane getName] is not on the north edge"
    }
    if {$previous ne ""} {
      set channel [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      if {$channel > 12 * [$block getDbUnitsPerMicron] || $channel < 0} {
        fail [format "channel of %.2f um west of [$lane getName]" [um $channel]]
      }
    }
    set previous $lane
  }
  set lane_bottom [tcl::mathfunc::min {*}[lmap entry $lanes {[[lindex $entry 1] getBBox] yMin}]]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "pfs_lane"} {
      continue
    }
    set box [$inst getBBox]
    if {[um [expr {$lane_bottom - [$box yMax]}]] < 18.0} {
      fail "spine SRAM [$inst getName] leaves less than 18 um under the lanes"
    }
  }
  set sides {s_vec_* west s_attr_* west m_gather_* west ring_in_* west ring_clk west ring_rst_n west rst_n west
             m_res_* east ring_out_* east clk south scan_* south}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set expected $side
        break
      }
    }
    if {[pin_edge $name] ne $expected} {
      fail "pin $name is on the [pin_edge $name] edge, not the $expected edge"
    }
  }
  set clock_pin [pin_box clk]
  if {abs(([$clock_pin xMin] + [$clock_pin xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > [$block getDbUnitsPerMicron]} {
    fail "clk is not at the centre of the south edge"
  }
}

if {$failures} {
  puts "$failures floorplan and scan checks failed"
  exit 1
}
puts "All floorplan and scan checks passed"
