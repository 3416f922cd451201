# ----------------------------------------------------------------------
# sim_verdict.tcl  Figures and verdict of one bench run
# ----------------------------------------------------------------------

# tclsh scripts/own/sim_verdict.tcl LOG STATUS
#
# Prints the run's FIGURE and ERROR lines, then PASS only if the
# simulator exited with STATUS 0 and the bench's last verdict line is
# SIM PASS.

lassign $argv log status

if {[llength $argv] != 2 || ![file readable $log]} {
  puts "cannot run: no log [lindex $argv 0]"
  puts FAIL
  exit 1
}

set input [open $log r]
set verdict ""
set errors 0
while {[gets $input line] >= 0} {
  if {[string match "FIGURE *" $line]} {
    puts $line
  } elseif {[string match "ERROR *" $line]} {
    if {[incr errors] <= 5} { puts $line }
  } elseif {[regexp {^SIM (PASS|FAIL)} $line]} {
    set verdict $line
  }
}
close $input

if {$status != 0} {
  puts "the simulator stopped with status $status, see $log"
  puts FAIL
  exit 1
}
if {$verdict eq ""} {
  puts "the bench gave no verdict, see $log"
  puts FAIL
  exit 1
}
if {$verdict ne "SIM PASS"} {
  puts $verdict
  puts FAIL
  exit 1
}
puts PASS
