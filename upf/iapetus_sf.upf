# ----------------------------------------------------------------------
# iapetus_sf.upf  Power intent of the top, with the banks switched
# ----------------------------------------------------------------------

upf_version 2.1

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# VDD and VDD_SF are at the same voltage over a common VSS. The package
# regulator switches VDD_SF on pwr_sf_en and reports it on pwr_good, so
# both rails enter as supply ports and there is no switch on the die.
create_supply_port VDD    -direction in
create_supply_port VDD_SF -direction in
create_supply_port VSS    -direction in
create_supply_net  VDD
create_supply_net  VDD_SF
create_supply_net  VSS
connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SF -ports VDD_SF
connect_supply_net VSS    -ports VSS

create_supply_set SS_TOP -function {power VDD}    -function {ground VSS}
create_supply_set SS_SF  -function {power VDD_SF} -function {ground VSS}

# ----------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------

# The top, with its clamps, the power sequencer and the bank root clock
# gates, is always on. The four partitions are hardened blocks on the
# switched rail. Their own intent is in sf_bank.upf, where the rail is
# called VDD.
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_SF  -elements {u_bank0 u_bank1 u_bank2 u_bank3} -supply {primary SS_SF}

connect_supply_net VDD_SF -pins {u_bank0/VDD u_bank1/VDD u_bank2/VDD u_bank3/VDD}
connect_supply_net VSS    -pins {u_bank0/VSS u_bank1/VSS u_bank2/VSS u_bank3/VSS}

# ----------------------------------------------------------------------
# Isolation and level shifting
# ----------------------------------------------------------------------

# Every partition output is clamped to 0 by an AND gate of the RTL
# (sf_iso_clamp, one instance for each bank) on VDD, placed at the
# partition pin. Its enable comes from the always-on isolation register
# of the power sequencer (u_ctrl.u_pwr_seq), and test_mode holds it open.
# No isolation cell is to be inserted for these outputs.
set_isolation iso_sf_outputs -domain PD_SF -applies_to outputs -no_isolation

# Partition inputs are driven from the powered top and need no clamp.
set_isolation iso_sf_inputs -domain PD_SF -applies_to inputs -no_isolation

# Both rails are at the same voltage.
set_level_shifter ls_sf -domain PD_SF -applies_to both -no_shift

# ----------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------

add_power_state SS_TOP \
  -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL}

add_power_state SS_SF \
  -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}

# The partitions are off only while the power sequencer holds isolation,
# the bank clocks stopped and the bank reset asserted.
add_power_state PD_TOP \
  -state BANKS_ON  {-logic_expr {SS_TOP == ON && SS_SF == ON}} \
  -state BANKS_OFF {-logic_expr {SS_TOP == ON && SS_SF == OFF}}
