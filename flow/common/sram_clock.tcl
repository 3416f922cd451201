# ----------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins taken off and back onto the tree
# ----------------------------------------------------------------------

# The tree builder puts SRAMs on a tree of their own, balanced apart from
# the registers, which clocks them far early. Their clock pins are taken
# off before the tree is built, and each is then driven by a buffer of
# its own from the register tree, at the level of the leaf buffers. The
# buffer stands beside the nearest leaf and drives the wire to the SRAM.

proc detach_sram_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} { error "sram clock: [$inst getName]/$pin_name is not connected" }
    $pin disconnect
    lappend detached [list $inst $net]
  }
  puts "sram clock: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tree buffers below a net, down to those that drive register clock pins
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      set drives_registers 0
      foreach load [$out getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
          set drives_registers 1
          break
        }
      }
      if {$drives_registers} { lappend leaves $inst } else { lappend nets $out }
    }
  }
  return $leaves
}

# With no buffer master the pin joins the tree itself, as a clock gate in
# front of an SRAM does, sram_clock_levels_up levels above the nearest
# leaf buffer's input.
proc attach_sram_clocks {detached pin_name buffer_master} {
  set block  [ord::get_db_block]
  set index 0
  foreach entry $detached {
    lassign $entry inst root
    set pin [$inst findITerm $pin_name]
    lassign [pin_centre $pin] x y

    set nearest ""
    set best 0
    foreach leaf [leaf_buffers $root] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} { error "sram clock: no register tree below [$root getName]" }

    if {$buffer_master eq ""} {
      set net [[$nearest findITerm A] getNet]
      for {set level 0} {$level < $::sram_clock_levels_up} {incr level} {
        set driver [[[$net getFirstOutput] getInst] findITerm A]
        set net [$driver getNet]
      }
      $pin connect $net
      puts "sram clock: [$inst getName] on [$net getName], $::sram_clock_levels_up levels above [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
      continue
    }

    set master [[ord::get_db] findMaster $buffer_master]
    while {[$block findInst sram_clock_buffer_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "sram clock: [$inst getName] beside [$nearest getName], [format %.1f [expr {$best / 1000.0}]] um away"
    incr index
  }
}
