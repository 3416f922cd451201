# ----------------------------------------------------------------------
# eco.tcl  Top level ECO margins and edits
# ----------------------------------------------------------------------

set eco_setup_margin $setup_margin
set eco_hold_margin  $hold_margin
