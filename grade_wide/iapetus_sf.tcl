# ----------------------------------------------------------------------
# iapetus_sf.tcl  Top level settings of the 256x256 derivative
# ----------------------------------------------------------------------

# The top is the recovered part's, so views and checks of the top take
# its settings
source grade_lp/iapetus_sf.tcl
