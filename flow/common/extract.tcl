# ----------------------------------------------------------------------
# extract.tcl  Routed wires extracted as sign-off extracts them
# ----------------------------------------------------------------------

# Run by OpenROAD from the router's ECO stage (extract_routed in
# setup.tcl) and from the own checks (scripts/own/own.mk), with the DEF
# and LEF views, the via resistance in ohms by cut layer and the rules
# file in the environment.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(EXTRACT_CUTS) {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "the technology has no cut layer $layer"
  }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
