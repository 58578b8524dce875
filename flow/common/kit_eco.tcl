# Kit update ECO of either level, on its frozen database as extracted with the raised rules (PFS_ECO_TO)
# Every banned cell gives way to allowed cells of the same function: an inverter or buffer to its drive-2 size, in
# place wherever the wider cell fits with its pins where they were, and a four-input AOI or OAI cell to a
# three-input one fed by a two-input gate. Timing, slew, load and hold are then repaired on the raised parasitics,
# and only the new and changed cells are placed and routed again. Each change goes to kit_eco_changes.tsv.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PFS_FLOW)/common/eco.tcl
pfs_eco_read $::env(PFS_ECO_TO)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Banned masters
set banned {}
set file [open $::env(PFS_KIT)/banned_cells.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set banned {*}$line
  }
}
close $file
if {![dict size $banned]} {
  utl::error FLW 970 "No banned master in $::env(PFS_KIT)/banned_cells.txt."
}
set dont_use $::env(DONT_USE_CELLS)
dict for {name family} $banned {
  if {[$db findMaster $name] ne "NULL"} {
    lappend dont_use $name
  }
}
set_dont_use $dont_use

# Timing, slew and load at both corners
proc pfs_kit_report {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 971 [format "%s, %s corner: setup %.2f ps, hold %.2f ps." $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  utl::info FLW 972 [format "%s: setup TNS %.2f ps, %d setup and %d hold endpoints, %d slew and %d load violations." \
    $label [total_negative_slack -max] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc pfs_kit_log {args} {
  puts $::changes [join $args "\t"]
}
set changes [open $::env(PFS_ECO_TO)/kit_eco_changes.tsv w]
pfs_kit_log change instance from to

# Banned instances by family
proc pfs_kit_banned {} {
  set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::banned $name]} {
      dict incr count [dict get $::banned $name]
    }
  }
  return [expr {[dict size $count] ? $count : 0}]
}

pfs_kit_report "Frozen database, raised wires"
utl::info FLW 973 "Banned instances before the ECO: [pfs_kit_banned]"

# Connections of every net, to find the nets whose pins an edit or a repair changes
proc pfs_kit_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [pfs_kit_pins $net]
}

remove_fillers

# Sites that a wider cell may take in place: every row's extent, and every cell's edges by row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set left_edges {}
set right_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set left_edges [$box yMin],[$box xMin] 1
  dict set right_edges [$box yMin],[$box xMax] 1
}

# Signal pin shapes of a master, relative to its origin, mirrored in x for an MY or R180 cell
proc pfs_kit_pin_shapes {master mirrored} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$mirrored} {
          lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
        }
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] $x0 [$box yMin] $x1 [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The free sites a wider cell needs beside the old one, within its row
proc pfs_kit_fits {box grow side} {
  set y [$box yMin]
  if {$side eq "right"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $grow}]
  } else {
    set x0 [expr {[$box xMin] - $grow}]
    set x1 [$box xMin]
  }
  set inside 0
  foreach extent [dict get $::rows $y] {
    lassign $extent row_x0 row_x1
    if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1 && $x0 >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  for {set x $x0} {$x < $x1} {incr x $::site_width} {
    if {$side eq "right" && [dict exists $::left_edges $y,$x]} {
      return 0
    }
    if {$side eq "left" && [dict exists $::right_edges $y,[expr {$x + $::site_width}]]} {
      return 0
    }
  }
  return 1
}

