# pfs_engine before the tree: SRAM and lane clock pins come off the clock net

source $::env(PFS_FLOW)/common/pre_cts.tcl

# The tree builder puts the lanes on a macro tree together with every clock gate, since it counts a gate as
# a macro, and then balances the lanes' insertion delay against gates whose subtrees it has not built yet.
# That left the top's registers 100 ps later than the lanes' own flops and let neighbouring registers of two
# gates share only the first few tree levels. The tree is built for the top alone, and cts.tcl joins each lane
# at the arrival that its insertion delay calls for.
set ::pfs_lane_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "pfs_lane"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::pfs_lane_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "Took [llength $::pfs_lane_clocks] lane clock pins off the tree."

# Clock gates
# The RTL's gates are the smallest ICG, which took 108 ps at the slow corner to drive the subtree of the
# 523 input registers of one vector buffer entry. Every gate of the top is made an ICGx4 before the tree.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    incr swapped
  }
}
utl::info FLW 954 "Made $swapped clock gates ICGx4."

# Strips
# The regions over the port, reset and spine strips (ports.tcl) keep their registers in place through global
# placement, legalization and the placement's repair. From the tree on they would only keep the tree's buffers
# and the repair buffers out of the strips' free half: with the 4,776 west port registers of the rate change's
# vector buffer, the tree's legalization then found no room for 39 of the west ports' buffers (DPL-0036,
# engine_cts_14). The regions are taken off, and the registers stay placed where they stand.
set regions 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
utl::info FLW 955 "Took $regions strip regions off."
