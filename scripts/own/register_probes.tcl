# ----------------------------------------------------------------------
# register_probes.tcl  Probe module on every flop of a netlist
# ----------------------------------------------------------------------

# tclsh scripts/own/register_probes.tcl NETLIST MODULE SCOPE OUT
#
# Writes module own_registers, whose output "bits" holds the stored value
# of every flip-flop and latch of module MODULE in NETLIST, read through
# hierarchical names under SCOPE (the instance of MODULE in the bench).

lassign $argv netlist module scope target

if {[llength $argv] != 4 || ![file readable $netlist]} {
  puts "usage: register_probes.tcl NETLIST MODULE SCOPE OUT (NETLIST readable)"
  puts FAIL
  exit 1
}

# Output pin of each storage cell family of the kit
set storage {
  {^DFF[HL]QNx}  QN
  {^DFF[HL]Qx}   Q
  {^SDF[HL]x}    QN
  {^D[HL]Lx}     Q
}

set input [open $netlist r]
set inside 0
set names {}
set pins {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
    set inside [expr {$name eq $module}]
    continue
  }
  if {!$inside} continue
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell instance]} continue
  foreach {pattern pin} $storage {
    if {[regexp $pattern $cell]} {
      lappend names $instance
      lappend pins $pin
      break
    }
  }
}
close $input

set count [llength $names]
if {$count == 0} {
  puts "no flops of module $module in $netlist"
  puts FAIL
  exit 1
}

set output [open $target w]
puts $output "// Written by scripts/own/register_probes.tcl from $netlist"
puts $output "module own_registers (output wire \[[expr {$count - 1}]:0\] bits);"
puts $output ""
set index 0
foreach name $names pin $pins {
  # An escaped name ends at white space
  set reference [expr {[string index $name 0] eq "\\" ? "$scope.$name .$pin" : "$scope.$name.$pin"}]
  puts $output "  assign bits\[$index\] = $reference;"
  incr index
}
puts $output ""
puts $output "  function automatic string name(int index);"
puts $output "    case (index)"
set index 0
foreach name $names {
  set text [string map {\\ \\\\ \" \\\"} [string trimleft $name \\]]
  puts $output "      $index: return \"$text\";"
  incr index
}
puts $output "      default: return \"?\";"
puts $output "    endcase"
puts $output "  endfunction"
puts $output ""
puts $output "endmodule"
close $output
puts "$target: $count registers of $module"
