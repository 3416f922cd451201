# ----------------------------------------------------------------------
# sf_bank.tcl  Bank partition settings of the recovered part
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Release 1.1's core, so that the outline and the pins stay
set fixed_core {110.268 130.14}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# The delay cells HB1 to HB4 are free for hold repair, which pads 10 to
# 30 ps at a time. The other x1p and xp sizes stay barred.
set dont_use_cells {*x1p*_ASAP7* DFFHQx4_ASAP7*}
foreach family {A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321
                AOI322 AOI33 AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2
                NOR3 NOR4 NOR5 O2A1O1I OAI21 OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32
                OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2} {
  lappend dont_use_cells ${family}xp*_ASAP7*
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each macro's clock comes through its own clock gate, which takes the
# place of the SRAM clock buffer. The gate takes about 50 ps into the
# macro's clock pin, against some 25 ps for a leaf buffer, so it joins
# the tree a level above the leaves and the macro still clocks among its
# registers. A gate on a leaf's input clocked the macros about 40 ps
# after the registers that launch their inputs (run 35).
set sram_clock_masters   {ICGx4_ASAP7_75t_R}
set sram_clock_pin       CLK
set sram_clock_buffer    ""
set sram_clock_levels_up 1

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Hold is repaired only on the routed layout, from extraction. The margin
# covers the router's optimism against sign-off (4.1 ps) and flat
# timing's loss against the partition alone (3.6 ps).
set estimated_hold_repair 0
set routed_hold_margin    9

# Setup slack beyond 20 ps at global routing goes back to power and area.
# Routed setup has come out better than global routing's.
set recover_setup_margin  20
