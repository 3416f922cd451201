# ----------------------------------------------------------------------
# bank_unconstrained.sdc  Bank constraints without the test ports
# ----------------------------------------------------------------------

# The clock and the access and result ports as in functional mode. The
# scan and test ports get no delay, so their paths are untimed.
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

source constraints/sf_bank_boundary.sdc
