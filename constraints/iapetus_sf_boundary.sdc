# ----------------------------------------------------------------------
# iapetus_sf_boundary.sdc  Top-level drivers, loads, derates and ports
# ----------------------------------------------------------------------

# The 850 MHz part, unless a speed grade's constraints have set the clk
# period and the mesh budgets before reading this file. Every mode reads
# them here, scan shift too.
if {![info exists clk_period]}        { set clk_period 1176 }
if {![info exists mesh_input_delay]}  { set mesh_input_delay 470 }
if {![info exists mesh_output_delay]} { set mesh_output_delay 530 }

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The kit gives the register files a typical view only, so they get
# twice the margin. The bank views are written at every corner.
set typical_only [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------
# clk: mesh channels and the rail request
# ----------------------------------------------------------------------

set mesh_inputs  [get_ports {req_valid req_data* snp_credit cmp_credit}]
set mesh_outputs [get_ports {req_credit* req_link_active snp_valid snp_data* cmp_valid cmp_data* pwr_sf_en}]

source /opt/signoff/sdc.tcl
set mesh_flop [at_mean_arrival clk]

set_input_delay  {*}$mesh_flop -max $mesh_input_delay $mesh_inputs
set_input_delay  {*}$mesh_flop -min   0 $mesh_inputs
set_output_delay {*}$mesh_flop -max $mesh_output_delay $mesh_outputs
set_output_delay {*}$mesh_flop -min   0 $mesh_outputs

# ----------------------------------------------------------------------
# hclk: AHB-Lite
# ----------------------------------------------------------------------

set bus_flop [at_mean_arrival hclk]

set_input_delay  {*}$bus_flop -max 1375 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  {*}$bus_flop -min    0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$bus_flop -max 1375 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$bus_flop -min    0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# ----------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------

# Register requests and status cross between clk and hclk by handshake,
# and the resets and pwr_good enter through two-flop synchronizers. Each
# such path is held to one clk period, so that the synchronizer sees a
# settled value within a cycle of its own clock, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The asynchronous inputs get a delay of zero on the clock of their
# synchronizer, only so that the bound has a start.
set_input_delay 0 -clock clk  [get_ports {rst_n pwr_good}]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n hresetn pwr_good}]
set_false_path -hold -from [get_ports {rst_n hresetn pwr_good}]
