# ----------------------------------------------------------------------
# ideal_clock.tcl  Latency of the clock tree to come, before it is built
# ----------------------------------------------------------------------

# An ideal clock reaches every clock pin at once. The tree will reach the
# bank root gates at the clock entry first and each unit clock gate ahead
# of its registers, so the gates' enables have that much less time. The
# registers, the macros and the partitions' clock pins get the tree's
# register latency, and the gates their own. A latency on a gate's pin
# would pass to the pins behind it, so every sink is set by name. The
# timer counts a partition's own insertion delay ahead of its pin under
# an ideal clock, so its registers come out at the register latency too.
# The clock itself takes the register latency, which keeps the port
# budgets where they were.

set block [ord::get_db_block]
set sinks [all_registers -clock clk -clock_pins]
set root_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    set clock_pin [$inst findITerm clk]
    lappend sinks [get_pins [$inst getName]/clk]
    foreach pin [[$clock_pin getNet] getITerms] {
      if {[$pin isOutputSignal]} { lappend root_gates [[$pin getInst] getName] }
    }
  } elseif {[$master getName] in $macro_masters} {
    foreach pin $sram_clock_pins { lappend sinks [get_pins [$inst getName]/$pin] }
  }
}
set_clock_latency $tree_register_latency [get_clocks clk]
set_clock_latency -clock clk $tree_register_latency $sinks

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set name [$gate getName]
  if {$name in $root_gates} {
    set latency $tree_root_gate_latency
  } else {
    set latency [expr {$tree_register_latency - $tree_unit_gate_advance}]
  }
  set_clock_latency -clock clk $latency [get_pins $name/CLK]
}
