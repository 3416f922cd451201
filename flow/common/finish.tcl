# ----------------------------------------------------------------------
# finish.tcl  Fill, final checks and netlist
# ----------------------------------------------------------------------

source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 4_eco
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage 5_final
write_verilog $build_dir/5_final.v
