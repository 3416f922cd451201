# ----------------------------------------------------------------------
# functional.tcl  Functional ECO and spare cells on the routed top
# ----------------------------------------------------------------------

source flow/common/setup.tcl
set ::clock_tree_built 1
file mkdir $build_dir/reports

read_db $::env(START_DB)
read_constraints
set_estimates
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Snapshots and figures
# ----------------------------------------------------------------------

proc load_parasitics {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

proc filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[filler $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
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

proc timing_figures {} {
  set figures {}
  foreach corner [dict keys $::corners] {
    foreach delay {max min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      set failing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                     -group_path_count 1000000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
      dict set figures $corner $delay [list $worst $total [llength $failing]]
    }
  }
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                             [sta::max_fanout_violation_count]]
  return $figures
}

# Worst setup and hold slack through the new cells, at both corners
proc patch_slack {names} {
  set pins {}
  foreach name $names {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      if {[get_property $pin direction] eq "output"} { lappend pins $pin }
    }
  }
  set figures {}
  foreach corner [dict keys $::corners] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack] 0]
      dict set figures $corner $delay [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
  }
  return $figures
}

load_parasitics 5_final
set cells_before   [cell_snapshot]
set nets_before    [net_snapshot]
set figures_before [timing_figures]

# ----------------------------------------------------------------------
# Patch of the changed cones
# ----------------------------------------------------------------------

# The patch names nets by the cells that drive them: a new gate's output,
# one of several old drivers that the synthesized netlists have in
# common (the first that the database still holds), or a port.
source $::env(PATCH_TCL)

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc resolve {reference} {
  switch -- [lindex $reference 0] {
    new {
      lassign $reference kind name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "eco: new gate $name is used before it is made" }
      return [output_net $inst $pin]
    }
    any {
      foreach choice [lindex $reference 1] {
        lassign $choice kind name pin
        if {$kind eq "port"} {
          set bterm [$::block findBTerm $name]
          if {$bterm ne "NULL"} { return [$bterm getNet] }
          continue
        }
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
      }
      error "eco: the database holds none of [lindex $reference 1]"
    }
  }
  error "eco: unknown reference $reference"
}

set new_gates {}
foreach gate $eco_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [master_of $master] $name]
  foreach connection $pins {
    set pin [lindex $connection 0]
    [$inst findITerm $pin] connect [resolve [lrange $connection 1 end]]
  }
  lappend new_gates $inst
}

# Each changed endpoint leaves its old net for the new cone. The old
# drivers are where the sweep starts.
set sweep {}
foreach rewire $eco_rewires {
  lassign $rewire name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: the database has no endpoint $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [resolve $reference]
  $iterm disconnect
  $iterm connect $new
  if {$old ne "NULL"} { lappend sweep [$old getName] }
}

# ----------------------------------------------------------------------
# Sweep of dead gates
# ----------------------------------------------------------------------

# A combinational cell whose outputs reach nothing is removed, and its
# input nets are looked at again. Registers, clock gates, macros and
# partitions stay whatever they drive.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|TIE)} [$master getName]]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
  }
  return 1
}

set removed_gates {}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![sweepable $inst]} continue
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$pin isInputSignal]} { lappend sweep [$pin_net getName] }
      if {[$pin isOutputSignal]} {
        $pin disconnect
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
          odb::dbNet_destroy $pin_net
        }
      }
    }
    lappend removed_gates "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    break
  }
}
puts "eco: [llength $new_gates] gates added, [llength $removed_gates] swept"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

source eco/spares.tcl

# ----------------------------------------------------------------------
# Legalization of new cells
# ----------------------------------------------------------------------

