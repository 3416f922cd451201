# ----------------------------------------------------------------------
# sf_bank_1g.toml  Bank partition sign-off of the 1 GHz speed grade
# ----------------------------------------------------------------------

include = "signoff/sf_bank_1g.limits.toml"
design  = "grade_1g/sf_bank.json"

[files]
synth = "build/1g/synth/sf_bank/sf_bank.v"
def   = "build/1g/sf_bank/5_final.def"
gds   = "build/1g/sf_bank/views/sf_bank.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sf_bank_func_1g.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_bank_shift_1g.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every port is registered on both sides of the boundary: an input comes
# from a top flop across the channel, an output goes through a clamp to a
# top flop.
[[timing.port]]
name      = "*"
input_ns  = [0.02, 0.32]
output_ns = [0.0, 0.24]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

# In shift the top passes each chain between its scan ports and the bank
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

# ----------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the floorplan, and the RTL ties the scan outputs low"
