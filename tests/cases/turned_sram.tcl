# A copy of the placed lane with one east SRAM turned to MY, which the floorplan check must refuse

read_db $::env(PFS_CHECK_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(PFS_BROKEN_ODB)
