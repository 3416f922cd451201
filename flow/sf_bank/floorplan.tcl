# ----------------------------------------------------------------------
# floorplan.tcl  Bank partition core, macros, keep-outs and pins
# ----------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_w  [expr {[$site getWidth]  / double($dbu)}]
set row_h   [expr {[$site getHeight] / double($dbu)}]

proc microns {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { dict set found [$inst getName] $inst }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

# ----------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------

# Precise macros hold the ways in name order from west to east, two
# ways each in 256x128 macros and four in 256x256 ones. Coarse macros
# hold one way each.
if {![info exists precise_master]} {
  set precise_master fakeram_256x128
  set precise_count  4
}
set precise [macros_of $precise_master]
set coarse  [macros_of fakeram7_256x34]
if {[llength $precise] != $precise_count || [llength $coarse] != 2} {
  error "floorplan: expected $precise_count $precise_master and 2 fakeram7_256x34, found [llength $precise] and [llength $coarse]"
}
set column_count [expr {$precise_count / 2}]

set precise_master [[lindex $precise 0] getMaster]
set coarse_master  [[lindex $coarse 0] getMaster]
set precise_w [microns [$precise_master getWidth]]
set precise_h [microns [$precise_master getHeight]]
set coarse_w  [microns [$coarse_master getWidth]]
set coarse_h  [microns [$coarse_master getHeight]]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

# Cell area counts every flop at the size of its scan twin, which it
# becomes after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The macro stack (precise, keep-out band, coarse) sets the height. The
# way-logic columns take up what the utilization leaves of the width.
set core_h      [snap_up [expr {$precise_h + $coarse_halo + $coarse_h}] $row_h]
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set column_w    [expr {($core_needed / $core_h - $precise_count * $precise_w) / $column_count}]
set column_w    [expr {min(max($column_w, $column_width_min), $column_width_max)}]
set core_w      [snap_up [expr {$precise_count * $precise_w + $column_count * $column_w}] $site_w]
if {$core_w * $core_h < $core_needed} {
  set core_h [snap_up [expr {$core_needed / $core_w}] $row_h]
}
set column_w    [expr {($core_w - $precise_count * $precise_w) / $column_count}]

# A speed grade keeps the core of the part that it derives from
if {[info exists fixed_core]} {
  lassign $fixed_core core_w core_h
  set column_w [expr {($core_w - $precise_count * $precise_w) / $column_count}]
}

set aspect [expr {max($core_w, $core_h) / min($core_w, $core_h)}]
if {$aspect > $max_aspect} {
  error "floorplan: core $core_w x $core_h um has aspect [format %.2f $aspect], over $max_aspect"
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: core %.2f x %.2f um, columns %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_w $core_h $column_w $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

# Precise row along the south edge in pairs, MY then R0. Each pair faces
# its own column, and neighbouring pairs stand back to back.
set orientations {}
set gaps {}
for {set pair 0} {$pair < $column_count} {incr pair} {
  lappend orientations MY R0
  lappend gaps $column_w 0
}
set x $core_x0
foreach inst $precise orientation $orientations gap $gaps {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation
  set x [expr {$x + $precise_w + $gap}]
}

# Coarse macros above the outer precise macros, pins facing inward
set coarse_y [expr {$core_y0 + $precise_h + $coarse_halo}]
place_macro -macro_name [[lindex $coarse 0] getName] -location [list $core_x0 $coarse_y] -orientation MY
place_macro -macro_name [[lindex $coarse 1] getName] -location [list [expr {$core_x1 - $coarse_w}] $coarse_y] -orientation R0

foreach inst [concat $precise $coarse] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------

# Rows stop half the band short of each macro's top and bottom, so the
# band under each coarse macro holds no row.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y [expr {$coarse_halo / 2}]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# The copies are mirrored at the top, so the cluster toward the east
# corner of this view faces the central channel in all four banks. It
# ends beside the east coarse macro, whose obstruction reaches M4.
set track_pitch [microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]
set port_count  [llength [$block getBTerms]]
set cluster_w   [expr {1.25 * $port_count * $pin_pitch_tracks * $track_pitch}]
set cluster_x1  [expr {$core_x1 - $coarse_w - $macro_halo - $pin_corner_gap}]
set cluster_x0  [expr {$cluster_x1 - $cluster_w}]

# A derivative keeps the pins of the part that it replaces, shape for
# shape, from a table of that part's floorplan (pin_table).
if {[info exists pin_table]} {
  source $pin_table
  if {[llength $pin_shapes] != $port_count} {
    error "floorplan: $pin_table has [llength $pin_shapes] pins, the design $port_count"
  }
  foreach shape $pin_shapes {
    lassign $shape name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: no port $name" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
} else {
  set_io_pin_constraint -pin_names [all_inputs] -region top:$cluster_x0-$cluster_x1
  set_io_pin_constraint -pin_names [all_outputs] -region top:$cluster_x0-$cluster_x1
  place_pins -hor_layers M4 -ver_layers $pin_layer \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks
}