# Inverters and buffers below drive 2
# Each becomes the drive-2 cell of its flavour. A wider cell whose pins lie where the old ones did, once its
# origin moves by the growth for a mirrored cell, keeps every wire, so it is swapped in place where the sites
# beside it are free. The others are placed again by the legalizer. Every other cell that this and the steps
# below add or change is placed again too, and a cell swapped in place counts as unchanged.
set before [pfs_snapshot]
set in_place 0
set to_place 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $banned $name] || [dict get $banned $name] ni {inverter buffer}} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $name -> flavour
  set twin [$db findMaster [expr {[dict get $banned $name] eq "inverter" ? "INVx2" : "BUFx2"}]_ASAP7_75t_$flavour]
  set box [$inst getBBox]
  set grow [expr {[$twin getWidth] - [$master getWidth]}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set side [expr {$mirrored ? "left" : "right"}]
  set fits [expr {[pfs_kit_pin_shapes $master $mirrored] eq [pfs_kit_pin_shapes $twin $mirrored]
                  && [pfs_kit_fits $box $grow $side]}]
  lassign [$inst getLocation] x y
  $inst swapMaster $twin
  if {$fits} {
    # The new edge goes into the edge lists, so that no later cell grows into the same free site.
    if {$mirrored} {
      $inst setLocation [expr {$x - $grow}] $y
      dict set left_edges $y,[expr {$x - $grow}] 1
      pfs_kit_log shifted [$inst getName] $name [$twin getName]
    } else {
      dict set right_edges $y,[expr {$x + [$twin getWidth]}] 1
      pfs_kit_log resized [$inst getName] $name [$twin getName]
    }
    dict set before [$inst getName] [list [$twin getName] [$inst getLocation] [$inst getOrient]]
    incr in_place
  } else {
    incr to_place
  }
}
utl::info FLW 974 "Inverters and buffers: $in_place resized in place, $to_place to be placed again."

# Four-input AOI and OAI cells
# Each option names the two-input gate, the pins of the old cell that feed it, the three-input cell and what drives
# each of its pins (an old pin, or the gate for *). The gate takes the pins with the most setup slack, since
# their paths get the extra stage.
set options {
  AOI22 {{AND2x2 {B1 B2} AOI21x1 {A1 A1 A2 A2 B *}} {AND2x2 {A1 A2} AOI21x1 {A1 B1 A2 B2 B *}}}
  AOI211 {{OR2x2 {B C} AOI21x1 {A1 A1 A2 A2 B *}} {AND2x2 {A1 A2} NOR3x1 {A * B B C C}}}
  AOI31 {{AND2x2 {A2 A3} AOI21x1 {A1 A1 A2 * B B}} {AND2x2 {A1 A3} AOI21x1 {A1 A2 A2 * B B}}
         {AND2x2 {A1 A2} AOI21x1 {A1 A3 A2 * B B}}}
  OAI22 {{OR2x2 {B1 B2} OAI21x1 {A1 A1 A2 A2 B *}} {OR2x2 {A1 A2} OAI21x1 {A1 B1 A2 B2 B *}}}
  OAI211 {{AND2x2 {B C} OAI21x1 {A1 A1 A2 A2 B *}} {OR2x2 {A1 A2} NAND3x1 {A * B B C C}}}
  OAI31 {{OR2x2 {A2 A3} OAI21x1 {A1 A1 A2 * B B}} {OR2x2 {A1 A3} OAI21x1 {A1 A2 A2 * B B}}
         {OR2x2 {A1 A2} OAI21x1 {A1 A3 A2 * B B}}}
}
set split 0
set replaced {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $banned $name] || [dict get $banned $name] ni {AOI4 OAI4}} {
    continue
  }
  regexp {^([A-Z]+[0-9]+)x.*_ASAP7_75t_(\w+)$} $name -> stem flavour
  if {![dict exists $options $stem]} {
    utl::error FLW 975 "No replacement for [$inst getName] ($name)."
  }
  set best ""
  foreach option [dict get $options $stem] {
    set slack [expr {1e30}]
    foreach pin [lindex $option 1] {
      set slack [expr {min($slack, [get_property [sta::find_pin [$inst getName]/$pin] slack_max])}]
    }
    if {$best eq "" || $slack > $best_slack} {
      set best $option
      set best_slack $slack
    }
  }
  lassign $best gate_cell gate_pins main_cell main_pins
  set old [$inst getName]
  set gate [odb::dbInst_create $block [$db findMaster ${gate_cell}_ASAP7_75t_$flavour] kit_${old}_gate]
  set main [odb::dbInst_create $block [$db findMaster ${main_cell}_ASAP7_75t_$flavour] kit_${old}_main]
  set middle [odb::dbNet_create $block kit_${old}_net]
  foreach gate_pin {A B} pin $gate_pins {
    [$gate findITerm $gate_pin] connect [[$inst findITerm $pin] getNet]
  }
  [$gate findITerm Y] connect $middle
  foreach {main_pin pin} $main_pins {
    [$main findITerm $main_pin] connect [expr {$pin eq "*" ? $middle : [[$inst findITerm $pin] getNet]}]
  }
  [$main findITerm Y] connect [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  foreach cell [list $main $gate] {
    $cell setOrient [$inst getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$main getMaster] getWidth]}]
  }
  pfs_kit_log replaced $old $name "[$gate getName] [[$gate getMaster] getName] [$main getName] [[$main getMaster] getName]"
  odb::dbInst_destroy $inst
  dict set replaced $old 1
  incr split
}
utl::info FLW 976 "Four-input AOI and OAI cells: $split replaced by two cells each."
global_connect

