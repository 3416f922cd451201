# ----------------------------------------------------------------------
# setup.tcl  Top level settings by stage
# ----------------------------------------------------------------------

set sdc_file           constraints/iapetus_sf_func.sdc
set cell_flavours      {R L SL}
set macro_masters      {fakeregfile_32x46 fakeregfile_64x64}
set bank_master        sf_bank
set bank_views         [expr {[info exists ::env(BANK_VIEWS_DIR)] ? $::env(BANK_VIEWS_DIR) : "build/sf_bank/views"}]
set hard_blocks        [list $bank_master $bank_views]

# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pins.
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site_name          asap7sc7p5t
set core_margin        1.296

# Partitions 2x2 below the strip, channels of whole rows and M5 tracks
set channel_rows       30
set channel_tracks     167
set strip_rows         134

# Cells keep clear of the partitions' edges by a row.
set bank_halo          0.27

# Snoop queue and attribute macros, with a keep-out around each
set macro_halo         1.08
set attribute_gap      24.0

# Mesh channels on the north edge (the mesh stop abuts there), AHB-Lite,
# regulator and test on the west edge beside the power sequencer
set north_layer        M5
set west_layer         M4
set pin_pitch_tracks   4

# Release 1.1's pins, so that every part's abstract drops into the same
# chip floorplan
set pin_table          grade_1g/iapetus_sf_pins.tcl

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25
set partition_supply   VDD_SF

# Bumps: one array for all three nets
set bump_pitch         50.0
set bump_pad           16.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The partitions' chains pass through the top on scan_in and scan_out 3
# to 10. The top's own chains are split by clock.
set scan_enable        scan_en
set test_enable        test_mode
set scan_chains        {{scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} {scan_in[2] scan_out[2] hclk}}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.55
set port_buffer        BUFx4_ASAP7_75t_R

# Spare cells in release 1.1's mix, placed with the logic
lappend placement_additions grade_1g/place_spares.tcl

# Clock arrival of the built tree at the slow corner, for timing before
# it exists: at the registers, and at the bank root gates, which stand at
# the clock entry. A unit clock gate runs ahead of its registers by its
# own delay and one level of leaf buffers. Read off the routed tree.
set tree_register_latency  365
set tree_root_gate_latency  40
set tree_unit_gate_advance  70

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set sram_clock_buffer  BUFx12f_ASAP7_75t_R
set sram_clock_pins    {wclk rclk}
set clock_wire_layer   M5

# Banks are evened out at their clock pins to within a step, about half
# the delay of the smallest buffer. Global routes time the top's clock
# stages about 6% slower than extraction of the routed top, and the
# partition's insertion delay, which comes from extraction, is scaled by
# as much before the top's registers are set against it.
set boundary_clock_step      12
set boundary_insertion_scale 1.06
set boundary_delay_cells     {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# A boundary delay buffer keeps its clock pins' slew within 90 ps at the
# slow corner, so that they stay under sign-off's 60 ps at the typical
# one, where slews come out at about 0.61 times the slow ones. A BUFx2
# ahead of 26 to 33 result registers gave 130 ps slow and 80 to 94 ps
# typical.
set boundary_clock_max_slew  90

set hold_margin        10
set setup_margin       0

# The partitions route up to M6, and the top crosses them on M7.
set signal_layers      M2-M7
set clock_layers       M4-M7
set routing_adjustment 0.25

set fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
