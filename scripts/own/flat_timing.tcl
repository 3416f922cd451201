# ----------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels in one mode
# ----------------------------------------------------------------------

# Run by OpenSTA (sta) with the variables of levels.tcl, and OWN_MODE
# (func, banks_off or shift) and OWN_SDC (the top's SDC of that mode).
# The bank's four copies are timed inside the top, each with its own
# parasitics, at the slow and the fast corner.

# The router's timer is not used, because by default it adds delay where
# one signal reaches several inputs of a gate. The sign-off timer does
# not, and in banks_off that alone turned a top path of +97 ps into -7 ps.

source scripts/own/levels.tcl

set mode $::env(OWN_MODE)
set sdc  [need_file OWN_SDC]

read_libraries {slow SS fast FF}
link_levels
read_parasitics

# The flow's own switch for a built tree: propagated clocks, and port
# budgets from the mean clock arrival
set ::clock_tree_built 1

# The top's constraints see each bank as one cell. Where they disable a
# bank (banks_off), every cell inside it is disabled instead.
rename set_disable_timing sdc_set_disable_timing
proc set_disable_timing {args} {
  set objects [lindex $args end]
  set leaves {}
  foreach object $objects {
    if {![catch {get_property $object is_hierarchical} hierarchical] && $hierarchical} {
      lappend leaves {*}[get_cells [get_full_name $object]/*]
    } else {
      lappend leaves $object
    }
  }
  sdc_set_disable_timing {*}[lrange $args 0 end-1] $leaves
}

if {[catch {read_sdc $sdc} message]} { give_up "$sdc: $message" }
rename set_disable_timing ""
rename sdc_set_disable_timing set_disable_timing

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A net left without parasitics would be timed as a bare pin. Tie cells
# drive nothing that the extraction sees, so a few are allowed. Drivers
# that load nothing have no wire to extract and are counted apart: the
# open outputs of the spare cells, unused outputs of other cells and
# input ports that nothing reads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation report"
}
proc loads_nothing {name} {
  set pattern [string map {[ \[ ] \]} $name]
  if {[string first / $name] < 0} {
    # A port's net bears its name
    if {[llength [get_ports -quiet $pattern]] != 1} { give_up "unannotated driver $name not found" }
    set net [get_nets -quiet $pattern]
  } else {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] != 1} { give_up "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} { return 1 }
  expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}
set spare_outputs 0
set open_drivers  0
set listed        0
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set in_list 1; continue }
  if {[regexp {^Found } $line]} { set in_list 0 }
  if {!$in_list} continue
  set name [string trim $line]
  if {$name eq ""} continue
  incr listed
  if {[regexp {^spare_\d+_\w+/\w+$} $name]} {
    incr spare_outputs
  } elseif {[loads_nothing $name]} {
    incr open_drivers
  }
}
if {$listed != $unannotated} { give_up "the annotation report lists $listed of $unannotated drivers" }
set unannotated [expr {$unannotated - $spare_outputs - $open_drivers}]
puts "FIGURE flat_spare_outputs_$mode $spare_outputs"
puts "FIGURE flat_open_drivers_$mode $open_drivers"
puts "FIGURE flat_unannotated_drivers_$mode $unannotated"
if {$unannotated > 20} { give_up "$unannotated drivers have no parasitics" }

# ----------------------------------------------------------------------
# Worst slack by check and corner
# ----------------------------------------------------------------------

proc worst {check corner} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { give_up "no $check paths at $corner" }
  set path [lindex $paths 0]
  list [get_property $path slack] \
       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set failed 0
foreach {check name} {max setup min hold} {
  foreach corner {slow fast} {
    lassign [worst $check $corner] slack from to
    puts [format "%-5s %-4s %9.1f ps  %s -> %s" $name $corner $slack $from $to]
    puts [format "FIGURE flat_%s_slack_%s_%s_ps %.1f" $name $mode $corner $slack]
    if {$slack < 0} { incr failed }
  }
}

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
