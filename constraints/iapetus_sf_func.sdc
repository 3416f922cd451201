# ----------------------------------------------------------------------
# iapetus_sf_func.sdc  Top level, functional mode with banks on
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk  -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold   8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mission mode
# ----------------------------------------------------------------------

# Outside test the tester pins are tied low: every scan flop takes its
# functional input, clock gates follow their enables, and the rail
# request and the clamps follow the power sequencer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/iapetus_sf_boundary.sdc

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Static outside test, given the mesh budgets
set_input_delay  {*}$mesh_flop -max 470 [get_ports scan_in*]
set_input_delay  {*}$mesh_flop -min   0 [get_ports scan_in*]
set_output_delay {*}$mesh_flop -max 530 [get_ports scan_out*]
set_output_delay {*}$mesh_flop -min   0 [get_ports scan_out*]
