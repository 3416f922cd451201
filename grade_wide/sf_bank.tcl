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
