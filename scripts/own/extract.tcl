# ----------------------------------------------------------------------
# extract.tcl  Parasitics of one level's routed layout
# ----------------------------------------------------------------------

# Run by the router's Tcl shell with OWN_DEF (the final layout), OWN_LEFS
# (technology, cell, macro and partition views) and OWN_SPEF (output).
# The kit has one set of extraction rules, which serves every corner.

proc give_up {text} {
  puts "cannot run: $text"
  puts FAIL
  exit 1
}

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [concat $::env(OWN_LEFS) [list $::env(OWN_DEF) $rules]] {
  if {![file readable $file]} { give_up "no file $file" }
}

foreach lef $::env(OWN_LEFS) {
  read_lef $lef
}
read_def $::env(OWN_DEF)

extract_parasitics -ext_model_file $rules
write_spef $::env(OWN_SPEF)
