# ----------------------------------------------------------------------
# breakdown.tcl  Cells, area and power of a level by class
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with BLOCK, BUILD_DIR, BREAKDOWN_ODB and
# BREAKDOWN_SPEF (the final layout and its extraction), BREAKDOWN_POWER
# (sign-off's workload power of every instance at the typical corner)
# and BREAKDOWN_REPORT.

source flow/common/setup.tcl

proc need_file {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "breakdown: $name names no file"
  }
  return $::env($name)
}

set odb_file   [need_file BREAKDOWN_ODB]
set spef_file  [need_file BREAKDOWN_SPEF]
set power_file [need_file BREAKDOWN_POWER]
set report     [open $::env(BREAKDOWN_REPORT) w]

read_db $odb_file
foreach corner [dict keys $corners] { read_spef -corner $corner $spef_file }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------

# {internal switching leakage total} in W, from sign-off's table
set handle [open $power_file]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "breakdown: $power_file has an unknown header"
}
set workload {}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "breakdown: unparsed line in $power_file: $line" }
  dict set workload [lindex $fields 0] [lrange $fields 2 5]
}
close $handle

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]} { return 1 }
  }
  return 0
}

proc class_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]}          { return macro }
  if {[string match FILLER* $master]}       { return fill }
  if {[string match TAPCELL* $master]}      { return tap }
  if {[string match spare_* $name]}         { return spare }
  if {[string match ICG* $master]}          { return clock_gate }
  if {[drives_clock $inst]}                 { return clock_buffer }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} { return register }
  if {[string match hold* $name]}           { return hold_buffer }
  if {[regexp {^(BUF|HB)} $master]} {
    if {[regexp {^(input|output)\d} $name]}               { return port_buffer }
    if {[regexp {^(rebuffer|split)\d} $name]}             { return setup_buffer }
    if {[regexp {^(load_slew|wire|max_cap|max_length)} $name]} { return design_buffer }
    return other_buffer
  }
  return logic
}

set classes {macro clock_gate clock_buffer register logic hold_buffer setup_buffer design_buffer \
             port_buffer other_buffer spare tap fill}
foreach class $classes {
  dict set count $class 0
  foreach key {area internal switching leakage total leak_ss} { dict set sums $class $key 0.0 }
}

# Leakage at the slow corner from the libraries' state-averaged figures
set slow [sta::find_scene slow]

set flavours {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set class  [class_of $inst]
  set name   [$inst getName]
  set master [$inst getMaster]
  dict incr count $class
  dict set sums $class area [expr {[dict get $sums $class area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set plain  [string map {\\ {}} $name]
  if {[dict exists $workload $plain]} {
    foreach key {internal switching leakage total} value [dict get $workload $plain] {
      dict set sums $class $key [expr {[dict get $sums $class $key] + 1000.0 * $value}]
    }
  } elseif {$class ni {fill tap}} {
    error "breakdown: $name is not in the workload power table"
  }
  set sta_inst [sta::find_instance $name]
  if {$sta_inst ne "NULL" && [$sta_inst liberty_cell] ne "NULL"} {
    set leak_ss [lindex [sta::instance_power $sta_inst $slow] 2]
    dict set sums $class leak_ss [expr {[dict get $sums $class leak_ss] + 1000.0 * $leak_ss}]
  }
  if {$class ni {macro fill tap}} {
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
  if {$class eq "hold_buffer"} { lappend hold_buffers $inst }
}

puts $report "Level $design, $odb_file"
puts $report "Workload power at TT from $power_file, leakage at SS from the libraries"
puts $report ""
puts $report [format "%-14s %7s %10s %10s %10s %10s %11s" class cells area_um2 power_mw dynamic_mw leak_tt_mw leak_ss_mw]
set all_cells 0
foreach key {area total leakage leak_ss} { set all($key) 0.0 }
foreach class $classes {
  set area  [dict get $sums $class area]
  set total [dict get $sums $class total]
  set leak  [dict get $sums $class leakage]
  set ss    [dict get $sums $class leak_ss]
  puts $report [format "%-14s %7d %10.2f %10.3f %10.3f %10.4f %11.4f" $class [dict get $count $class] \
                  $area $total [expr {$total - $leak}] $leak $ss]
  if {$class ni {macro fill tap}} {
    incr all_cells [dict get $count $class]
    foreach key {area total leakage leak_ss} { set all($key) [expr {$all($key) + [dict get $sums $class $key]}] }
  }
}
puts $report [format "%-14s %7d %10.2f %10.3f %10.3f %10.4f %11.4f" standard_cells $all_cells \
                $all(area) $all(total) [expr {$all(total) - $all(leakage)}] $all(leakage) $all(leak_ss)]
puts $report ""
puts $report "Threshold voltage flavours of the standard cells (taps and fill left out): $flavours"
puts $report ""
puts "FIGURE hold_buffers [dict get $count hold_buffer]"
puts "FIGURE standard_cell_leakage_ss_mw [format %.4f $all(leak_ss)]"

# ----------------------------------------------------------------------
# Hold buffers by where they sit
# ----------------------------------------------------------------------

# Each buffer is placed by the worst hold path through it, at either corner:
# where the path ends and where it starts.
proc pin_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} { return port }
  set inst   [sta::Pin_instance $pin]
  set cell   [get_property $inst ref_name]
  set port   [get_property $pin lib_pin_name]
  if {[string match fakeram* $cell] || [string match fakeregfile* $cell]} { return macro }
  if {$cell eq $::bank_master_name} { return partition }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    if {$port eq "SI"} { return scan_in }
    if {$port eq "SE"} { return scan_enable }
    return register
  }
  return other
}
set bank_master_name [expr {[info exists bank_master] ? $bank_master : ""}]

set kinds {}
set samples {}
foreach inst $hold_buffers {
  set input [get_pins [$inst getName]/A]
  set path [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    set kind unconstrained
  } else {
    set start [pin_kind [get_property $path startpoint]]
    set end   [pin_kind [get_property $path endpoint]]
    if {$end eq "scan_in"} {
      set kind "scan shift"
    } elseif {$start in {port partition} || $end in {port partition}} {
      set kind "port or boundary ($start to $end)"
    } elseif {$start eq "macro" || $end eq "macro"} {
      set kind "macro pin ($start to $end)"
    } else {
      set kind "$start to $end"
    }
  }
  dict incr kinds $kind
  if {![dict exists $samples $kind]} { dict set samples $kind [$inst getName] }
}

puts $report "Hold buffers by the worst hold path through each, at either corner"
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-48s %6d" $kind [dict get $kinds $kind]]
}
puts $report ""

# One path of each kind, with its clock paths
dict for {kind name} $samples {
  puts $report "Sample of $kind, through $name"
  tee -file $::env(BREAKDOWN_REPORT).paths -append -quiet \
    [list report_checks -through [get_pins $name/A] -path_delay min -format full_clock_expanded -digits 1]
}
close $report
