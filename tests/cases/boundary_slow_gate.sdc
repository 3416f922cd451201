# ----------------------------------------------------------------------
# boundary_slow_gate.sdc  Functional constraints with a slow bank clock gate
# ----------------------------------------------------------------------

source constraints/iapetus_sf_func.sdc

# The root gate of bank 0 is made 250 ps slow, so that its registers see
# the clock far later than the top's.
foreach corner {slow fast} {
  set_assigned_delay -cell -corner $corner -from [get_pins u_bank_gate0.u_icg/CLK] -to [get_pins u_bank_gate0.u_icg/GCLK] 250
}
