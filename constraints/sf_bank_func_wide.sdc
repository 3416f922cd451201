# ----------------------------------------------------------------------
# sf_bank_func_wide.sdc  Bank partition layout, 256x256 derivative
# ----------------------------------------------------------------------

source constraints/sf_bank_func.sdc

# ----------------------------------------------------------------------
# Chain inputs
# ----------------------------------------------------------------------

# In the functional mode a chain input does not come from a top flop. It
# comes from the top's scan_in port, at the mesh budget of 470 ps, across
# about 390 ps of the top's wires and buffers to the partition pin. The
# layout is held to that arrival, 920 ps after the mean clock arrival,
# because the port budget of 320 ps left the first layout's chain input
# 47 ps short in flat timing. Sign-off keeps the port budget.
set_input_delay {*}$top_flop -max 920 [get_ports scan_in*]
