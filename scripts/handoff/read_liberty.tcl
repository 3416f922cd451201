# ----------------------------------------------------------------------
# read_liberty.tcl  Timing view read back by the timer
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

set level    $::env(LEVEL)
set liberty  $::env(LIBERTY)
set netlist  $::env(NETLIST)
set clocks   $::env(CLOCKS)
set work_dir $::env(WORK_DIR)

foreach file [list $liberty $netlist] {
  if {![file readable $file]} { give_up "no file $file" }
}

# ----------------------------------------------------------------------
# Ports of the final netlist
# ----------------------------------------------------------------------

set ports {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    lappend ports [list $direction $msb $lsb $name]
  }
}
close $handle
if {![llength $ports]} { give_up "no ports in $netlist" }

set bits {}
foreach port $ports {
  lassign $port direction msb lsb name
  if {$msb eq ""} {
    lappend bits $name
  } else {
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend bits "$name\[$index\]"
    }
  }
}

# ----------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------

set wrapper $work_dir/${level}_wrapper_[file rootname [file tail $liberty]].v
set handle [open $wrapper w]
puts $handle "module handoff_wrapper ([join [lmap port $ports { lindex $port 3 }] {, }]);"
foreach port $ports {
  lassign $port direction msb lsb name
  puts $handle [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $handle "  $level u_view ([join [lmap port $ports { set name [lindex $port 3]; string cat ".$name" "($name)" }] {, }]);"
puts $handle "endmodule"
close $handle

if {[catch {read_liberty $liberty} message]} { fail "cannot read $liberty: $message" }
if {[get_lib_cells -quiet */$level] eq ""} { fail "$liberty has no cell $level" }
if {[catch {read_verilog $wrapper; link_design handoff_wrapper} message]} { fail "cannot link $level: $message" }

# ----------------------------------------------------------------------
# Pins and arcs
# ----------------------------------------------------------------------

set missing {}
foreach bit $bits {
  if {[get_pins -quiet "u_view/$bit"] eq ""} { lappend missing $bit }
}
set view_pins [llength [get_pins u_view/*]]
puts "FIGURE liberty_ports $view_pins"
if {[llength $missing]} { fail "[llength $missing] ports of the netlist are not in the view, first [lindex $missing 0]" }
if {$view_pins != [llength $bits]} { fail "the view has $view_pins pins, the netlist [llength $bits] port bits" }

set arcs [llength [join [get_timing_edges -of_objects [get_cells u_view]]]]
puts "FIGURE liberty_timing_arcs $arcs"
if {$arcs == 0} { fail "the view has no timing arcs" }

# ----------------------------------------------------------------------
# A timed path each way
# ----------------------------------------------------------------------

# Every port is at zero delay against the first clock, so the slack
# printed below shows only that the arcs time. The view's own slack
# comes from its level's sign-off.
set clock_ports {}
set groups {}
foreach {name period} $clocks {
  create_clock -name $name -period $period [get_ports $name]
  lappend clock_ports $name
  lappend groups -group $name
}
if {[llength $clock_ports] > 1} {
  set_clock_groups -asynchronous {*}$groups
}

set reference [lindex $clocks 0]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set_input_delay 0 -clock $reference $data_inputs
set_output_delay 0 -clock $reference [all_outputs]

foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { fail "no $delay path through the view" }
  report_checks -path_delay $delay -digits 1
}
puts PASS
