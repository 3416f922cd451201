# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing
# ----------------------------------------------------------------------

source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 3_cts
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ----------------------------------------------------------------------
# Global routing and repair on its wires
# ----------------------------------------------------------------------

global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/4_route_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
if {$setup_repair_always || [worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
}
if {$estimated_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}

# A part may give the spare setup slack back for power and area
if {[info exists recover_setup_margin]} {
  repair_timing -recover_power 100 -setup_margin $recover_setup_margin
}
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/4_route_drc.rpt

# The kit has no antenna rules and no diode cell, so the check is kept
# only to catch a change of kit.
check_antennas

save_stage 4_route
report_stage 4_route
