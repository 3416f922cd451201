# ----------------------------------------------------------------------
# iapetus_sf_shift.sdc  Top level, scan shift
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clocks at 100 MHz.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold   8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Shift state
# ----------------------------------------------------------------------

# Shifting: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode opens every clock gate, holds the rail request high and the
# clamps open, so that the bank chains shift through the top.
set_case_analysis 1 [get_ports test_mode]

source constraints/iapetus_sf_boundary.sdc

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Chain 2 holds the hclk flops, so its ports count from hclk.
set clk_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$mesh_flop -max 4000 $clk_chain_inputs
set_input_delay  {*}$mesh_flop -min    0 $clk_chain_inputs
set_output_delay {*}$mesh_flop -max 4000 $clk_chain_outputs
set_output_delay {*}$mesh_flop -min    0 $clk_chain_outputs

set_input_delay  {*}$bus_flop -max 4000 [get_ports {scan_in[2]}]
set_input_delay  {*}$bus_flop -min    0 [get_ports {scan_in[2]}]
set_output_delay {*}$bus_flop -max 4000 [get_ports {scan_out[2]}]
set_output_delay {*}$bus_flop -min    0 [get_ports {scan_out[2]}]
