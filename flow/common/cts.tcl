# ----------------------------------------------------------------------
# cts.tcl  Clock tree and timing repair behind it
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/sram_clock.tcl
load_stage 2_place

source flow/$design/clock.tcl
global_connect
detailed_placement

# The tree builder moves clock gates next to their registers, far from
# where their test enables were buffered.
free_test_inputs
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------

# Port budgets count from the tree's mean arrival once it is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The setup repair also sizes every cell for slack and area. A part may
# run it only where setup misses.
if {$setup_repair_always || [worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
}
if {$estimated_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose

save_stage 3_cts
report_stage 3_cts
tee -file $build_dir/reports/3_cts.rpt -append -quiet {report_clock_skew -digits 1}
