# ----------------------------------------------------------------------
# bumps.tcl  Supply bumps of the top as sign-off feed points
# ----------------------------------------------------------------------

# openroad -exit scripts/bumps.tcl, with DEF (a top DEF with its grid),
# BANK_LEF (the partition's abstract) and OUT (the TOML lines written)
# in the environment.

set def_file $::env(DEF)
set bank_lef $::env(BANK_LEF)
set out_file $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Bump plan
# ----------------------------------------------------------------------

# One 50 um array for all three nets. A site over the strip is VDD, a
# site over the partitions VDD_SF, and VSS takes every other site in a
# checkerboard, so that each supply site has VSS bumps beside it at one
# pitch. The checkerboard is phased to give the strip's middle site to
# VDD, over the tracker and the attribute macros. The row next to the
# strip is all VSS, because the strip's ground current joins the
# partitions' there. A bump feeds the M9 straps of its net under its
# pad, each at three points along the strap.
set pitch        50.0
set pad          16.0
set bank_master  sf_bank
set strip_supply VDD
set bank_supply  VDD_SF
set ground       VSS
set feed_layer   M9
set feed_offsets {-6.0 0.0 6.0}

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
read_lef $bank_lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_y1 [um [[$block getCoreArea] yMax]]

set banks_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set top [um [[$inst getBBox] yMax]]
  if {$banks_top eq "" || $top > $banks_top} { set banks_top $top }
}
if {$banks_top eq ""} { error "bumps: no $bank_master in $def_file" }

# ----------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------

# As many columns and rows as the die holds with whole pads, centred on
# the die. Columns and rows are numbered from the south-west site.
set half    [expr {$pad / 2}]
set columns [expr {int(floor(($die_x1 - $die_x0 - $pad) / $pitch)) + 1}]
set rows    [expr {int(floor(($die_y1 - $die_y0 - $pad) / $pitch)) + 1}]
set first_x [expr {($die_x0 + $die_x1 - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($die_y0 + $die_y1 - ($rows - 1) * $pitch) / 2}]

# The strip row is the one whose pads lie between the channel below the
# strip and the top of the core.
set strip_row ""
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_y + $row * $pitch}]
  if {$y - $half >= $banks_top && $y + $half <= $core_y1} { set strip_row $row }
}
if {$strip_row eq ""} { error "bumps: no row of the array has its pads inside the strip" }
set middle_column [expr {$columns / 2}]

# ----------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------

set bumps {}
set net_at {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    if {($column - $middle_column + $row - $strip_row) % 2 || $row == $strip_row - 1} {
      set net $ground
    } elseif {$y > $banks_top} {
      set net $strip_supply
    } else {
      set net $bank_supply
    }
    dict lappend bumps $net [list $x $y]
    dict set net_at $column,$row $net
  }
}

dict for {site net} $net_at {
  if {$net eq $ground} continue
  lassign [split $site ,] column row
  set beside {}
  foreach {step_x step_y} {1 0 -1 0 0 1 0 -1} {
    set other [expr {$column + $step_x}],[expr {$row + $step_y}]
    if {[dict exists $net_at $other]} { lappend beside [dict get $net_at $other] }
  }
  if {$ground ni $beside} { error "bumps: the $net site in column $column, row $row has no $ground site beside it" }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

proc straps_of {net_name layer_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "bumps: no net $net_name" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $straps
}

set lines {}
set summary {}
foreach net [list $bank_supply $strip_supply $ground] {
  set sites [dict get $bumps $net]
  set straps [straps_of $net $feed_layer]
  set points {}
  foreach site $sites {
    lassign $site bump_x bump_y
    set fed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 < $bump_x - $half || $x0 > $bump_x + $half} continue
      foreach offset $feed_offsets {
        set y [expr {$bump_y + $offset}]
        if {$y < $y0 || $y > $y1} continue
        lappend points [format {["%s", %.3f, %.3f]} $feed_layer [expr {($x0 + $x1) / 2}] $y]
        incr fed
      }
    }
    if {!$fed} { error "bumps: the $net bump at ($bump_x, $bump_y) has no $feed_layer strap of its net under it" }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  lappend summary "$net [llength $sites] bumps, [llength $points] points"
}

set handle [open $out_file w]
puts $handle "# ----------------------------------------------------------------------"
puts $handle "# [file tail $out_file]  Supply bump feed points of the top"
puts $handle "# ----------------------------------------------------------------------"
puts $handle ""
puts $handle "# Generated by scripts/bumps.tcl (make bumps-top) from the floorplan."
puts $handle [format "# One %g um array of %d x %d sites from (%.3f, %.3f): VDD over the strip," $pitch $columns $rows $first_x $first_y]
puts $handle "# VDD_SF over the partitions, VSS on every other site and on the row"
puts $handle [format "# next to the strip. Each bump feeds the %s straps of its net under" $feed_layer]
puts $handle [format "# its %g um pad." $pad]
puts $handle "# [join $summary {; }]"
puts $handle ""
puts $handle "\[power\]"
puts $handle [join $lines \n]
close $handle
puts "bumps: [format {%d x %d sites from (%.3f, %.3f)} $columns $rows $first_x $first_y]; [join $summary {; }], written to $out_file"
