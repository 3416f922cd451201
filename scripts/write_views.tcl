# ----------------------------------------------------------------------
# write_views.tcl  Abstract and timing views of a hardened level
# ----------------------------------------------------------------------

# One session writes one view: VIEW is lef, or the corner of a Liberty
# view (slow, typical or fast). With several corners loaded, every view
# would take the slow corner's clock-to-output.

set view       $::env(VIEW)
set views_dir  $::env(VIEWS_DIR)
set processes  {slow SS typical TT fast FF}

if {$view ne "lef"} {
  if {![dict exists $processes $view]} { error "views: unknown corner $view" }
  set corners [list $view [dict get $processes $view]]
}
source flow/common/setup.tcl
file mkdir $views_dir

# The top's last stage is the ECO's, the partition's the finish
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "5_final"}]
read_db $build_dir/$final_stage.odb

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the level uses is blocked over its whole outline. The
# top then crosses a partition on M7 only, and nothing crosses the top,
# whose grid fills M8 and M9.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------
# Constraints for the views
# ----------------------------------------------------------------------

# The model would count the driving cell of the clock port into every
# arc, and the top gives the real driver. The flow's constraints are
# copied with the files that they source from constraints/ inlined and
# their set_driving_cell lines dropped.
proc without_drivers {file} {
  set lines {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend lines "# $line" [without_drivers $inner]
      continue
    }
    lappend lines $line
  }
  close $handle
  join $lines \n
}

set view_sdc $views_dir/${design}_views.sdc
set handle [open $view_sdc w]
puts $handle [without_drivers $sdc_file]
close $handle

set ::clock_tree_built 1
set sdc_file $view_sdc
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics and model
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

write_timing_model -corner $view \
  -library_name ${design}_$view \
  -cell_name $design \
  $views_dir/${design}_$view.lib

report_checks -path_delay max -corner $view -digits 1
report_checks -path_delay min -corner $view -digits 1
