# ----------------------------------------------------------------------
# place.tcl  Scan stitching and timing-driven global placement
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan.tcl

# A case under tests/cases may stand in for the constraints
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
load_stage 1_floorplan

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A first placement by wire length alone gives the flops the places
# that the chains are ordered by.
global_placement -density $place_density
scan_stitch $scan_chains
global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

free_test_inputs
buffer_ports -buffer_cell $port_buffer
global_connect

global_placement -timing_driven -skip_initial_place -density $place_density

# Cells that the design places by script
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}

estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
check_stage
source flow/common/check_place.tcl

save_stage 2_place
write_verilog $build_dir/2_place.v
report_stage 2_place
