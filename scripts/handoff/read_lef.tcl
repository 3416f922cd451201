# ----------------------------------------------------------------------
# read_lef.tcl  Abstract of a level read back by the router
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
set lef      $::env(LEF)
set netlist  $::env(NETLIST)
set def_file $::env(DEF)
set layers   $::env(BLOCKED_LAYERS)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $lef $netlist $def_file] {
  if {![file readable $file]} { give_up "no file $file" }
}

# ----------------------------------------------------------------------
# What the abstract must hold
# ----------------------------------------------------------------------

# Ports of the netlist with supply pins, one name a bit
set ports {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*endmodule} $line]} break
  if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name
      continue
    }
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend ports "$name\[$index\]"
    }
  }
}
close $handle
if {![llength $ports]} { give_up "no ports in $netlist" }

# Outline from the head of the final DEF
set die {}
set handle [open $def_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    break
  }
}
close $handle
if {![llength $die]} { give_up "no DIEAREA in $def_file" }

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef} message]} { fail "cannot read $lef: $message" }

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $level]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "$lef has no macro $level" }

set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
puts [format "FIGURE lef_size_um %.3f %.3f" $width $height]
if {[$master getType] ne "BLOCK"} { fail "$level is of class [$master getType], not BLOCK" }
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
  fail "size differs from the layout's outline [lindex $die 0] x [lindex $die 1]"
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each pin's edge and layer, from the shape that touches the outline
set names {}
set sides [dict create]
set supplies [dict create]
set buses [dict create]
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  lappend names $name
  set shapes 0
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($units)}]
      set y0 [expr {[$box yMin] / double($units)}]
      set x1 [expr {[$box xMax] / double($units)}]
      set y1 [expr {[$box yMax] / double($units)}]
      if {[$terminal getSigType] in {POWER GROUND}} {
        dict incr supplies "$name $layer"
        continue
      }
      if {$y1 >= $height - 0.001} {
        set side north
        set centre [expr {($x0 + $x1) / 2.0}]
      } elseif {$y0 <= 0.001} {
        set side south
        set centre [expr {($x0 + $x1) / 2.0}]
      } elseif {$x0 <= 0.001} {
        set side west
        set centre [expr {($y0 + $y1) / 2.0}]
      } elseif {$x1 >= $width - 0.001} {
        set side east
        set centre [expr {($y0 + $y1) / 2.0}]
      } else {
        fail "pin $name lies inside the outline"
      }
      dict lappend sides $side/$layer $centre
      dict set buses $side [regsub {\[\d+\]$} $name {}] 1
    }
  }
  if {$shapes == 0} { fail "pin $name has no shape" }
}

set missing {}
foreach port $ports {
  if {$port ni $names} { lappend missing $port }
}
set extra {}
foreach name $names {
  if {$name ni $ports} { lappend extra $name }
}
puts "FIGURE lef_pins [llength $names]"
if {[llength $missing]} { fail "[llength $missing] ports have no pin, first [lindex $missing 0]" }
if {[llength $extra]} { fail "[llength $extra] pins are not ports, first [lindex $extra 0]" }

# Count, span, closest and most common spacing on each edge and layer
dict for {side centres} $sides {
  set centres [lsort -real $centres]
  set steps [dict create]
  for {set index 1} {$index < [llength $centres]} {incr index} {
    dict incr steps [format %.3f [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
  }
  set label [string map {/ _} $side]
  puts "FIGURE lef_pins_$label [llength $centres]"
  puts [format "FIGURE lef_span_%s_um %.3f %.3f" $label [lindex $centres 0] [lindex $centres end]]
  if {[dict size $steps]} {
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    puts "FIGURE lef_pitch_min_${label}_um [lindex [lsort -real [dict keys $steps]] 0]"
    puts "FIGURE lef_pitch_common_${label}_um $common"
  }
}

dict for {side bus_names} $buses {
  puts "FIGURE lef_ports_$side [lsort [dict keys $bus_names]]"
}

dict for {supply shapes} $supplies {
  puts "FIGURE lef_supply_[join $supply _]_shapes $shapes"
}

# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

set blocked [dict create]
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
puts "FIGURE lef_obstruction_layers [lsort [dict keys $blocked]]"
if {![dict size $blocked]} { fail "$level has no obstruction" }
foreach layer $layers {
  if {![dict exists $blocked $layer]} { fail "$layer is not blocked" }
}
puts PASS
