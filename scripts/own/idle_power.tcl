# ----------------------------------------------------------------------
# idle_power.tcl  Standard-cell power at idle against full load
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with the variables of levels.tcl, and
# OWN_SDC (the top's functional SDC), OWN_LOAD_SAIF and OWN_LOAD_SCOPE
# (the workload's activity and the bench path of the design in it),
# OWN_IDLE_SAIF and OWN_IDLE_SCOPE (the idle run's) and OWN_LIMIT_PCT.
# Both levels are flat, at the typical corner, with their parasitics.
# Standard-cell power is the sequential, combinational and clock groups
# of the whole design, the top and its four partitions together.

source scripts/own/levels.tcl

set sdc   [need_file OWN_SDC]
set limit $::env(OWN_LIMIT_PCT)

# ----------------------------------------------------------------------
# Unknown values and clock period of each run
# ----------------------------------------------------------------------

# A four-state run counts no transition into, out of or during an unknown
# value, so a cell with a pin at X and a pin that switches may hide
# switching. At full load this can only lower the figure, and the share
# is then an upper bound. At idle it would lower the share, so the idle
# run must have no such cell. A scan flop's scan input at X counts only
# where its scan enable leaves 0, since the flop ignores it otherwise.
proc read_run {name saif scope} {
  set depth [llength [split $scope /]]
  set input [open $saif r]
  set stack {}
  set parents {}
  set in_list 0
  set unknown 0
  set switching 0
  set hiding [dict create top 0]
  set first ""
  set timescale ""
  set duration ""
  set clock_toggles ""
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $line -> number unit]} {
      set timescale [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
      continue
    }
    if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} continue
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
      if {[llength $parents]} { lset parents end 1 }
      lappend stack $instance
      lappend parents 0
      set unknown 0
      set switching 0
      set scan_unknown 0
      set scan_held 0
      continue
    }
    if {$line eq "(NET"} {
      set in_list 1
      continue
    }
    if {$line eq ")"} {
      if {$in_list} {
        set in_list 0
        continue
      }
      if {![llength $stack]} continue
      # A scan input at X is masked while the scan enable stays at 0
      if {$scan_unknown && !$scan_held} { set unknown 1 }
      if {![lindex $parents end] && $unknown && $switching} {
        set level [lindex $stack $depth]
        if {![regexp {^u_bank\d+$} $level]} { set level top }
        dict incr hiding $level
        if {$first eq ""} { set first [join [lrange $stack $depth end] /] }
      }
      set stack [lrange $stack 0 end-1]
      set parents [lrange $parents 0 end-1]
      continue
    }
    if {!$in_list} continue
    if {![regexp {^\((\S+)\s+\(T0 \d+\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)} $line -> net high x toggles]} {
      close $input
      give_up "$saif: unparsed line: $line"
    }
    if {$net eq "SE" && $high == 0 && $x == 0 && $toggles == 0} { set scan_held 1 }
    if {$net eq "SI"} {
      if {$x > 0} { set scan_unknown 1 }
    } elseif {$x > 0} {
      set unknown 1
    }
    if {$toggles > 0} { set switching 1 }
    if {$net eq "clk" && [join $stack /] eq $scope} { set clock_toggles $toggles }
  }
  close $input

  if {$timescale eq "" || $duration eq ""} { give_up "$saif has no timescale or duration" }
  set cells [tcl::mathop::+ {*}[dict values $hiding]]
  set levels [join [lmap {level count} $hiding {format "%s %d" $level $count}] ", "]
  puts [format "%s: %d cells with a pin at X beside a switching pin (%s)" $name $cells $levels]
  puts [format "FIGURE %s_unknown_cells %d" $name $cells]
  set period ""
  if {$clock_toggles ne "" && $clock_toggles > 0} {
    set period [expr {2.0 * $duration * $timescale / $clock_toggles}]
  }
  return [list $period $cells $first]
}

