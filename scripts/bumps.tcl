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

# One 50 um lattice a rail. The power lattice is centred on the die and
# has a row through the middle of the strip: bumps above the partitions
# are VDD_SF, those above them VDD. The VSS lattice is offset by half a
# pitch both ways over the partitions. The strip's 36 um holds a single
# row, so its VSS bumps sit in that row, half a pitch along from VDD. A bump feeds the M9 straps of its net under its pad,
# each at three points along the strap.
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

set banks_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set top [um [[$inst getBBox] yMax]]
  if {$banks_top eq "" || $top > $banks_top} { set banks_top $top }
}
if {$banks_top eq ""} { error "bumps: no $bank_master in $def_file" }

# ----------------------------------------------------------------------
# Lattices
# ----------------------------------------------------------------------

# Sites of a lattice through (x0, y0) whose pads lie inside the die
proc lattice {x0 y0} {
  set half [expr {$::pad / 2}]
  set sites {}
  set first_x [expr {$x0 - floor(($x0 - $::die_x0 - $half) / $::pitch) * $::pitch}]
  set first_y [expr {$y0 - floor(($y0 - $::die_y0 - $half) / $::pitch) * $::pitch}]
  for {set x $first_x} {$x + $half <= $::die_x1} {set x [expr {$x + $::pitch}]} {
    for {set y $first_y} {$y + $half <= $::die_y1} {set y [expr {$y + $::pitch}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

set centre_x [expr {($die_x0 + $die_x1) / 2}]
set strip_y  [expr {($banks_top + $die_y1) / 2}]

set bumps {}
foreach site [lattice $centre_x $strip_y] {
  lassign $site x y
  dict lappend bumps [expr {$y > $banks_top ? $strip_supply : $bank_supply}] $site
}
set ground_sites [lattice [expr {$centre_x + $pitch / 2}] [expr {$strip_y + $pitch / 2}]]
foreach site [lattice [expr {$centre_x + $pitch / 2}] $strip_y] {
  if {[lindex $site 1] > $banks_top} { lappend ground_sites $site }
}
dict set bumps $ground $ground_sites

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
dict for {net sites} $bumps {
  set straps [straps_of $net $feed_layer]
  set points {}
  foreach site $sites {
    lassign $site bump_x bump_y
    set fed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 < $bump_x - $pad / 2 || $x0 > $bump_x + $pad / 2} continue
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
puts $handle "# Bumps on a 50 um lattice for each rail, VSS offset by half a pitch:"
puts $handle "# VDD over the strip, VDD_SF over the partitions. Each bump feeds the"
puts $handle "# M9 straps of its net under its 16 um pad."
puts $handle "# [join $summary {; }]"
puts $handle ""
puts $handle "\[power\]"
puts $handle [join $lines \n]
close $handle
puts "bumps: [join $summary {; }], written to $out_file"
