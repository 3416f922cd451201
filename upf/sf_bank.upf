# ----------------------------------------------------------------------
# sf_bank.upf  Power intent of the bank partition
# ----------------------------------------------------------------------

upf_version 2.1

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# The partition has one rail. It is called VDD here, and the top joins it
# to its switched rail VDD_SF.
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net  VDD
create_supply_net  VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_BANK -function {power VDD} -function {ground VSS}

# ----------------------------------------------------------------------
# Domain
# ----------------------------------------------------------------------

create_power_domain PD_BANK -include_scope -supply {primary SS_BANK}

# The rail is switched off chip, so the partition's whole state is lost
# when it is off. Its inputs are driven from the powered top, and its
# outputs are clamped in the top, so the partition holds no isolation,
# level shifter, retention or switch of its own.
add_power_state SS_BANK \
  -state ON  {-supply_expr {power == `{FULL_ON, 0.70} && ground == `{FULL_ON, 0.00}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.00}} -simstate CORRUPT}
