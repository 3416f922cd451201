# ----------------------------------------------------------------------
# idle_power.tcl  Standard-cell power at idle against full load
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with the variables of levels.tcl, and
# OWN_SDC (the top's functional SDC), OWN_LOAD_SAIF and OWN_LOAD_SCOPE
# (the workload's activity and the bench path of the design in it),
# OWN_IDLE_SAIF and OWN_IDLE_SCOPE (the idle run's) and OWN_LIMIT_PCT.
# Both levels are flat, at the typical corner, with their parasitics.
# Standard-cell power is the sequential, combinational and clock groups.

source scripts/own/levels.tcl

set sdc   [need_file OWN_SDC]
set limit $::env(OWN_LIMIT_PCT)

read_libraries {typical TT}
link_levels
read_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { give_up "$sdc: $message" }

# Every cell pin gets activity from the run, so nearly all pins of the
# design must be annotated.
set pin_count [llength [get_pins -hierarchical * -filter "direction != internal"]]

# {sequential combinational clock macro total} in mW
proc power_of {name saif scope} {
  tee -quiet -variable text [list read_saif -scope $scope $saif]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} { give_up "$saif was not read" }
  set share [expr {100.0 * $annotated / $::pin_count}]
  puts [format "%s: %d of %d pins annotated (%.1f%%) from %s" $name $annotated $::pin_count $share $saif]
  if {$share < 95.0} { give_up "$saif annotates only [format %.1f $share]% of the pins" }

  tee -quiet -variable report {report_power -corner typical -digits 4}
  set groups {}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
      give_up "no $group row in the power report"
    }
    lappend groups [expr {1000.0 * $watts}]
  }
  return $groups
}

# The idle activity goes second, and replaces the first on every pin.
set load [power_of load [need_file OWN_LOAD_SAIF] $::env(OWN_LOAD_SCOPE)]
set idle [power_of idle [need_file OWN_IDLE_SAIF] $::env(OWN_IDLE_SCOPE)]

proc cell_power {groups} {
  lassign $groups sequential combinational clock
  expr {$sequential + $combinational + $clock}
}

foreach {name groups} [list load $load idle $idle] {
  lassign $groups sequential combinational clock macro total
  puts [format "%-4s sequential %.3f, combinational %.3f, clock %.3f, macros %.3f, total %.3f mW" \
          $name $sequential $combinational $clock $macro $total]
  puts [format "FIGURE %s_cell_power_mw %.3f" $name [cell_power $groups]]
}

set load_cells [cell_power $load]
if {$load_cells <= 0} { give_up "no standard-cell power at full load" }
set share [expr {100.0 * [cell_power $idle] / $load_cells}]
puts [format "FIGURE idle_power_pct %.1f" $share]
if {$share > $limit} {
  puts "idle standard-cell power above $limit% of full load"
  puts FAIL
  exit 1
}
puts PASS
