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

# The latency that the tree will give, where the design models it
set ideal_clock flow/$design/ideal_clock.tcl
if {[file exists $ideal_clock]} {
  source $ideal_clock
}

global_placement -timing_driven -skip_initial_place -density $place_density

# Cells that the design places by script
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}

estimate_parasitics -placement
repair_design
read_constraints

# Setup repair against the modelled tree, so that the placement's slack
# stands for the slack behind the tree
if {[file exists $ideal_clock]} {
  source $ideal_clock
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_stage
source flow/common/check_place.tcl

# Cells that a speed grade designs in once the logic is placed
foreach script $placement_additions {
  source $script
}

save_stage 2_place
write_verilog $build_dir/2_place.v
report_stage 2_place
