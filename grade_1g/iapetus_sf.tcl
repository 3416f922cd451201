# ----------------------------------------------------------------------
# iapetus_sf.tcl  Top level settings of the 1 GHz grade
# ----------------------------------------------------------------------

set sdc_file constraints/iapetus_sf_func_1g.sdc

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The bank clock gates stand at their partitions' clock pins, where the
# tree reaches them late enough that the gate enables, which take most of
# the cycle, have time. The trunks to the banks then run while the banks
# are stopped, which the idle budget allows for.
set bank_gates_at_pins 1
# Read off the routed trees of runs 26 to 30, where the gates' clock
# arrived 105 to 117 ps after the entry at the slow corner
set tree_root_gate_latency 105

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# M7 straps over the register files, whose power rises with the clock
set register_file_m7_pitch 2.16

# ----------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------

# The routed top is timed from extraction, within a few ps of sign-off,
# so the last hold repair pads only endpoints under 3 ps. At 10 ps it had
# put 779 buffers in for 2 ps of hold.
set routed_hold_margin 3

# M7 straps onto the partitions' supply pins at a third of the 850 MHz
# part's pitch, for the south-east bank's ground, which has the fewest
# feed points over it
set partition_m7_pitch 3.6
