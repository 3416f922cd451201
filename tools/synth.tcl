# ----------------------------------------------------------------------
# synth.tcl  gatesyn script for one level of the hierarchy
# ----------------------------------------------------------------------

# Settings come from tools.mk by the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 2
  }
  return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set platform [setting PLATFORM_DIR]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# tools.mk gives the order: the first library sets the units
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Platform bars, then flops without a scan twin (DFFHQx4, DFFLQx4) and the
# asynchronous-reset flop, since every functional flop must take SDFH at scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set rtl_options [list -top $top -ignore_assertions]
foreach module [setting SYNTH_BLACKBOXES " "] {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

# Registers stay as written and store the RTL's value, so that sign-off's
# register-by-register check and the equivalence checker can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {*}[setting SYNTH_RESETS rst_n]
set_reset_gates -where_needed

# The constraints may source sign-off's helper procedures
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Every clock gate of the wrapper stays, also one whose enable is constant
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"

# Each partition output keeps its own clamp gate. Left free, synthesis
# joins a clamp's AND with the logic behind it, and the partition's pin
# then drives that logic while the partition is off. Holding the clamped
# nets keeps each AND whole, and holding the first clamp's enable net
# keeps the OR out of the scan outputs' gates. The other clamps' enables
# are equal to it and join it, so all clamps share one enable.
set clamped [get_nets -quiet {u_clamp*.clamped* u_clamp0.open_clamp}]
if {[llength $clamped] > 0} {
  set_dont_touch $clamped
}
puts "synth.tcl: [llength $clamped] clamp nets held"

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

set slvt_limit [setting SLVT_MAX_PCT 28]
set standard_cells 0
set slvt_cells 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr standard_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$standard_cells > 0 ? 100.0 * $slvt_cells / $standard_cells : 0.0}]
set summary [format "standard cells %d, SLVT %d (%.1f%%, limit %s%%)" $standard_cells $slvt_cells $slvt_share $slvt_limit]
set channel [open $out/vt_share.txt w]
puts $channel $summary
close $channel
puts "synth.tcl: $summary"

# No netlist is written past the limit, so make stops here
if {$slvt_share > $slvt_limit} {
  puts stderr "synth.tcl: SLVT share over the limit"
  exit 1
}

write_netlist $out/$top.v
