# ----------------------------------------------------------------------
# sf_bank_boundary.sdc  Bank partition drivers, loads, derates and ports
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# Inputs, the clock among them, are driven by a repeater of the channel.
# Outputs see one clamp gate of the top, placed at the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 2.0 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The kit gives the SRAMs a typical view only, so they get twice the margin.
set typical_only [get_lib_cells {*/fakeram*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------
# Access and result ports
# ----------------------------------------------------------------------

# Each port is registered on both sides. An input leaves a top flop
# (130 ps at the slow corner) and crosses up to 170 um of buffered
# channel (150 ps). An output passes its clamp (30 ps) and the same wire,
# and meets the setup of a top flop (20 ps). Both allow 40 ps for the
# spread of clock arrival between the levels. For hold, an input counts
# 20 of the 50 ps that a top flop takes at the fast corner, and an output
# counts nothing beyond its clamp at the pin.
set access_inputs  [get_ports {rst_n acc_* bist_start}]
set result_outputs [get_ports {res_* init_busy bist_busy bist_fail*}]

source /opt/signoff/sdc.tcl
set top_flop [at_mean_arrival clk]

set_input_delay  {*}$top_flop -max 320 $access_inputs
set_input_delay  {*}$top_flop -min  20 $access_inputs
set_output_delay {*}$top_flop -max 240 $result_outputs
set_output_delay {*}$top_flop -min   0 $result_outputs
