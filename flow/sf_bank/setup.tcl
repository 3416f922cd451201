# ----------------------------------------------------------------------
# setup.tcl  Bank partition settings by stage
# ----------------------------------------------------------------------

set sdc_file           constraints/sf_bank_func.sdc
set cell_flavours      {R L SL}
set macro_masters      {fakeram_256x128 fakeram7_256x34}

# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pins.
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set target_utilization 0.53
set max_aspect         1.3
set site_name          asap7sc7p5t
set core_margin        1.08

# Way-logic columns between the faces of each precise pair
set column_width_min   20.0
set column_width_max   38.0

# Keep-outs: rows stop short of every macro, and the coarse macros stand
# on a band that takes no cells.
set macro_halo         1.08
set coarse_halo        4.0

# Signal pins on M5 along the north edge, toward the east corner
set pin_layer          M5
set pin_pitch_tracks   4
set pin_corner_gap     2.0

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable        scan_en
# The bank's only clock gate is its root gate in the top, so no cell of
# the partition takes a test enable.
set test_enable        {}
set scan_chains        {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.60
set port_buffer        BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set sram_clock_buffer  BUFx12f_ASAP7_75t_R
set sram_clock_masters $macro_masters
set sram_clock_pin     clk
set clock_wire_layer   M5

# Hold reads a few ps worse in flat timing at the top than in the bank
# alone, so the bank keeps 10 ps in hand.
set hold_margin        10
set setup_margin       0

# M1 carries the cell pins and rails, so signals start on M2.
set signal_layers      M2-M6
set clock_layers       M4-M6
set routing_adjustment 0.25

# Fill after routing takes no decap, whose metal can crowd the wires.
# The rows take the implant of their neighbours, so every flavour is given.
set fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
