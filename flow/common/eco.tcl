# Detailed placement of the cells that an ECO added or changed, every other cell held where it stands
# The argument is a dict of instance names to {master location orientation} from before the ECO. Returns the
# new and changed cells.
proc pfs_place_changed {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# A routed database with its constraints and the extracted parasitics of every corner (6_final in a folder)
proc pfs_eco_read {folder} {
  read_db $folder/6_final.odb
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(PFS_SDC)]
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $folder/6_final.spef
  }
}

# Nets edited after the extraction get placement estimates, and every other net keeps its extracted parasitics
# (spef, a file from pfs_eco_read's folder). The resizer keeps the estimates of the nets that it changes up to
# date, but a net edited by odb after an estimate is left out of date, and the resizer then stops with EST-0104,
# so the estimate follows the edits and the extracted nets are read over it. names lists the edited nets, and
# kept is the copy of spef without them.
proc pfs_estimate_edited {nets spef names kept} {
  set file [open $names w]
  puts $file [join [lsort -unique $nets] "\n"]
  close $file
  exec python3 scripts/spef_without_nets.py $spef $names $kept >@ stdout
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept
  }
}

# The clock gate (or the root, for an ungated net) above a clock net, through the tree's buffers and inverters
proc pfs_gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A net loses its routed wire
proc pfs_unroute {net} {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Placement of every cell, to find the cells that an ECO adds or changes (pfs_place_changed)
proc pfs_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $before
}

# The given nets (a dict of names to nets), the nets of the new and changed cells, and those of every standard cell
# within margin um of a new or changed cell lose their wires (cells are found by their centre's 10 um bin and the
# bins around it), so that the router gives them all new pin access. Over
# the old wires the router had stopped with DRT-1231 at a register input beside a new cell that the ECO had not
# touched. Returns the number of nets.
proc pfs_unroute_around {nets changed margin} {
  set block [ord::get_db_block]
  set reach [expr {int($margin * [$block getDbUnitsPerMicron])}]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bin - 1}]} {$x <= ([$box xMax] + $reach) / $bin + 1} {incr x} {
      for {set y [expr {([$box yMin] - $reach) / $bin - 1}]} {$y <= ([$box yMax] + $reach) / $bin + 1} {incr y} {
        dict lappend near $x,$y [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                   [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    if {![dict exists $near $key]} {
      continue
    }
    foreach area [dict get $near $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  dict for {name net} $nets {
    pfs_unroute $net
  }
  return [dict size $nets]
}

# Detailed route of the nets without wires, between global_route -end_incremental and the fill
# On a routed block the router can stop with DRT-1231, a pin left without an access point by the wires of nets
# that the ECO did not touch. The nets of such pins lose their wires too, and the router runs again.
proc pfs_eco_route {drc_report} {
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1} message]} {
      return
    }
    if {$attempt >= 4 || ![string match *1231* $message]} {
      error $message
    }
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    foreach {line pin} $pins {
      set term [$block findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        pfs_unroute [$term getNet]
      }
    }
    utl::warn FLW 962 "Detailed route stopped at a pin without access, attempt $attempt; its nets are routed again."
  }
}
