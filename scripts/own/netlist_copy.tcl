# ----------------------------------------------------------------------
# netlist_copy.tcl  Netlist copy without physical cells
# ----------------------------------------------------------------------

# tclsh scripts/own/netlist_copy.tcl ?-rvt? IN OUT ?OLD_MODULE NEW_MODULE?
#
# The copy drops fill, tap and decap instances, which have no pins. With
# -rvt it names every cell by its RVT twin, for simulation, because the
# kit ships Verilog models for RVT cells only and the flavours differ in
# timing alone. A module may be renamed on the way. The number of scan
# flops goes to OUT.flops. Spare flops (spare_*), whose inputs are tied
# low outside every chain, are counted apart.

set rvt [expr {[lindex $argv 0] eq "-rvt"}]
if {$rvt} {
  set argv [lrange $argv 1 end]
}
lassign $argv source target old_module new_module

if {[llength $argv] ni {2 4}} {
  puts "usage: netlist_copy.tcl ?-rvt? IN OUT ?OLD_MODULE NEW_MODULE?"
  puts FAIL
  exit 1
}
if {![file readable $source]} {
  puts "cannot read $source"
  puts FAIL
  exit 1
}

set input  [open $source r]
set output [open $target.tmp w]
set dropped 0
set renamed 0
set flops 0
set spares 0

while {[gets $input line] >= 0} {
  if {[regexp {^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\);\s*$} $line]} {
    incr dropped
    continue
  }
  if {$rvt && [regexp {^(\s*)(\w+_ASAP7_75t_)(SL|L)(\s.*)$} $line -> indent cell flavour rest]} {
    set line "$indent${cell}R$rest"
  }
  if {[regexp {^\s*SDF[HL]x\d+_ASAP7_75t_S?[RL]\s+spare_} $line]} {
    incr spares
  } elseif {[regexp {^\s*SDF[HL]x\d+_ASAP7_75t_S?[RL]\s} $line]} {
    incr flops
  }
  if {$old_module ne "" && [regexp "^module\\s+$old_module\\M(.*)\$" $line -> rest]} {
    set line "module $new_module$rest"
    incr renamed
  }
  puts $output $line
}
close $input
close $output

if {$old_module ne "" && $renamed != 1} {
  file delete $target.tmp
  puts "module $old_module found $renamed times in $source"
  puts FAIL
  exit 1
}

file rename -force $target.tmp $target
set count [open $target.flops w]
puts $count $flops
close $count
puts "$target: $dropped physical cells dropped, $flops scan flops, $spares spare flops"
