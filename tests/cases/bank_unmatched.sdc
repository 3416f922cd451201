# ----------------------------------------------------------------------
# bank_unmatched.sdc  Bank constraints with an exception on no object
# ----------------------------------------------------------------------

source constraints/sf_bank_func.sdc

# The bank has bist_start, not bist_go
set_false_path -from [get_ports bist_go]
