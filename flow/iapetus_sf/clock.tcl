# ----------------------------------------------------------------------
# clock.tcl  Top clock trees, with the partitions as timed sinks
# ----------------------------------------------------------------------

# The register files come off the tree and go back onto the register
# tree afterwards, each pin on a buffer of its own.
set sram_clocks {}
foreach pin $sram_clock_pins {
  dict set sram_clocks $pin [detach_sram_clocks $macro_masters $pin]
}

# The partitions' clock pins stay sinks. Their views give the insertion
# delay behind each pin, which the builder balances the top's registers
# against.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable

dict for {pin detached} $sram_clocks {
  attach_sram_clocks $detached $pin $sram_clock_buffer
}

# ----------------------------------------------------------------------
# Boundary registers
# ----------------------------------------------------------------------

# The builder balances the top's registers against a partition only
# coarsely, up to 46 ps apart across the boundary. Every boundary path
# runs from register to register across a bank pin, and the bank reset
# and BIST start registers serve all four banks. The banks are therefore
# evened out first, each delayed at its clock pin onto the latest bank,
# or later where a boundary register of the top already comes later.
# The top's boundary registers at each bank are then brought onto the
# bank's registers by a buffer ahead of them on their leaf net, up to
# three deep. A bank's registers sit at the arrival on its clock pin
# plus the middle of the insertion delay that its slow view gives.

# The placement estimate prices every clock wire on one layer, while the
# long trunks to the southern banks route higher, which put those banks
# 30 ps away from their estimate. The clock is timed on global routes
# here, and the buffers added below are routed as they go in.
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion
global_route -start_incremental
estimate_parasitics -global_routing

proc clock_arrival {pin} {
  tee -quiet -variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clock: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Worst slow-corner slew at the clock pins
proc clock_pin_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Linear interpolation in a one-axis table
proc table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  for {set at 0} {$at < $last - 1 && $slew > [lindex $index $at+1]} {incr at} {}
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Middle of the clock tree paths to the earliest and the latest register
# of the partition, from its slow view, at the slew on its clock pin
proc partition_insertion {pin} {
  set view $::bank_views/${::bank_master}_slow.lib
  set handle [open $view]
  set text [read $handle]
  close $handle

  set slew [get_property $pin slew_max_rise]
  set paths {}
  foreach kind {min max} {
    set table [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
    if {![regexp $table $text -> template values]} {
      error "clock: $view gives no ${kind}_clock_tree_path"
    }
    set axis [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"}]
    if {![regexp $axis $text -> index]} {
      error "clock: $view has no template $template"
    }
    lappend paths [table_value [split $index ,] [split $values ,] $slew]
  }
  mean $paths
}

proc bank_targets {banks} {
  set targets {}
  foreach bank $banks {
    set pin [get_pins $bank/clk]
    dict set targets $bank [expr {[clock_arrival $pin] + $::boundary_insertion_scale * [partition_insertion $pin]}]
  }
  return $targets
}

# Clock pins of the top's registers on register paths across the banks'
# signal pins, each with the banks that it meets
proc boundary_registers {banks} {
  set found {}
  foreach bank $banks {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $bank/*] {
      if {[regexp {/(clk|scan_\w+(\[\d+\])?)$} [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    foreach path [find_timing_paths -from [all_registers -clock_pins] -to $inputs -path_delay max -corner slow \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend found [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK $bank
    }
    foreach path [find_timing_paths -through $outputs -to [all_registers -data_pins] -path_delay max -corner slow \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend found [get_full_name [get_cells -of_objects [get_property $path endpoint]]]/CLK $bank
    }
  }
  foreach bank $banks {
    if {$bank ni [concat {*}[dict values $found]]} { error "clock: no register paths across the pins of $bank" }
  }
  dict map {pin pin_banks} $found { lsort -unique $pin_banks }
}

# A buffer ahead of clock pins of one net, of the cell that moves their
# mean arrival nearest to the wanted delay. Where no cell comes nearer
# than the wanted delay itself, the buffer is taken out again.
proc delay_clock_pins {pins wanted name} {
  set before [mean [lmap pin $pins { clock_arrival $pin }]]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[mean $xs] / $dbu}] [expr {[mean $ys] / $dbu}]]

  set buffer [insert_buffer -buffer_cell [lindex $::boundary_delay_cells 0] -load_pins $pins \
                -location $location -buffer_name $name -net_name $name]
  set best ""
  foreach cell $::boundary_delay_cells {
    replace_cell $buffer $cell
    set delay [expr {[mean [lmap pin $pins { clock_arrival $pin }]] - $before}]
    if {[info exists ::boundary_clock_max_slew] && [clock_pin_slew $pins] > $::boundary_clock_max_slew} continue
    if {$best eq "" || abs($delay - $wanted) < abs($best_delay - $wanted)} {
      set best $cell
      set best_delay $delay
    }
  }

  if {$best eq "" || abs($best_delay - $wanted) >= abs($wanted)} {
    set inst [sta::sta_to_db_inst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach pin $pins {
      set load [sta::sta_to_db_pin $pin]
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return 0
  }
  replace_cell $buffer $best
  set_dont_touch $buffer
  puts [format "clock: %s (%s) ahead of %d pins, %.1f ps for %.1f ps" [get_full_name $buffer] $best [llength $pins] $best_delay $wanted]
  return 1
}

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} { lappend banks [$inst getName] }
}
set registers [dict map {name pin_banks} [boundary_registers $banks] { list [get_pins $name] $pin_banks }]

# Banks onto the landing
set landing [tcl::mathfunc::max {*}[dict values [bank_targets $banks]]]
dict for {name entry} $registers {
  set landing [expr {max($landing, [clock_arrival [lindex $entry 0]] - $boundary_clock_step)}]
}
foreach bank $banks {
  for {set stage 0} {$stage < 3} {incr stage} {
    set early [expr {$landing - [dict get [bank_targets $banks] $bank]}]
    if {$early <= $boundary_clock_step || ![delay_clock_pins [get_pins $bank/clk] $early bank_clock_delay]} break
  }
}

# Registers onto their banks. A group of registers within half a step of
# its bank is left as it is.
set targets [bank_targets $banks]
for {set stage 0} {$stage < 3} {incr stage} {
  set groups {}
  dict for {name entry} $registers {
    lassign $entry pin pin_banks
    set early [expr {[mean [lmap bank $pin_banks { dict get $targets $bank }]] - [clock_arrival $pin]}]
    if {$early <= $boundary_clock_step / 2.0} continue
    dict lappend groups [list [get_full_name [get_nets -of_objects $pin]] $pin_banks] [list $pin $early]
  }
  set added 0
  dict for {key members} $groups {
    incr added [delay_clock_pins [lmap member $members { lindex $member 0 }] \
                  [mean [lmap member $members { lindex $member 1 }]] boundary_clock_delay]
  }
  if {!$added} break
}

global_route -end_incremental

foreach bank $banks {
  set target [dict get $targets $bank]
  set offsets {}
  dict for {name entry} $registers {
    lassign $entry pin pin_banks
    if {$bank in $pin_banks} { lappend offsets [expr {[clock_arrival $pin] - $target}] }
  }
  puts [format "clock: %s registers at %.1f ps, %+.1f ps from the landing; its top boundary registers %+.1f to %+.1f ps from them" \
          $bank $target [expr {$target - $landing}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
