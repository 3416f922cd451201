# ----------------------------------------------------------------------
# vt_recovery.tcl  Cells back to RVT where setup slack allows
# ----------------------------------------------------------------------

# Sourced by the ECO stage on the routed, extracted layout. The three
# flavours of a cell share one footprint, so a swap needs no new wires.
# Cells go back one at a time, those with the most slack first, and each
# stays where its own paths keep the margin. Swaps on paths that end
# under either margin are then taken back until both are met.

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set recovery_start [clock seconds]
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour]} continue
  if {[string match ICG* $master] || [$inst isDoNotTouch]} continue
  set output [output_pin $inst]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
  set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
  lappend candidates [list [get_property $pin slack_max] [$inst getName] $master ${base}_ASAP7_75t_R $pin]
}

set swapped {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack name master rvt pin
  if {$slack < $threshold_recovery_margin} break
  set inst [sta::find_instance $name]
  replace_cell $inst $rvt
  if {[get_property $pin slack_max] < $threshold_recovery_margin} {
    replace_cell $inst $master
  } else {
    dict set swapped $name $master
  }
}
set kept [dict size $swapped]

# A swap also changes the load on the nets that drive the cell
proc take_back_on_worst {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  set taken 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[dict exists $::swapped $name]} {
      replace_cell [sta::find_instance $name] [dict get $::swapped $name]
      dict unset ::swapped $name
      incr taken
    }
  }
  return $taken
}

foreach delay {max min} margin [list $threshold_recovery_margin $eco_hold_margin] {
  while {[worst_slack -$delay] < $margin} {
    if {![take_back_on_worst $delay]} {
      error "vt recovery: [worst_slack -$delay] ps of $delay slack, under $margin ps, with no swap on the worst path"
    }
  }
}

puts [format "vt recovery: %d of %d LVT and SLVT cells back to RVT (%d taken back), %d s" \
        [dict size $swapped] [llength $candidates] [expr {$kept - [dict size $swapped]}] \
        [expr {[clock seconds] - $recovery_start}]]
