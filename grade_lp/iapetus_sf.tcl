# ----------------------------------------------------------------------
# iapetus_sf.tcl  Top level settings of the recovered part
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# The delay cells HB1 to HB4 are free for hold repair
set dont_use_cells {*x1p*_ASAP7* DFFHQx4_ASAP7*}
foreach family {A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321
                AOI322 AOI33 AOI331 AOI332 AOI333 HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2
                NOR3 NOR4 NOR5 O2A1O1I OAI21 OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32
                OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2} {
  lappend dont_use_cells ${family}xp*_ASAP7*
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Chains take the flops of one clock gate in a row. Shift paths between
# gates' branches took 1,524 of the 2,021 hold cells (run 37).
set scan_order_by_gate 1

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The routed layout is timed as sign-off times it, with its extractor, the
# kit's via resistance (ohms per cut) and one input switching where a gate
# has two on one net. The router's own extraction had read 30 ps of setup
# slack on a path from the result select to the tracker's region fields
# through two long wires, which sign-off timed 8.5 ps short.
set extraction_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set timer_settings      tools/timer.tcl

# Hold is repaired only on the routed layout, from extraction, with a
# margin for the router's optimism against sign-off (4.1 ps)
set estimated_hold_repair 0
set routed_hold_margin    5

# The setup repair sizes every cell for slack and area, which at the top
# added 801 buffers and 4,223 threshold swaps at global routing to a
# layout that met setup (run 37), and 13,622 swaps after the tree for
# five gate enables 27 ps short (run 38). It runs only where setup
# misses, and then changes the cells of the failing paths alone.
set setup_repair_always  0
set setup_repair_options {-few_cells}

# Setup slack beyond 20 ps at global routing goes back to power and area
set recover_setup_margin  20

# LVT and SLVT cells go back to RVT on the routed layout where setup keeps
# 30 ps. At 806 endpoints under 60 ps of run 40 the router read up to
# 27 ps above sign-off (median 12 ps below), and flat timing about 10 ps
# below the router.
set threshold_recovery_margin 30
