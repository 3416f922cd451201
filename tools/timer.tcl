# ----------------------------------------------------------------------
# timer.tcl  Router timer settings of a part
# ----------------------------------------------------------------------

# A gate with two inputs on one net is timed with one input switching,
# as sign-off times it. The router's default takes both, which read up
# to 22.5 ps slower than sign-off on run 42's partition.
set_joint_inputs 0
