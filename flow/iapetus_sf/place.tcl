# ----------------------------------------------------------------------
# place.tcl  Clamps at the partition pins, bank gates at the clock root
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The row under x whose bottom lies nearest to y
proc row_at {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "place: no row under x [expr {$x / double($::dbu)}] um" }
  return $best
}

proc put {inst x y} {
  set row [row_at $x $y]
  set x [expr {($x / $::site_w) * $::site_w}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------

# Each clamp goes into the channel straight above its partition output
# pin. Neighbouring clamps take turns over the first three rows, which
# leaves the legalizer little to move.
set clamps {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} continue
  set bank_top [[$bank getBBox] yMax]
  set targets {}
  foreach pin [$bank getITerms] {
    if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
    lassign [centre [$pin getBBox]] x y
    foreach load [[$pin getNet] getITerms] {
      set clamp [$load getInst]
      if {$clamp eq $bank} continue
      lappend targets [list $x $clamp]
    }
  }
  set index 0
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target x clamp
    set width [[$clamp getMaster] getWidth]
    put $clamp [expr {$x - $width / 2}] [expr {$bank_top + (1 + $index % 3) * $row_h}]
    lappend clamps $clamp
    incr index
  }
}
puts "place: [llength $clamps] clamps placed at their partition pins"

# ----------------------------------------------------------------------
# Bank root clock gates
# ----------------------------------------------------------------------

# The gate that drives a partition's clock pin stands under the clock
# port, in the top rows of the strip, so that a stopped bank leaves only
# the root segment running.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [centre [$clock_pin getBBox]] clock_x clock_y
set gates {}
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $bank_master} continue
  set net [[$bank findITerm clk] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
      lappend gates [$pin getInst]
    }
  }
}
if {[llength $gates] != 4} { error "place: found [llength $gates] bank root clock gates, expected 4" }

set gate_w [[[lindex $gates 0] getMaster] getWidth]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$clock_x + ($index % 2 ? 1 : -1) * ($gate_w + $site_w) - $gate_w / 2}]
  set y [expr {$clock_y - (2 + $index / 2) * $row_h}]
  put $gate $x $y
  incr index
}

# A faster grade may stand each gate two rows above its partition's clock
# pin instead. The gate's clock then comes late in the tree, which gives
# its enable that much more of the cycle, and the trunks to the banks
# keep running while the banks are stopped.
if {[info exists bank_gates_at_pins] && $bank_gates_at_pins} {
  foreach gate $gates {
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$pin getInst] getMaster] getName] ne $bank_master} continue
      lassign [centre [$pin getBBox]] pin_x pin_y
      put $gate [expr {$pin_x - $gate_w / 2}] [expr {$pin_y + 2 * $row_h}]
    }
  }
}

# ----------------------------------------------------------------------
# Legal places, then held
# ----------------------------------------------------------------------

detailed_placement
foreach inst [concat $clamps $gates] {
  $inst setPlacementStatus FIRM
}
