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

set_input_delay  {*}$mesh_flop -max 4000 [get_ports scan_in*]
set_input_delay  {*}$mesh_flop -min    0 [get_ports scan_in*]
set_output_delay {*}$mesh_flop -max 4000 [get_ports scan_out*]
set_output_delay {*}$mesh_flop -min    0 [get_ports scan_out*]
