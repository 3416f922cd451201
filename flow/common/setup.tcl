# ----------------------------------------------------------------------
# setup.tcl  Libraries, corners and design loading for every stage
# ----------------------------------------------------------------------

set design    $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set nldm      $platform/lib/NLDM

set placement_additions {}
set estimated_hold_repair 1
set setup_repair_always   1
set setup_repair_options  {}
source flow/$design/setup.tcl

# A speed grade's settings over the design's own
if {[info exists ::env(FLOW_GRADE)]} {
  source grade_$::env(FLOW_GRADE)/$design.tcl
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Standard cells of one corner for every threshold flavour in use. The
# cell libraries go first, because the first one sets the units (ps, fF).
proc cell_libraries {corner} {
  set files {}
  foreach flavour $::cell_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::nldm/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release.lib.gz
    }
    lappend files $::nldm/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# The flow times both corners in one session. A timing view is written
# in a session of its own, which sets its one corner before this file.
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
if {![info exists hard_blocks]} {
  set hard_blocks {}
}

# The kit's SRAM models are typical only, so every corner reads them. A
# hardened block brings a view for each corner, named after the corner.
define_corners {*}[dict keys $corners]
dict for {corner process} $corners {
  foreach lib [cell_libraries $process] { read_liberty -corner $corner $lib }
  foreach macro $macro_masters { read_liberty -corner $corner $nldm/$macro.lib }
  dict for {name views} $hard_blocks { read_liberty -corner $corner $views/${name}_$corner.lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
dict for {name views} $hard_blocks {
  read_lef $views/$name.lef
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

# A constraint that names nothing stops the flow.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::sdc_file]
  if {[regexp {STA-0366|not found} $messages]} {
    error "$::sdc_file names objects that the design lacks"
  }
}

# The functional constraints hold the test inputs constant, and port
# buffering and design repair pass over constant nets, which left the
# clock gates' test enables with 1 ns edges. The case values are lifted
# while those steps run and read again after them.
proc free_test_inputs {} {
  foreach port [list $::scan_enable $::test_enable] {
    if {$port ne ""} {
      unset_case_analysis [get_ports $port]
    }
  }
}

# The platform estimates clock wires at 51 ohm/um, far above the layer
# that carries the trunks.
proc set_estimates {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells

  # A part may name a file of the router's own timer settings in tools/
  if {[info exists ::timer_settings]} {
    source $::timer_settings
  }
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
  read_constraints
  set_estimates
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_constraints
  set_estimates
}

# The other tools can't read the router's database, so every stage is
# also written as DEF.
proc save_stage {stage} {
  write_db  $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Parasitics of a routed stage, written as SPEF. A part that gives the
# kit's via resistance (extraction_cut_ohms, ohms per cut layer) has its
# wires extracted by OpenROAD from the stage's DEF, as sign-off extracts
# them. That extractor puts a long segment's coupling at its far end,
# where the router's own spreads it along the wire, so a long net's wire
# delay came out up to 1.6 times the router's on run 42's top.
proc extract_routed {name} {
  set spef $::build_dir/$name.spef
  if {![info exists ::extraction_cut_ohms]} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    return $spef
  }

  set def $::build_dir/$name.extract.def
  write_def $def
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour $::cell_flavours {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    lappend lefs $::platform/lef/$macro.lef
  }
  dict for {block views} $::hard_blocks {
    lappend lefs $views/$block.lef
  }
  set ::env(EXTRACT_LEFS)  $lefs
  set ::env(EXTRACT_DEF)   $def
  set ::env(EXTRACT_CUTS)  $::extraction_cut_ohms
  set ::env(EXTRACT_RULES) $::platform/rcx_patterns.rules
  set ::env(EXTRACT_SPEF)  $spef
  set log $::build_dir/$name.extract.log
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl > $log 2>@1}]} {
    error "extract_routed: the extraction of $name failed, see $log"
  }
  file delete $def
  return $spef
}

# A placed stage is refused with untimed paths, an open supply or an
# illegal placement.
proc check_stage {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops]} {
    error "the constraints leave paths untimed"
  }
  check_supplies
  check_placement -verbose
}

proc check_supplies {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { check_power_grid -net [$net getName] }
  }
}

proc report_stage {stage} {
  set report $::build_dir/reports/$stage.rpt
  file mkdir [file dirname $report]
  close [open $report w]
  set commands {
    {report_design_area}
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -corner fast -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
  foreach command $commands {
    tee -file $report -append -quiet $command
  }
}
