# ----------------------------------------------------------------------
# eco.tcl  Bank partition ECO margins and edits
# ----------------------------------------------------------------------

# The last repair aims at the margins of the earlier stages. Hold keeps
# the 10 ps that flat timing at the top takes off the bank.
set eco_setup_margin $setup_margin
set eco_hold_margin  $hold_margin

# A part may aim the last hold repair at its own margin
if {[info exists routed_hold_margin]} {
  set eco_hold_margin $routed_hold_margin
}
