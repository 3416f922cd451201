# ----------------------------------------------------------------------
# sf_bank_shift.sdc  Bank partition, scan shift
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------

# The tester drives clk at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Shift state
# ----------------------------------------------------------------------

# Shifting: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/sf_bank_boundary.sdc

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The top passes each chain between its own scan ports (4 ns budget)
# and the bank, with up to 1 ns of wire and buffers across the top.
set_input_delay  {*}$top_flop -max 5000 [get_ports scan_in*]
set_input_delay  {*}$top_flop -min   20 [get_ports scan_in*]
set_output_delay {*}$top_flop -max 5000 [get_ports scan_out*]
set_output_delay {*}$top_flop -min    0 [get_ports scan_out*]
