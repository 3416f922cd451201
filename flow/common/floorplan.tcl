# ----------------------------------------------------------------------
# floorplan.tcl  Floorplan, power grid and scan flops
# ----------------------------------------------------------------------

source flow/common/setup.tcl
source flow/common/scan.tcl
load_netlist $::env(NETLIST)

source flow/$design/floorplan.tcl
source flow/$design/pdn.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

scan_swap $scan_enable
if {$test_enable ne ""} {
  connect_test_enable $test_enable
}
global_connect

save_stage 1_floorplan
report_stage 1_floorplan
