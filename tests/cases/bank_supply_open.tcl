# ----------------------------------------------------------------------
# bank_supply_open.tcl  Floorplan with one macro's ground pin left open
# ----------------------------------------------------------------------

read_db $::env(BUILD_DIR)/1_floorplan.odb

# The ground rule skips precise[1], as a wrong pattern would, and the
# pin that it had joined is cut
clear_global_connect
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^(?!precise\W+1\W+\.u_sram\.u_macro$).*} -pin_pattern {^VSS$} -ground
[[[ord::get_db_block] findInst {precise[1].u_sram.u_macro}] findITerm VSS] disconnect

write_db $::env(BUILD_DIR)/1_floorplan.odb
