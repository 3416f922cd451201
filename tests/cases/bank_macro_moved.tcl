# ----------------------------------------------------------------------
# bank_macro_moved.tcl  Floorplan with a precise macro on its neighbour
# ----------------------------------------------------------------------

read_db $::env(BUILD_DIR)/1_floorplan.odb

# precise[1] slides 25 um west, across its way-logic column and onto
# precise[0], and stays fixed there
set macro [[ord::get_db_block] findInst {precise[1].u_sram.u_macro}]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 25000}] $y
$macro setPlacementStatus FIRM

write_db $::env(BUILD_DIR)/1_floorplan.odb
