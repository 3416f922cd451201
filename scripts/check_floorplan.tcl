# ----------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan rules on a placed partition
# ----------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with BLOCK (sf_bank) and DEF
# (the placed or routed DEF) in the environment. Exits 1 on any failed
# rule, and on a rule that can't be judged.

set design   $::env(BLOCK)
set def_file $::env(DEF)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design/setup.tcl

# A part's macros and precise row come from its own settings, read apart
# so that no other setting of the part changes the rules below
if {[info exists ::env(FLOW_GRADE)]} {
  namespace eval grade { source grade_$::env(FLOW_GRADE)/$::design.tcl }
  foreach name {macro_masters precise_master precise_count} {
    if {[info exists grade::$name]} { set $name [set grade::$name] }
  }
}
if {![info exists precise_master]} {
  set precise_master fakeram_256x128
  set precise_count  4
}

# ----------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------

set spec_utilization   0.53
set spec_tolerance     0.05
set spec_aspect        1.3
set spec_top_layer     M6
set spec_pin_layer     M5
set spec_supply_layer  M6
set spec_chains        2
set spec_coarse        {MY R0}
set spec_column_slack  4.0

# Precise row of each memory build: orientations west to east and the
# width of a way-logic column
set spec_rows {
  fakeram_256x128  {{MY R0 MY R0} 22.0}
  fakeram7_256x256 {{MY R0} 43.8}
}

# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set failures 0
proc rule {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# The rows stop short of the macros at the core's edges, so the core is
# taken as the box around rows and macros.
set die [$block getDieArea]
set edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $edges]} {
  puts "FLOORPLAN FAIL: $def_file has no rows"
  exit 1
}
set core_x0 [um [tcl::mathfunc::min {*}[lmap edge $edges { lindex $edge 0 }]]]
set core_y0 [um [tcl::mathfunc::min {*}[lmap edge $edges { lindex $edge 1 }]]]
set core_x1 [um [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 2 }]]]
set core_y1 [um [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 3 }]]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
puts "read $def_file: design [$block getName], core [format %.2f $core_w] x [format %.2f $core_h] um, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# ----------------------------------------------------------------------
# Core shape and utilization
# ----------------------------------------------------------------------

set aspect [expr {max($core_w, $core_h) / min($core_w, $core_h)}]
rule aspect [expr {$aspect <= $spec_aspect && $max_aspect <= $spec_aspect}] \
  "core [format %.3f $aspect], setting $max_aspect, limit $spec_aspect"

set cell_area  0.0
set macro_area 0.0
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$inst isPlaced]} { incr placed } else { incr unplaced }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
rule placed [expr {$unplaced == 0 && $placed > 0}] "$placed placed, $unplaced unplaced"
rule utilization [expr {abs($utilization - $spec_utilization) <= $spec_tolerance && $target_utilization == $spec_utilization}] \
  "[format %.1f [expr {100 * $utilization}]]% (cells and taps [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2), setting [expr {100 * $target_utilization}]%, target [expr {100 * $spec_utilization}] +/- [expr {100 * $spec_tolerance}]"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

proc macros_by_x {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName] $inst]
  }
  lsort -real -index 0 $found
}

if {![dict exists $spec_rows $precise_master]} {
  error "check_floorplan: no precise row is specified for $precise_master"
}
lassign [dict get $spec_rows $precise_master] spec_precise spec_column
set spec_count [llength $spec_precise]

set precise [macros_by_x $precise_master]
set coarse  [macros_by_x fakeram7_256x34]
rule macro_count [expr {[llength $precise] == $spec_count && [llength $coarse] == 2}] \
  "[llength $precise] $precise_master, [llength $coarse] fakeram7_256x34, wanted $spec_count and 2"

set orientations [lmap macro $precise { lindex $macro 4 }]
rule precise_orient [expr {$orientations eq $spec_precise}] "west to east $orientations, wanted $spec_precise"
set orientations [lmap macro $coarse { lindex $macro 4 }]
rule coarse_orient [expr {$orientations eq $spec_coarse}] "west to east $orientations, wanted $spec_coarse"

set names [lmap macro $precise { lindex $macro 5 }]
rule precise_order [expr {$names eq [lsort -dictionary $names]}] "west to east $names"

