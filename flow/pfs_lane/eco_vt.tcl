# pfs_lane timing ECO: threshold-voltage swaps on the routed and extracted lane (PFS_ECO_TO, a copy of the final lane)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PFS_FLOW)/common/eco.tcl
pfs_eco_read $::env(PFS_ECO_TO)

# Margins in ps
# On the routed lane sign-off read the port paths about 10 ps worse than the flow's parasitics do. A lane's hold
# reads 4 to 6 ps worse in the engine's flat timing than alone.
set setup_margin 15
set hold_margin 6

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Port delays
# With both corners loaded, the SDC counts the port delays from the register nearest the mean clock arrival at both.
# Sign-off loads one corner at a time and takes the register nearest that corner's own mean, which at the slow
# corner is about 16 ps later on the routed lane. Port paths get that difference on top of their setup margin, and
# the one at the fast corner on top of their hold margin.
set port_setup_offset 0
set port_hold_offset 0
foreach {label pin} [array get ::clock_arrival::chosen] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner {slow fast} {
    set offset($corner) [expr {[sta::time_sta_ui [dict get $arrival core_clk $corner]] \
                                 - [mean_clock_arrival core_clk $corner]}]
  }
  set port_setup_offset [expr {max($port_setup_offset, -$offset(slow))}]
  set port_hold_offset [expr {max($port_hold_offset, $offset(fast))}]
}
utl::info FLW 964 [format "Port paths get %.1f ps more setup margin and %.1f ps more hold margin." \
  $port_setup_offset $port_hold_offset]

# The three flavours of an ASAP7 cell share one footprint and one set of pins, so a swap between them needs no new
# placement or routing. Clock cells are left alone, since a swap there would move the clock edges.
proc pfs_twin {inst step} {
  set master [$inst getMaster]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return NULL
    }
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set flavours {R L SL}
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $flavours $index]]
}

# Driving cells of the paths, each with its output pin on the path and the margin that its paths need
# They are collected before the next search or swap, either of which leaves the found paths stale.
proc pfs_path_cells {path_ends margin {cells {}}} {
  set insts [lmap entry $cells {lindex $entry 0}]
  foreach path_end $path_ends {
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [$term getInst] in $insts} {
        continue
      }
      lappend insts [$term getInst]
      lappend cells [list [$term getInst] $pin $margin]
    }
  }
  return $cells
}

# Each cell one step faster (1) or slower (-1), unless the other check's slack at its pin (slack_min or
# slack_max) falls below the cell's margin and gets worse. Returns the number of cells swapped.
proc pfs_swap_cells {cells step guard} {
  set count 0
  foreach entry $cells {
    lassign $entry inst pin margin
    set twin [pfs_twin $inst $step]
    if {$twin eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set before [get_property $pin $guard]
    $inst swapMaster $twin
    set after [get_property $pin $guard]
    if {$after < $margin && $after < $before} {
      $inst swapMaster $master
    } else {
      incr count
    }
  }
  return $count
}

# Setup
# Every cell on a failing path is made one step faster, unless that takes the hold slack at its output below the
# margin.
set swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set path_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
                   -slack_max [expr {$setup_margin + $port_setup_offset}] -group_path_count 5000 -endpoint_path_count 1]
  set endpoints [llength $path_ends]
  set cells [pfs_path_cells $path_ends [expr {$hold_margin + $port_hold_offset}]]
  set path_ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 5000 \
                   -endpoint_path_count 1]
  incr endpoints [llength $path_ends]
  set cells [pfs_path_cells $path_ends $hold_margin $cells]
  if {![llength $cells]} {
    break
  }
  set count [pfs_swap_cells $cells 1 slack_min]
  utl::info FLW 960 "Setup round $round: $endpoints endpoints within the margin,\
    $count cells made faster."
  incr swaps $count
  if {!$count} {
    break
  }
}

# Clock gates
# The swaps above leave clock cells alone. A clock gate whose enable misses the setup margin is made one step
# faster, which shortens its own setup time (69 ps for the RVT ICGx1 at the slow corner, the most of the input path
# dist_valid to u_dist_gate that sign-off failed by 11.9 ps in lane_signoff_2). Its gated clock then comes a few ps
# earlier, so the swap stands only if the lane's worst setup and hold slack stay above their margins or get no worse.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    continue
  }
  set enable [get_pins [$inst getName]/ENA]
  if {[get_property $enable slack_max] >= $setup_margin + $port_setup_offset} {
    continue
  }
  set master [$inst getMaster]
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  $inst swapMaster [[ord::get_db] findMaster $stem[expr {$flavour eq "R" ? "L" : "SL"}]]
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  if {($hold_after < $hold_margin && $hold_after < $hold_before)
      || ($setup_after < $setup_margin && $setup_after < $setup_before)} {
    $inst swapMaster $master
    utl::info FLW 965 "Clock gate [$inst getName] stays [$master getName]."
  } else {
    incr gates
    utl::info FLW 965 "Clock gate [$inst getName] becomes [[$inst getMaster] getName]."
  }
}
incr swaps $gates

# Hold
# Cells on a short path are made one step slower where the setup slack at their output allows it.
for {set round 1} {$round <= 4} {incr round} {
  set path_ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -corner fast \
                   -slack_max [expr {$hold_margin + $port_hold_offset}] -group_path_count 5000 -endpoint_path_count 1]
  set endpoints [llength $path_ends]
  set cells [pfs_path_cells $path_ends [expr {$setup_margin + $port_setup_offset}]]
  set path_ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 5000 \
                   -endpoint_path_count 1]
  incr endpoints [llength $path_ends]
  set cells [pfs_path_cells $path_ends $setup_margin $cells]
  if {![llength $cells]} {
    break
  }
  set count [pfs_swap_cells $cells -1 slack_max]
  utl::info FLW 961 "Hold round $round: $endpoints endpoints within the margin,\
    $count cells made slower."
  incr swaps $count
  if {!$count} {
    break
  }
}

# Slew
# Sign-off read slews up to 17% above the flow's on the routed lane, so the drivers of every net over 270 ps are
# made faster, where hold allows. The tighter limit lives only in this session.
set_max_transition 270 [current_design]
for {set round 1} {$round <= 2} {incr round} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                   -filter "direction == output"] {
      set term [sta::sta_to_db_pin $pin]
      if {$term ne "NULL" && [list [$term getInst] $pin] ni $drivers} {
        lappend drivers [list [$term getInst] $pin]
      }
    }
  }
  set count 0
  foreach entry $drivers {
    lassign $entry inst pin
    set twin [pfs_twin $inst 1]
    if {$twin eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set hold_before [get_property $pin slack_min]
    $inst swapMaster $twin
    set hold_after [get_property $pin slack_min]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      $inst swapMaster $master
    } else {
      incr count
    }
  }
  utl::info FLW 963 "Slew round $round: [llength $drivers] drivers of nets over 270 ps, $count made faster."
  incr swaps $count
  if {!$count} {
    break
  }
}
report_check_types -max_slew -violators

set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
utl::info FLW 962 [format "%d swaps. Cells by flavour: %d R, %d L, %d SL (%.1f%% SLVT)." $swaps \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $::env(PFS_ECO_TO)/6_1_fill.odb
