# ----------------------------------------------------------------------
# pdn.tcl  Bank partition power grid, M1 to M6
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The grid ends on M6, whose straps are the supply pins. The top drops
# onto them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen packs the cuts of wide straps 34 nm apart, under the spacing
# that the DRC deck asks of stacked power vias.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch 0.078

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The SRAMs bring their supply on M4 stripes, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
