# ----------------------------------------------------------------------
# picture_patch.tcl  Close-up of the ECO's new cells
# ----------------------------------------------------------------------

# Run by openroad from the ECO stage's DEF. The patch's gates and the
# buffers that repair gave them are highlighted, in a window around
# them with a margin on each side.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [glob $platform/lef/fake*.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set margin [expr {10.0 * $dbu}]
set names  {}
foreach inst [$block getInsts] {
  if {[string match $::env(PATCH_PATTERN) [$inst getName]]} { lappend names [$inst getName] }
}
if {![llength $names]} { error "picture: no cell matches $::env(PATCH_PATTERN)" }

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {$value / double($dbu)}
}]
puts "picture: [llength $names] cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

foreach name $names {
  gui::select Inst $name "" "" 1 0
}
save_image -area $area -resolution 0.01 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(IMAGE)