lassign [read_run load [need_file OWN_LOAD_SAIF] $::env(OWN_LOAD_SCOPE)] load_period load_hiding
lassign [read_run idle [need_file OWN_IDLE_SAIF] $::env(OWN_IDLE_SCOPE)] idle_period idle_hiding first
if {$idle_hiding > 0} {
  give_up "the idle run may hide switching: $idle_hiding cells have a pin at X beside a switching pin (first $first)"
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_libraries {typical TT}
link_levels
read_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { give_up "$sdc: $message" }

# Every cell pin gets activity from the run, so nearly all pins of the
# design must be annotated.
set pin_count [llength [get_pins -hierarchical * -filter "direction != internal"]]

# ----------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------

# Standard-cell power of the top and of each partition, in mW
proc level_power {} {
  set corner [sta::cmd_corner]
  set levels [dict create top 0.0]
  foreach bank $::banks { dict set levels $bank 0.0 }
  foreach instance [sta::network_leaf_instances] {
    if {[get_property $instance ref_name] in $::macros} continue
    set level [lindex [split [get_full_name $instance] /] 0]
    if {![dict exists $levels $level]} { set level top }
    set watts [lindex [sta::instance_power $instance $corner] 3]
    dict set levels $level [expr {[dict get $levels $level] + 1000.0 * $watts}]
  }
  return $levels
}

# {sequential combinational clock macro total} in mW, and the levels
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

  # The levels must add up to the groups, or a cell went uncounted.
  set levels [level_power]
  set cells [expr {[lindex $groups 0] + [lindex $groups 1] + [lindex $groups 2]}]
  set sum [tcl::mathop::+ {*}[dict values $levels]]
  if {abs($sum - $cells) > 0.005 * $cells} {
    give_up [format "%s: the levels add up to %.3f mW, the groups to %.3f mW" $name $sum $cells]
  }
  return [list $groups $levels]
}

# The idle activity goes second, and replaces the first on every pin.
set load [power_of load [need_file OWN_LOAD_SAIF] $::env(OWN_LOAD_SCOPE)]
set idle [power_of idle [need_file OWN_IDLE_SAIF] $::env(OWN_IDLE_SCOPE)]

# Both runs must clock clk at the SDC's period. The timer takes the
# activity of the clock network from the SDC's clock, not from the run, so
# a run at another period would mix two clock rates in one figure.
set period [expr {[get_property [get_clocks clk] period] * [sta::unit_scale time]}]
foreach {name run_period} [list load $load_period idle $idle_period] {
  if {$run_period eq ""} { give_up "the $name run has no running clk" }
  if {abs($run_period - $period) > 0.01 * $period} {
    give_up [format "the %s run clocks clk at %.3f ns, the SDC at %.3f ns" $name [expr {$run_period * 1e9}] [expr {$period * 1e9}]]
  }
}

proc cell_power {groups} {
  lassign $groups sequential combinational clock
  expr {$sequential + $combinational + $clock}
}

foreach {name run} [list load $load idle $idle] {
  lassign $run groups levels
  lassign $groups sequential combinational clock macro total
  puts [format "%-4s sequential %.3f, combinational %.3f, clock %.3f, macros %.3f, total %.3f mW" \
          $name $sequential $combinational $clock $macro $total]
  puts [format "%-4s levels %s mW" $name [join [lmap {level mw} $levels {format "%s %.3f" $level $mw}] ", "]]

  # The mean of the four partitions
  set partitions [lrange [dict values $levels] 1 end]
  puts [format "FIGURE %s_cell_power_mw %.3f" $name [cell_power $groups]]
  puts [format "FIGURE %s_top_cell_power_mw %.3f" $name [dict get $levels top]]
  puts [format "FIGURE %s_partition_cell_power_mw %.3f" $name [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]]
}

set load_cells [cell_power [lindex $load 0]]
if {$load_cells <= 0} { give_up "no standard-cell power at full load" }
if {$load_hiding > 0} {
  puts "full load is a lower bound, and the share an upper bound, for the $load_hiding cells above"
}
set share [expr {100.0 * [cell_power [lindex $idle 0]] / $load_cells}]
puts [format "FIGURE idle_power_pct %.1f" $share]
if {$share > $limit} {
  puts "idle standard-cell power above $limit% of full load"
  puts FAIL
  exit 1
}
puts PASS
