# ----------------------------------------------------------------------
# place_spares.tcl  Spare cell clusters at placement
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  return $master
}

source eco/spares.tcl

# Only the spares move onto legal sites, every other cell stays put
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $spare_cells} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