if {[llength $precise] == $spec_count && [llength $coarse] == 2} {
  set south [tcl::mathfunc::max {*}[lmap macro $precise { expr {abs([lindex $macro 1] - $core_y0)} }]]
  rule precise_south [expr {$south < 0.3}] "precise macros [format %.3f $south] um at most from the south core edge"

  # Each pair faces its column, and neighbouring pairs stand back to back
  set columns {}
  set backs {}
  for {set index 0} {$index < $spec_count} {incr index 2} {
    lassign [lrange $precise $index [expr {$index + 1}]] pair_west pair_east
    lappend columns [expr {[lindex $pair_east 0] - [lindex $pair_west 2]}]
    if {$index > 0} {
      lappend backs [expr {[lindex $pair_west 0] - [lindex [lindex $precise [expr {$index - 1}]] 2]}]
    }
  }
  set west [lindex $precise 0]
  set east [lindex $precise end]
  set column_ok 1
  foreach column $columns {
    if {abs($column - $spec_column) > $spec_column_slack || abs($column - [lindex $columns 0]) >= 0.1} { set column_ok 0 }
  }
  foreach back $backs {
    if {$back >= 0.5} { set column_ok 0 }
  }
  rule columns $column_ok \
    "way-logic columns [lmap column $columns { format %.2f $column }] um (about $spec_column), pairs [lmap back $backs { format %.2f $back }] um apart"

  lassign $coarse coarse_west coarse_east
  set west_ok [expr {abs([lindex $coarse_west 0] - $core_x0) < 0.3 && [lindex $coarse_west 1] >= [lindex $west 3] + $coarse_halo - 0.3}]
  set east_ok [expr {abs([lindex $coarse_east 2] - $core_x1) < 0.3 && [lindex $coarse_east 1] >= [lindex $east 3] + $coarse_halo - 0.3}]
  rule coarse_place [expr {$west_ok && $east_ok}] \
    "coarse macros at x [format %.2f [lindex $coarse_west 0]] and [format %.2f [lindex $coarse_east 2]], [format %.2f [expr {[lindex $coarse_west 1] - [lindex $west 3]}]] um above the outer precise macros"
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No standard cell inside a macro's halo, nor in the band under a coarse
# macro.
set keepouts {}
foreach macro [concat $precise $coarse] {
  lassign $macro x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + 0.01}]]
}
foreach macro $coarse {
  lassign $macro x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $coarse_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] $y0]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set bx0 [um [$box xMin]]
  set by0 [um [$box yMin]]
  set bx1 [um [$box xMax]]
  set by1 [um [$box yMax]]
  foreach area $keepouts {
    lassign $area kx0 ky0 kx1 ky1
    if {$bx0 < $kx1 && $bx1 > $kx0 && $by0 < $ky1 && $by1 > $ky0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
rule keepouts [expr {[llength $intruders] == 0 && $macro_halo > 0 && $coarse_halo > 0}] \
  "halo $macro_halo um, band $coarse_halo um under coarse macros, [llength $intruders] cells inside [lrange $intruders 0 4]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set die_y1 [um [$die yMax]]
set die_xc [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set stray {}
set supply_stray {}
set signal_count 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend shapes $box }
  }
  if {![llength $shapes]} {
    lappend [expr {$supply ? "supply_stray" : "stray"}] "[$bterm getName] (no pin)"
    continue
  }
  foreach box $shapes {
    set layer [[$box getTechLayer] getName]
    if {$supply} {
      if {$layer ne $spec_supply_layer} { lappend supply_stray "[$bterm getName] on $layer" }
      continue
    }
    set north [expr {abs([um [$box yMax]] - $die_y1) < 0.01}]
    set east  [expr {[um [$box xMin]] > $die_xc}]
    if {$layer ne $spec_pin_layer || !$north || !$east} {
      lappend stray "[$bterm getName] on $layer at ([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]])"
    }
  }
  if {!$supply} { incr signal_count }
}
rule signal_pins [expr {[llength $stray] == 0 && $pin_layer eq $spec_pin_layer}] \
  "$signal_count signal ports, wanted on $spec_pin_layer at the north edge, east half; [llength $stray] elsewhere [lrange $stray 0 3]"
