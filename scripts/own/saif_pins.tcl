# ----------------------------------------------------------------------
# saif_pins.tcl  Net activity moved onto cell pins
# ----------------------------------------------------------------------

# tclsh scripts/own/saif_pins.tcl IN.saif SCOPE TOP_NETLIST BANK_NETLIST OUT.saif
#
# The simulator records the nets of each module but no ports of the kit's
# cells, and the timer reads activity by pin. Each pin of a standard cell
# therefore gets the activity of the net on it, in the top (SCOPE) and in
# every bank instance (SCOPE/u_bankK). Macro pins are left to the timer.

lassign $argv source scope top_netlist bank_netlist target

proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

if {[llength $argv] != 5} {
  give_up "usage: saif_pins.tcl IN.saif SCOPE TOP_NETLIST BANK_NETLIST OUT.saif"
}
foreach file [list $source $top_netlist $bank_netlist] {
  if {![file readable $file]} { give_up "no file $file" }
}

# Names lose their escapes, so that netlist and SAIF spellings meet
proc plain {name} {
  string trim [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------
# SAIF nets by scope
# ----------------------------------------------------------------------

set input [open $source r]
set header {}
set path {}
set nets [dict create]
while {[gets $input line] >= 0} {
  if {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DIVIDER|TIMESCALE|DURATION)\M} $line]} {
    lappend header $line
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [plain $name]
    continue
  }
  if {[regexp {^\((\S+)\s+(\(T0 .*\))\)\s*$} $line -> name states]} {
    dict set nets [join $path /] [plain $name] $states
    continue
  }
  # A scope closes on a lone parenthesis after its NET list
  if {$line eq ")" && [llength $path]} {
    if {[info exists in_list] && $in_list} {
      set in_list 0
    } else {
      set path [lrange $path 0 end-1]
    }
    continue
  }
  if {$line eq "(NET"} {
    set in_list 1
  }
}
close $input

if {![dict exists $nets $scope]} {
  give_up "$source has no nets under $scope"
}

# ----------------------------------------------------------------------
# Cell pins of a netlist module
# ----------------------------------------------------------------------

# {instance {pin net ...} ...} of the standard cells of the module
proc cell_pins {netlist module} {
  set input [open $netlist r]
  set inside 0
  set statement ""
  set cells {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
      set inside [expr {$name eq $module}]
      continue
    }
    if {!$inside} continue
    if {$statement eq ""} {
      if {![regexp {^\s*\w+_ASAP7_75t_\w+\s} $line]} continue
    }
    append statement " " $line
    if {![string match "*;*" $line]} continue

    if {[regexp {^\s*\w+\s+(\\\S+|\w+)\s*\((.*)\);} $statement -> instance connections]} {
      set pins {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){},]*?)\s*\)} $connections] {
        if {$net ne ""} { lappend pins $pin [plain $net] }
      }
      lappend cells [plain $instance] $pins
    }
    set statement ""
  }
  close $input
  return $cells
}

set top_cells  [cell_pins $top_netlist iapetus_sf]
set bank_cells [cell_pins $bank_netlist sf_bank]
if {![llength $top_cells] || ![llength $bank_cells]} {
  give_up "no standard cells read from the netlists"
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set output [open $target.tmp w]
set written 0
set missing 0

proc write_scope {output scope cells} {
  global nets written missing
  set scope_nets [dict get $nets $scope]
  puts $output "(NET"
  dict for {name states} $scope_nets {
    puts $output "($name $states)"
  }
  puts $output ")"
  foreach {instance pins} $cells {
    set lines {}
    foreach {pin net} $pins {
      if {[dict exists $scope_nets $net]} {
        lappend lines "($pin [dict get $scope_nets $net])"
        incr written
      } elseif {![string match {1'b*} $net]} {
        incr missing
      }
    }
    if {[llength $lines]} {
      puts $output "(INSTANCE $instance"
      puts $output "(NET"
      puts $output [join $lines \n]
      puts $output ")"
      puts $output ")"
    }
  }
}

puts $output "(SAIFILE"
puts $output [join $header \n]
foreach level [split $scope /] {
  puts $output "(INSTANCE $level"
}
write_scope $output $scope $top_cells
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  if {![dict exists $nets $scope/$bank]} { give_up "$source has no scope $scope/$bank" }
  puts $output "(INSTANCE $bank"
  write_scope $output $scope/$bank $bank_cells
  puts $output ")"
}
foreach level [split $scope /] {
  puts $output ")"
}
puts $output ")"
close $output
file rename -force $target.tmp $target

puts "$target: $written cell pins given activity, $missing pins on nets the run did not record"
if {$written == 0 || $missing > $written / 20} {
  puts FAIL
  exit 1
}
