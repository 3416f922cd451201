# ----------------------------------------------------------------------
# iapetus_sf_banks_off.sdc  Top level, functional mode with banks off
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

# ----------------------------------------------------------------------
# Banks off
# ----------------------------------------------------------------------

# The sequencer holds isolation on while VDD_SF is down. Its register
# keeps the complement on QN, so QN is held low and every clamp gives 0.
set_case_analysis 0 [get_pins {u_ctrl.u_pwr_seq.iso_on_q*/QN}]

# The unpowered banks are not timed: every arc of the four instances,
# checks included, is disabled, so no path starts or ends in them.
set_disable_timing [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}]

source constraints/iapetus_sf_boundary.sdc

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Static outside test, given the mesh budgets
set_input_delay  {*}$mesh_flop -max 470 [get_ports scan_in*]
set_input_delay  {*}$mesh_flop -min   0 [get_ports scan_in*]
set_output_delay {*}$mesh_flop -max 530 [get_ports scan_out*]
set_output_delay {*}$mesh_flop -min   0 [get_ports scan_out*]
