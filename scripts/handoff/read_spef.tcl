# ----------------------------------------------------------------------
# read_spef.tcl  Final netlist and parasitics read back by the timer
# ----------------------------------------------------------------------

proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

proc fail {text} {
  puts "FAIL $text"
  puts FAIL
  exit 1
}

set level      $::env(LEVEL)
set corner     $::env(CORNER)
set netlist    $::env(NETLIST)
set spef       $::env(SPEF)
set sdc        $::env(SDC)
set groups     $::env(PORT_GROUPS)
set macros     $::env(MACROS)
set block_libs $::env(BLOCK_LIBS)

set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} { give_up "unknown corner $corner" }
set process [dict get $processes $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [concat [list $netlist $spef $sdc] $block_libs] {
  if {![file readable $file]} { give_up "no file $file" }
}

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------

# The macros have a typical view only, which every corner reads.
foreach flavour {R L SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}
foreach lib $block_libs {
  if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}

# ----------------------------------------------------------------------
# Netlist, constraints and parasitics
# ----------------------------------------------------------------------

if {[catch {read_verilog $netlist; link_design $level} message]} { fail "cannot link $netlist: $message" }

# Fill and tap cells have no timing view and become black boxes. Any
# other black box would leave its paths untimed.
set boxes {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![regexp {^(FILLER|TAPCELL|DECAP)} [get_property $cell ref_name]]} {
    lappend boxes [get_full_name $cell]
  }
}
puts "FIGURE black_boxes [llength $boxes]"
if {[llength $boxes]} { fail "no timing view for [lindex $boxes 0]" }

if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }

# An output that is open or drives nothing (the carry of a full adder
# whose sum alone is used) has no wire and needs no parasitics.
proc count {objects} {
  expr {$objects in {"" NULL} ? 0 : [llength $objects]}
}

proc drives_nothing {pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net in {"" NULL}} { return 1 }
  expr {[count [get_pins -quiet -of_objects $net -filter "direction == input"]] + [count [get_ports -quiet -of_objects $net]] == 0}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "no annotation report"
}
set open_outputs 0
set unannotated {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n] {
  set pin [string trim $line]
  if {$pin eq ""} continue
  if {[drives_nothing $pin]} {
    incr open_outputs
  } else {
    lappend unannotated $pin
  }
}
puts "FIGURE open_outputs $open_outputs"
puts "FIGURE unannotated_drivers [llength $unannotated]"
puts "FIGURE partially_unannotated_drivers $partial"
if {[llength $unannotated] + $partial > 0} { fail "drivers without parasitics, first [lindex $unannotated 0]" }

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

# The worst path over every path group
foreach {delay name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack]
  if {![llength $paths]} { fail "no $delay path" }
  puts [format "FIGURE %s_slack_%s_ps %.1f" $name $corner [get_property [lindex $paths 0] slack]]
  report_checks -path_delay $delay -digits 1
}

# ----------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------

# A register's arrival is the mean of its early and late arrival, with
# the derates of the SDC. Insertion is given from the earliest early to
# the latest late arrival, and skew between the means.
proc register_clock {pin} {
  set cell [get_cells -of_objects $pin]
  get_pins -quiet -of_objects $cell -filter "is_clock==1"
}

foreach group $groups {
  lassign $group name patterns
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]

  set registers [dict create]
  set paths {}
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path endpoint] [get_property $path endpoint_clock]
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [get_property $path startpoint] [get_property $path startpoint_clock]
    }
  }
  foreach {pin clock} $paths {
    set clock_pin [register_clock $pin]
    if {$clock_pin eq "" || $clock eq "NULL"} continue
    dict lappend registers [get_name $clock] [get_full_name $clock_pin]
  }
  if {![dict size $registers]} { fail "no registers behind the $name ports" }

  dict for {clock pins} $registers {
    set pins [lsort -unique $pins]
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
      set low  [get_property [get_pins $pin] arrival_min_rise]
      set high [get_property [get_pins $pin] arrival_max_rise]
      lappend early $low
      lappend late $high
      lappend middle [expr {($low + $high) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    puts "FIGURE ${name}_${clock}_registers [llength $pins]"
    puts [format "FIGURE %s_%s_insertion_min_%s_ps %.1f" $name $clock $corner [tcl::mathfunc::min {*}$early]]
    puts [format "FIGURE %s_%s_insertion_mean_%s_ps %.1f" $name $clock $corner $mean]
    puts [format "FIGURE %s_%s_insertion_max_%s_ps %.1f" $name $clock $corner [tcl::mathfunc::max {*}$late]]
    puts [format "FIGURE %s_%s_skew_%s_ps %.1f" $name $clock $corner $skew]
  }
}
puts PASS