# A new gate starts at the centre of the cells that it connects to, and
# only new cells move: every other cell is locked meanwhile.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      if {[[$neighbour getMaster] isBlock]} continue
      lappend xs [lindex [$neighbour getLocation] 0]
      lappend ys [lindex [$neighbour getLocation] 1]
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Chains of new gates take their places in the order of the patch, so
# that each sees the ones before it placed.
foreach inst $new_gates {
  set centre [connected_centre $inst]
  if {![llength $centre]} { error "eco: [$inst getName] connects to no placed cell" }
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $::cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

# ----------------------------------------------------------------------
# Setup repair of the patch
# ----------------------------------------------------------------------

# Synthesis timed the new cones with ideal wires, and the 1.0 cells
# around them were sized by the flow. Repair may size, swap and buffer
# the new gates alone: every cell of 1.0 is held meanwhile, the clock
# tree with it.
estimate_parasitics -placement
set patch_names [lmap inst $new_gates { $inst getName }]
set patch_placed [patch_slack $patch_names]

set held {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}
set patch_setup_margin 20
repair_timing -setup -skip_last_gasp -setup_margin $patch_setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
legalize_new_cells

# The patch is now its gates and the buffers that repair gave them
set patch_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] || [string match spare_* $name]} continue
  lappend patch_names $name
}
set patch_repaired [patch_slack $patch_names]

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

# Every net whose pins changed, and every net of a new cell, loses its
# wires and is routed again. The others keep theirs.
set cells_after [cell_snapshot]
set nets_after  [net_snapshot]

set rerouted {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set rerouted $name 1
  }
}
set rerouted [lsort [dict keys $rerouted]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

estimate_parasitics -global_routing
set patch_estimate [patch_slack $patch_names]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/6_eco_drc.rpt
if {![file exists $build_dir/reports/6_eco_drc.rpt]} {
  error "eco: no routing violation report"
}
set report [open $build_dir/reports/6_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} {
  error "eco: $violations routing violations after rerouting (reports/6_eco_drc.rpt)"
}

# ----------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

load_parasitics 6_eco
set figures_after [timing_figures]
set patch_routed  [patch_slack $patch_names]

save_stage 6_eco
write_verilog $build_dir/6_eco.v
report_stage 6_eco

# Places of the spares, and their power, which is leakage alone
report_spares $build_dir/reports/6_eco_spares.rpt
set spare_names [lmap inst $spare_cells { $inst getName }]
set power_report $build_dir/reports/6_eco_spare_power.rpt
close [open $power_report w]
foreach corner [dict keys $corners] {
  tee -file $power_report -append [list report_power -corner $corner -instances [get_cells $spare_names] -digits 6]
  tee -file $power_report -append [list report_power -corner $corner -digits 6]
}

# ----------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
set removed {}
dict for {name now} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $now 0]"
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

set report [open $build_dir/reports/6_eco_changes.rpt w]
puts $report "Functional ECO of $design on [file tail $::env(START_DB)], patch [file tail $::env(PATCH_TCL)]"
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
puts $report "Worst slack through the patch's gates (ps)"
puts $report [format "  %-8s %-6s %12s %12s %12s %12s" Corner Check Placed Repaired "Global route" Routed]
foreach corner [dict keys $corners] {
  foreach delay {max min} check {setup hold} {
    puts $report [format "  %-8s %-6s %12s %12s %12s %12s" $corner $check \
      [dict get $patch_placed $corner $delay] [dict get $patch_repaired $corner $delay] \
      [dict get $patch_estimate $corner $delay] [dict get $patch_routed $corner $delay]]
  }
}
puts $report ""
puts $report "Patch gates added: [llength $new_gates]"
puts $report "Gates swept:       [llength $removed_gates]"
foreach line $removed_gates { puts $report "  $line" }
puts $report "Spare cells added: [llength $spare_cells]"
puts $report ""
puts $report "Cells added:    [llength $added]"
foreach line $added { puts $report "  $line" }
puts $report "Cells resized:  [llength $resized]"
foreach line $resized { puts $report "  $line" }
puts $report "Cells moved:    [llength $moved]"
foreach line $moved { puts $report "  $line" }
puts $report "Cells removed:  [llength $removed]"
foreach line $removed { puts $report "  $line" }
puts $report "Nets rerouted:  [llength $rerouted]"
foreach name $rerouted { puts $report "  $name" }
close $report
puts "eco: [llength $added] cells added ([llength $spare_cells] spare), [llength $removed] removed,\
  [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets rerouted"