# Nets whose pins differ from the frozen database's
proc pfs_kit_changed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK}
        && (![dict exists $::connections $name] || [dict get $::connections $name] ne [pfs_kit_pins $net])} {
      dict set nets $name $net
    }
  }
  return $nets
}
# Nets whose pins changed get placement estimates with the raised values, and every other net keeps its extracted
# parasitics (pfs_estimate_edited).
pfs_estimate_edited [dict keys [pfs_kit_changed_nets]] $::env(PFS_ECO_TO)/6_final.spef \
  $::env(PFS_ECO_TO)/kit_eco_nets.txt $::env(PFS_ECO_TO)/kit_eco_kept.spef
pfs_kit_report "Banned cells replaced"
report_checks -path_delay max -fields {slew cap} -digits 1

# Repair at both corners on the raised parasitics
# The slew and load margins are the route stage's, and the hold margin is the level's (PFS_HOLD_MARGIN).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin $::env(PFS_HOLD_MARGIN) -setup_margin 0 -verbose
pfs_kit_report "Repaired"

# Placement of the new and changed cells
set changed [pfs_place_changed $before]
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation]} {
      pfs_kit_log moved $name $location [$inst getLocation]
      incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
      pfs_kit_log resized $name $master [[$inst getMaster] getName]
    }
  } else {
    pfs_kit_log added $name "" [[$inst getMaster] getName]
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL" && ![dict exists $replaced $name]} {
    pfs_kit_log removed $name [lindex $entry 0] ""
  }
}
utl::info FLW 977 "[llength $changed] cells placed again, $moved of them moved."

pfs_kit_report "Placed"

# Every net is routed again
# The global route of a routed block takes only the nets without wires. The incremental global route found no net
# to route on the routed lane, and with it started, repair_timing stopped with GRT-0703. With only the changed nets
# and those of the cells beside them routed again (40,211 of the lane's nets), the detailed route stopped twice
# with DRT-1231 at pins of cells that the ECO had not touched, and then stayed at 2,174 violations from its 7th to
# its 30th pass, on M2 and M3 across the whole lane, between new wires and kept ones (lane_kit_eco_2). Every
# wire is taken off, and the global and detailed routes run on the whole level.
set nets [pfs_kit_changed_nets]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    pfs_unroute $net
    incr routed
  }
}
utl::info FLW 978 "[dict size $nets] nets changed their pins; the wires of all $routed routed nets are taken off."
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_kit_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
if {[info exists ::env(PFS_ECO_DRY)]} {
  close $changes
  utl::info FLW 979 "Stopped before the detailed route (PFS_ECO_DRY)."
  exit
}

# The globally routed ECO is kept, so that a detailed route that stops can be looked at or started again.
write_db $::env(PFS_ECO_TO)/kit_eco_grt.odb
pfs_eco_route $::env(REPORTS_DIR)/kit_eco_route_drc.rpt
# The router ends after its last pass with what it could not mend; the count goes into the log, and the routing
# check of the ECO's sign-off run judges it.
set file [open $::env(REPORTS_DIR)/kit_eco_route_drc.rpt]
set left [regexp -all {violation type:} [read $file]]
close $file
if {$left} {
  utl::warn FLW 981 "The detailed route left $left violations (see kit_eco_route_drc.rpt)."
} else {
  utl::info FLW 981 "The detailed route left no violation."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $changes

utl::info FLW 973 "Banned instances after the ECO: [pfs_kit_banned]"
utl::info FLW 980 "ECO took [expr {([clock seconds] - $start_time) / 60}] minutes."
write_db $::env(PFS_ECO_TO)/6_1_fill.odb
