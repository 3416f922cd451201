# ----------------------------------------------------------------------
# eco.tcl  Last timing repair on the routed database
# ----------------------------------------------------------------------

source flow/common/setup.tcl
set ::clock_tree_built 1
load_stage 4_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The router's own report of the routed stage. Violations left there
# would pass on to the final database unseen, so they stop the ECO.
proc drc_count {report} {
  if {![file exists $report]} { error "eco: no routing violation report $report" }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set route_violations [drc_count $build_dir/reports/4_route_drc.rpt]
if {$route_violations} {
  error "eco: the routed stage left $route_violations routing violations (reports/4_route_drc.rpt)"
}

# ----------------------------------------------------------------------
# Snapshots and figures
# ----------------------------------------------------------------------

# Wires are extracted from the routes. The kit's rules hold one model,
# so both corners read the same file.
proc load_parasitics {name} {
  set spef [extract_routed $name]
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $spef
  }
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells that are new, or whose master, place or orientation differ
proc changed_cells {before after} {
  set changed {}
  dict for {name now} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { dict set changed $name 1 }
  }
  return $changed
}

proc net_snapshot {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap pin [$net getITerms] { string cat [[$pin getInst] getName] / [[$pin getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Worst slack, total negative slack and failing endpoints of each
# corner and check, then the slew, load and fanout misses
proc timing_figures {} {
  set figures {}
  foreach corner [dict keys $::corners] {
    foreach delay {max min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      set total 0.0
      set failing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      dict set figures $corner $delay [list $worst $total [llength $failing]]
    }
  }
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                             [sta::max_fanout_violation_count]]
  return $figures
}

# Corners whose worst slack of the check lies under the margin
proc corners_under {figures delay margin} {
  set under {}
  foreach corner [dict keys $::corners] {
    lassign [dict get $figures $corner $delay] worst
    if {$worst < $margin} { lappend under $corner }
  }
  return $under
}

# ----------------------------------------------------------------------
# Routed design as it stands
# ----------------------------------------------------------------------

load_parasitics 4_route
set cells_before   [cell_snapshot]
set nets_before    [net_snapshot]
set figures_before [timing_figures]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Nets that repair touches take their wire from the global routes, the
# others keep their extracted values.
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/4_route.spef
}

# Block margins and hand edits
source flow/$design/eco.tcl

# Each repair runs only where its own check misses, so that a design
# that meets every margin is saved as it was.
set figures [timing_figures]
lassign [dict get $figures limits] slew_misses capacitance_misses fanout_misses
if {$slew_misses || $capacitance_misses || $fanout_misses} {
  repair_design
}
if {[llength [corners_under $figures max $eco_setup_margin]]} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[llength [corners_under [timing_figures] min $eco_hold_margin]]} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# ----------------------------------------------------------------------
# Legalization of new and changed cells
# ----------------------------------------------------------------------

# Cells that repair left alone are locked, so that the legalizer moves
# only new, resized and moved ones and their wires stay.
set changed [changed_cells $cells_before [cell_snapshot]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

# Every net of a new, resized or moved cell, and every net whose pins
# changed, loses its wires and is routed again from new guides.
set cells_after [cell_snapshot]
set nets_after  [net_snapshot]
set changed [changed_cells $cells_before $cells_after]

set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
foreach name [dict keys $changed] {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] 1
  }
}
set rerouted [lsort [dict keys $rerouted]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

if {[llength $rerouted]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/4_eco_drc.rpt
  set eco_violations [drc_count $build_dir/reports/4_eco_drc.rpt]
  if {$eco_violations} {
    error "eco: $eco_violations routing violations left after rerouting (reports/4_eco_drc.rpt)"
  }
  load_parasitics 4_eco
}

# A part may take cells back to RVT where setup slack allows
if {[info exists threshold_recovery_margin]} {
  source flow/common/vt_recovery.tcl
}
set figures_after [timing_figures]

save_stage 4_eco
report_stage 4_eco

# ----------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------

set inserted {}
set resized  {}
set moved    {}
set removed  {}
dict for {name now} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend inserted "$name [lindex $now 0]"
    continue
  }
  set was [dict get $cells_before $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    lappend resized "$name [lindex $was 0] -> [lindex $now 0]"
  } elseif {$was ne $now} {
    lappend moved $name
  }
}
dict for {name was} $cells_before {
  if {![dict exists $cells_after $name]} { lappend removed "$name [lindex $was 0]" }
}

set report [open $build_dir/reports/4_eco_changes.rpt w]
puts $report "ECO of $design on 4_route, margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps"
puts $report ""
puts $report [format "%-8s %-6s %12s %12s %9s %12s %12s %9s" Corner Check "WNS before" "TNS before" "Failing" "WNS after" "TNS after" "Failing"]
foreach corner [dict keys $corners] {
  foreach delay {max min} check {setup hold} {
    lassign [dict get $figures_before $corner $delay] worst_before total_before failing_before
    lassign [dict get $figures_after  $corner $delay] worst_after  total_after  failing_after
    puts $report [format "%-8s %-6s %12.1f %12.1f %9d %12.1f %12.1f %9d" $corner $check \
      $worst_before $total_before $failing_before $worst_after $total_after $failing_after]
  }
}
puts $report ""
puts $report [format "%-30s %8s %8s" "Limit misses" before after]
foreach limit {slew capacitance fanout} before [dict get $figures_before limits] after [dict get $figures_after limits] {
  puts $report [format "%-30s %8d %8d" $limit $before $after]
}
puts $report ""

if {![dict size $changed] && ![llength $removed] && ![llength $rerouted]} {
  puts $report "no change: every check met its margin, and the routed design is saved as it was"
  puts "eco: no change"
} else {
  puts $report "Cells inserted: [llength $inserted]"
  foreach line $inserted { puts $report "  $line" }
  puts $report "Cells resized:  [llength $resized]"
  foreach line $resized { puts $report "  $line" }
  puts $report "Cells moved:    [llength $moved]"
  foreach line $moved { puts $report "  $line" }
  puts $report "Cells removed:  [llength $removed]"
  foreach line $removed { puts $report "  $line" }
  puts $report "Nets rerouted:  [llength $rerouted]"
  foreach name $rerouted { puts $report "  $name" }
  puts "eco: [llength $inserted] cells inserted, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, [llength $rerouted] nets rerouted"
}
close $report
