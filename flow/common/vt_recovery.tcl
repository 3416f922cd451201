# ----------------------------------------------------------------------
# vt_recovery.tcl  Cells back to RVT where setup slack allows
# ----------------------------------------------------------------------

# Sourced by the ECO stage on the routed, extracted layout. The three
# flavours of a cell share one footprint, so a swap needs no new wires.
# Cells go back one at a time, those with the most slack first, and each
# stays where its own paths keep the margin and no slew or load limit is
# newly missed. An SLVT cell that can't go to RVT tries LVT. Registers
# and clock gates keep their flavour, since their clock pins load the
# tree. The test inputs are freed meanwhile,
# so that their trees' slews count. Swaps on paths that end under either
# margin are then taken back until both are met.

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc limit_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

set recovery_start [clock seconds]
free_test_inputs
set misses_before [limit_misses]

# No path ends under a margin that it met before
set setup_floor [expr {min($threshold_recovery_margin, [worst_slack -max])}]
set hold_floor  [expr {min($eco_hold_margin, [worst_slack -min])}]

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[regexp {^(ICG|SDF|DFF|DHL|DLL)} $master] || [$inst isDoNotTouch]} continue
  set output [output_pin $inst]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  set choices [list ${base}_ASAP7_75t_R]
  if {$flavour eq "SL"} { lappend choices ${base}_ASAP7_75t_L }
  lappend candidates [list [get_property $pin slack_max] [$inst getName] $master $choices $pin]
}

set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name master choices pin
  if {$slack < $threshold_recovery_margin} break
  set inst [sta::find_instance $name]
  foreach choice $choices {
    replace_cell $inst $choice
    if {[get_property $pin slack_max] >= $threshold_recovery_margin && [limit_misses] <= $misses_before} {
      dict set swapped $name $master
      break
    }
    replace_cell $inst $master
  }
}
set kept [dict size $swapped]

# A swap also changes the load on the nets that drive the cell, so the
# swaps on the worst path and on the loads of its nets are taken back.
proc take_back_on_worst {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend names [get_full_name [get_cells -of_objects $pin]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend names [get_full_name [get_cells -of_objects $load]]
    }
  }
  set taken 0
  foreach name [lsort -unique $names] {
    if {[dict exists $::swapped $name]} {
      replace_cell [sta::find_instance $name] [dict get $::swapped $name]
      dict unset ::swapped $name
      incr taken
    }
  }
  return $taken
}

foreach delay {max min} margin [list $setup_floor $hold_floor] {
  while {[worst_slack -$delay] < $margin} {
    if {![take_back_on_worst $delay]} {
      error "vt recovery: [worst_slack -$delay] ps of $delay slack, under $margin ps, with no swap on the worst path"
    }
  }
}

# The test inputs are held again for the figures that follow
read_constraints
set_propagated_clock [all_clocks]

puts [format "vt recovery: %d of %d LVT and SLVT cells to a higher threshold (%d taken back), %d s" \
        [dict size $swapped] [llength $candidates] [expr {$kept - [dict size $swapped]}] \
        [expr {[clock seconds] - $recovery_start}]]
