# ----------------------------------------------------------------------
# sf_bank.tcl  Bank partition settings of the 256x256 derivative
# ----------------------------------------------------------------------

# The recovered part's settings, then the changes of the derivative
source grade_lp/sf_bank.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set macro_masters  {fakeram7_256x256 fakeram7_256x34}
set precise_master fakeram7_256x256
set precise_count  2

# The recovered partition's pins, so that the recovered top's routes
# land on them
set pin_table grade_wide/sf_bank_pins.tcl

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The layout holds the chain inputs to the top's real arrival
set sdc_file constraints/sf_bank_func_wide.sdc

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The routed layout is timed as sign-off times it, with its extractor,
# the kit's via resistance (ohms per cut) and one input switching where
# a gate has two on one net. On run 42's partition that left the router
# within 1.2 ps of sign-off on register paths, and below it at the ports.
set extraction_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set timer_settings      tools/timer.tcl

# The hold margin covers what is left of the router's optimism (1.2 ps)
# and flat timing's loss against the partition alone (3.6 ps)
set routed_hold_margin 5
