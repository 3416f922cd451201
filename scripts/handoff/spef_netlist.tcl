# ----------------------------------------------------------------------
# spef_netlist.tcl  Parasitics and supply-pin netlist of a final layout
# ----------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
source flow/common/setup.tcl
file mkdir $out_dir

# The top's last stage is the ECO's, the partition's the finish
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "5_final"}]
read_db $build_dir/$final_stage.odb

# ----------------------------------------------------------------------
# Netlist with supply pins
# ----------------------------------------------------------------------

# Fill and tap cells stay in, since they hold supply pins too.
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves the slow,
# typical and fast corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
