# ----------------------------------------------------------------------
# levels.tcl  Both levels linked as one design, with parasitics
# ----------------------------------------------------------------------

# Sourced by the flat scripts. The environment names the netlists and
# SPEF files: OWN_BANK_NETLIST, OWN_TOP_NETLIST, OWN_BANK_SPEF and
# OWN_TOP_SPEF.

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set banks    {u_bank0 u_bank1 u_bank2 u_bank3}
set macros   {fakeram_256x128 fakeram7_256x256 fakeram7_256x34 fakeregfile_32x46 fakeregfile_64x64}

# A script that can't run says FAIL and stops.
proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

proc need_file {variable} {
  if {![info exists ::env($variable)]} { give_up "$variable is not set" }
  set file $::env($variable)
  if {![file readable $file]} { give_up "$variable: no file $file" }
  return $file
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# corners: {name process ...}, process SS, TT or FF. The macros have a
# typical view only, which every corner reads.
proc read_libraries {corners} {
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach flavour {R L SL} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $::nldm/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $::nldm/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
    }
    foreach macro $::macros {
      read_liberty -corner $corner $::nldm/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

proc link_levels {} {
  read_verilog [need_file OWN_BANK_NETLIST]
  read_verilog [need_file OWN_TOP_NETLIST]
  link_design iapetus_sf
  foreach bank $::banks {
    if {[get_cells -quiet $bank] eq ""} { give_up "the top has no instance $bank" }
  }
}

# Every copy of the bank takes the bank's own extraction.
proc read_parasitics {} {
  read_spef [need_file OWN_TOP_SPEF]
  foreach bank $::banks {
    read_spef -path $bank [need_file OWN_BANK_SPEF]
  }
}
