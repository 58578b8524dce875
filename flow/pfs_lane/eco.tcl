# pfs_lane timing ECO on the routed lane, with its extracted parasitics (PFS_ECO_FROM to PFS_ECO_TO)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PFS_FLOW)/common/eco.tcl
pfs_eco_read $::env(PFS_ECO_FROM)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin $::env(HOLD_SLACK_MARGIN)

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Cells before the ECO
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Output ports that share their net with logic get a buffer of their own. The scan chains were stitched after
# the ports were buffered, and each ends on a register whose output also feeds logic.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  insert_buffer -buffer_cell $::env(PFS_PORT_BUFFER) -load_pins [get_ports [$bterm getName]] \
    -buffer_name port_buffer -net_name port_net
}

# Clock sinks far from their leaf buffer
# Placement pulled a few registers of a gated branch far from the leaf that clocks them, and the leaf wire alone
# gave the farthest one an 88 ps edge at the slow corner. Each such sink gets a buffer halfway along the wire.
set clock_buffer BUFx8_ASAP7_75t_L
set far_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= 60} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  if {$sink eq "NULL" || [$sink getNet] eq "NULL" || [[$sink getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$sink getNet] getFirstOutput]
  set sink_box [[$sink getInst] getBBox]
  set driver_box [[$driver getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$sink_box xMin] + [$driver_box xMin]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$sink_box yMin] + [$driver_box yMin]) / 2}]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pin -location [list $x $y] -buffer_name clkbuf_far \
    -net_name clknet_far
  incr far_sinks
}
utl::info FLW 953 "$far_sinks clock sinks got a buffer of their own."

# Setup, slew and load are left to the second round's threshold-voltage swaps (eco_vt.tcl), which need no new
# routing. On lane_route_3 the routed lane missed setup by 24.6 ps, hold by 11.0 ps and the slew limit by 6 ps
# at 26 pins, within what swaps reach. The repair with sizing and new buffers that an earlier ECO ran (lane_eco_1)
# changed 2,681 nets, so that the lane had to be routed again whole, which took 105 minutes.

# Hold misses
# Most end on SRAM inputs, where a short path from a register joins a long one on the last net, so a buffer at the
# endpoint would break setup. We put a chain of buffers on the input pin of the short path that has the most setup
# slack instead, sized from the miss at about 8 ps a buffer at the fast corner and 30 ps at the slow one.
proc pfs_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}
set hold_buffer BUFx2_ASAP7_75t_R
for {set round 1} {$round <= 6} {incr round} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  if {![llength $endpoints]} {
    break
  }
  set inserted 0
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to [pfs_pin $endpoint]] 0]
    set miss_ps [expr {$hold_margin - [$path_end slack] * 1e12}]
    set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set best ""
    set best_slack 0
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin is_register_clock]} {
        break
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    set count [expr {min(int(ceil($miss_ps / 8.0)), int($best_slack / 30.0) - 1, 8)}]
    if {$best eq "" || $miss_ps <= 0 || $count < 1} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $best] -buffer_name eco_hold -net_name eco_hold_net
    }
    incr inserted $count
  }
  utl::info FLW 950 "Hold round $round: [llength $endpoints] endpoints within the margin, $inserted buffers added."
  if {!$inserted} {
    break
  }
}
report_worst_slack -max
report_worst_slack -min

# Placement of the new and resized cells only
set changed [pfs_place_changed [array get before]]
utl::info FLW 951 "[llength $changed] cells are new or changed."

# Nets on a new, moved or resized cell
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
      lappend nets $net
    }
  }
}
utl::info FLW 952 "[llength $nets] nets are changed."
global_route -end_incremental

# Routing
# The changed nets lose their wires and are routed over the lane's other wires. An earlier ECO that kept the old
# wires stopped after an hour with DRT-1231 (a pin without an access point) on a net that it had not touched; if
# the router stops so here, every signal wire is taken off and the lane is routed again from the guides, which
# the incremental global route has brought up to date. The passes are capped at 30.
proc pfs_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $nets]} {
  pfs_destroy_wires $nets
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1} error]} {
    utl::warn FLW 954 "Detailed routing of the changed nets stopped ($error); routing the lane again whole."
    pfs_destroy_wires [lmap net [$block getNets] {expr {[$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]}}]
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(PFS_ECO_TO)/6_1_fill.odb