set supply_nets [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]} }]
rule supply_pins [expr {[llength $supply_stray] == 0 && [llength $supply_nets] == 2}] \
  "supply nets $supply_nets, wanted pins on $spec_supply_layer; [llength $supply_stray] elsewhere [lrange $supply_stray 0 3]"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return "NULL" }
  $bterm getNet
}

# Repair puts buffers, inverter pairs and delay cells on the scan and
# test nets, so these are looked through, counting inversions.
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc through_repeaters {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } else {
        lappend found [list $pin $inverted]
      }
    }
  }
  return $found
}

# Instances whose pin of that name the net reaches, with its polarity
# (0 true, 1 inverted, any either).
proc loads_on {net pin_name {polarity any}} {
  if {$net eq "NULL"} { return {} }
  lmap entry [through_repeaters $net] {
    lassign $entry pin inverted
    expr {[[$pin getMTerm] getName] eq $pin_name && ($polarity eq "any" || $polarity == $inverted) ? [$pin getInst] : [continue]}
  }
}

proc port_reached {net port} {
  set out [port_net $port]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq $out} { return 1 }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] || ![is_repeater $inst]} continue
      foreach out_pin [$inst getITerms] {
        if {[$out_pin isOutputSignal] && [$out_pin getNet] ne "NULL"} { lappend nets [$out_pin getNet] }
      }
    }
  }
  return 0
}

set plain_flops [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
set scan_flops  [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set enable_net  [port_net $scan_enable]
set test_net    [expr {$test_enable eq "" ? "NULL" : [port_net $test_enable]}]
set enabled [llength [lsort -unique [loads_on $enable_net SE 0]]]
set loose_enables [expr {[llength $scan_flops] - $enabled}]
set gated [lsort -unique [lmap inst [loads_on $test_net SE 0] { $inst getName }]]
# A gate that clocks no register, such as one in front of an SRAM, does
# not stop the chains.
proc clocks_registers {gate} {
  foreach entry [through_repeaters [[$gate findITerm GCLK] getNet]] {
    lassign $entry pin
    if {[[$pin getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$pin getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set open_gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $gated && [clocks_registers $inst] ? [$inst getName] : [continue]}
}]
rule scan_flops [expr {[llength $plain_flops] == 0 && $loose_enables == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $loose_enables without $scan_enable (true polarity) on SE, [llength $plain_flops] plain flops [lrange $plain_flops 0 3]"
rule test_enable [expr {[llength $open_gates] == 0}] "clock gates without $test_enable on SE: [llength $open_gates] [lrange $open_gates 0 3]"

set on_chain {}
set lengths {}
set broken {}
foreach chain $scan_chains {
  lassign $chain in_port out_port
  set net [port_net $in_port]
  set length 0
  while {$net ne "NULL"} {
    set loads [loads_on $net SI]
    if {[llength $loads] != 1} break
    set flop [lindex $loads 0]
    if {[dict exists $on_chain [$flop getName]]} { lappend broken "$in_port loops at [$flop getName]"; break }
    dict set on_chain [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$net eq "NULL" || ![port_reached $net $out_port]} { lappend broken "$in_port does not reach $out_port" }
  lappend lengths $length
}
set missed [expr {[llength $scan_flops] - [dict size $on_chain]}]
rule scan_chains [expr {[llength $scan_chains] == $spec_chains && [llength $broken] == 0 && $missed == 0}] \
  "[llength $scan_chains] chains of $lengths flops, $missed flops on none, wanted $spec_chains; $broken"
if {[llength $lengths] > 1} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  rule scan_balance [expr {$spread <= 1}] "chain lengths differ by $spread"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

proc layer_number {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set top_allowed [layer_number $spec_top_layer]
set settings_top [tcl::mathfunc::max [layer_number [lindex [split $signal_layers -] 1]] [layer_number [lindex [split $clock_layers -] 1]]]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_allowed} { incr high_wires; break }
  }
}
rule routing_layers [expr {$settings_top <= $top_allowed && $high_wires == 0}] \
  "settings signal $signal_layers, clock $clock_layers; $high_wires nets above $spec_top_layer"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN FAIL: $failures rules failed"
  exit 1
}
puts "FLOORPLAN PASS"
exit 0
