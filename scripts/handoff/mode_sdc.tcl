# ----------------------------------------------------------------------
# mode_sdc.tcl  Constraints of one mode as the timer holds them
# ----------------------------------------------------------------------

set out_file $::env(OUT_FILE)
source flow/common/setup.tcl

# The top's last stage is the ECO's, the partition's the finish
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "5_final"}]
read_db $build_dir/$final_stage.odb

# The committed SDC sources other files and sign-off's SDC procedures.
# Written back by the timer it stands alone, and each port budget then
# counts from the register that those procedures chose as the mean clock
# arrival.
set ::clock_tree_built 1
set sdc_file $::env(SDC_FILE)
read_constraints
write_sdc $out_file.full

# The timer names the slow corner's library beside each driving cell,
# which no other corner has. The name is dropped, so that the file
# serves every corner.
set handle [open $out_file.full]
set text [read $handle]
close $handle
set handle [open $out_file w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $handle
file delete $out_file.full
