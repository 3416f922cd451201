# ----------------------------------------------------------------------
# partition_shape.tcl  Utilization and aspect of one level's layout
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with OWN_LEVEL (sf_bank or iapetus_sf),
# OWN_DEF (its final layout), OWN_LEFS (the technology, cell, macro and
# partition views) and, for a partition, OWN_UTILIZATION and
# OWN_ASPECT (the specification's targets). Utilization counts standard
# cells, taps and macros over the core, without fill and decap cells. At
# the top, OWN_PARTITIONS names the hardened blocks, whose area leaves
# both sides of the ratio.

proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

set level $::env(OWN_LEVEL)
set def   $::env(OWN_DEF)
foreach file [concat $::env(OWN_LEFS) [list $def]] {
  if {![file readable $file]} { give_up "no file $file" }
}
foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { give_up "$def holds no design $level" }
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# Rows stop short of the macros at the core's edges, so the core is the
# box around the rows and the macros.
set boxes {}
foreach row [$block getRows] {
  lappend boxes [box_um [$row getBBox]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend boxes [box_um [$inst getBBox]] }
}
if {![llength $boxes]} { give_up "$level has no rows" }
set core_x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

set partitions [expr {[info exists ::env(OWN_PARTITIONS)] ? $::env(OWN_PARTITIONS) : ""}]
set cell_area  0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] in $partitions} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h - $partition_area)}]
set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]

puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um" $level $die_w $die_h $core_w $core_h]
set outside [expr {$partition_area > 0 ? [format " outside %.0f um2 of partitions" $partition_area] : ""}]
puts [format "%s: %d cells %.0f um2, macros %.0f um2, %.1f%% of the core%s" \
        $level $cells $cell_area $macro_area $utilization $outside]
puts [format "FIGURE %s_utilization_pct %.1f" $level $utilization]
puts [format "FIGURE %s_aspect %.3f" $level $aspect]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# A partition is held to the target utilization within 5 points, the
# tolerance of the floorplan rules, and to the aspect limit.
set failed 0
if {[info exists ::env(OWN_UTILIZATION)] && $::env(OWN_UTILIZATION) ne ""} {
  set target $::env(OWN_UTILIZATION)
  if {abs($utilization - $target) > 5.0} {
    puts [format "%s: utilization %.1f%% is not within 5 points of %s%%" $level $utilization $target]
    incr failed
  }
}
if {[info exists ::env(OWN_ASPECT)] && $::env(OWN_ASPECT) ne ""} {
  if {$aspect > $::env(OWN_ASPECT)} {
    puts [format "%s: aspect %.3f above %s" $level $aspect $::env(OWN_ASPECT)]
    incr failed
  }
}

if {$failed} {
  puts FAIL
  exit 1
}
puts PASS
