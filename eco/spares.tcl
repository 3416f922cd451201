# ----------------------------------------------------------------------
# spares.tcl  Spare cell clusters over the top's rows
# ----------------------------------------------------------------------

# Sourced by functional.tcl with the patched database loaded.

# One cluster holds a cell of each kind. The kit has no multiplexer, so
# AO22 with an inverter of the cluster serves as one.
set spare_kinds {
  inv    INVx2_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  aoi21  AOI21x1_ASAP7_75t_R
  oai21  OAI21x1_ASAP7_75t_R
  aoi22  AOI22x1_ASAP7_75t_R
  oai22  OAI22x1_ASAP7_75t_R
  mux    AO22x1_ASAP7_75t_R
  flop   SDFHx1_ASAP7_75t_R
}
set spare_tie       TIELOx1_ASAP7_75t_R
set spare_share     0.01
set spare_clearance 4.0
set spare_step      4.0

# ----------------------------------------------------------------------
# Number of clusters
# ----------------------------------------------------------------------

set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic_cells
}
set spare_target   [expr {round($spare_share * $logic_cells)}]
set spare_clusters [expr {int(ceil($spare_target / double([dict size $spare_kinds])))}]

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

# Candidates lie on every fourth row, a few microns apart, clear of the
# partitions and macros. Clusters then take the candidate farthest from
# those already taken, which spreads them evenly over the strip and the
# channels.
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] / double($dbu) - $spare_clearance}] \
                          [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
                          [expr {[$box xMax] / double($dbu) + $spare_clearance}] \
                          [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
}

set candidates {}
set row_index 0
foreach row [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
  if {[incr row_index] % 4} continue
  set box [$row getBBox]
  set y  [expr {[$box yMin] / double($dbu)}]
  set x0 [expr {[$box xMin] / double($dbu) + $spare_clearance}]
  set x1 [expr {[$box xMax] / double($dbu) - $spare_clearance}]
  for {set x $x0} {$x <= $x1} {set x [expr {$x + $spare_step}]} {
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$x > $ox0 && $x < $ox1 && $y > $oy0 && $y < $oy1} { set clear 0; break }
    }
    if {$clear} { lappend candidates [list $x $y] }
  }
}
if {[llength $candidates] < $spare_clusters} {
  error "spares: [llength $candidates] places for $spare_clusters clusters"
}

set distance {}
foreach point $candidates { lappend distance 1e12 }
set spare_places {}
set chosen [lindex $candidates 0]
while {[llength $spare_places] < $spare_clusters} {
  lappend spare_places $chosen
  lassign $chosen cx cy
  set farthest -1
  set best 0
  set index 0
  set updated {}
  foreach point $candidates old $distance {
    lassign $point x y
    set gap [expr {min($old, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
    lappend updated $gap
    if {$gap > $farthest} { set farthest $gap; set best $index }
    incr index
  }
  set distance $updated
  set chosen [lindex $candidates $best]
}

# ----------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------

# Every input is tied low by one of two tie cells of the cluster, the
# flop's clock too, so that no spare joins a clock tree or a scan chain.
# Outputs stay open.
set spare_cells {}
set cluster 0
foreach place $spare_places {
  incr cluster
  lassign $place x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set prefix [format spare_%02d $cluster]

  set ties {}
  foreach side {0 1} {
    set tie [odb::dbInst_create $block [master_of $spare_tie] ${prefix}_tie$side]
    set net [odb::dbNet_create $block ${prefix}_low$side]
    [$tie findITerm L] connect $net
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend ties $net
    lappend spare_cells $tie
  }

  set pin_count 0
  dict for {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [master_of $master] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [lindex $ties [expr {[incr pin_count] % 2}]]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    lappend spare_cells $inst
  }
}
puts "spares: $spare_clusters clusters of [dict size $spare_kinds] cells and 2 ties for $logic_cells logic cells"

proc report_spares {file} {
  set report [open $file w]
  puts $report [format "%-20s %-24s %10s %10s" Instance Master "x (um)" "y (um)"]
  foreach inst $::spare_cells {
    lassign [$inst getLocation] x y
    puts $report [format "%-20s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  close $report
}
