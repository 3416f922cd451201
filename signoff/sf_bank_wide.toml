# ----------------------------------------------------------------------
# sf_bank_wide.toml  Bank partition sign-off of the 256x256 derivative
# ----------------------------------------------------------------------

# The derivative's limits: the 850 MHz part's, with the wide macro's IR power
include = "signoff/sf_bank_wide.limits.toml"
name    = "sf_bank_wide"
design  = "grade_wide/sf_bank.json"

[files]
synth = "build/wide/synth/sf_bank/sf_bank.v"
def   = "build/wide/sf_bank/5_final.def"
gds   = "build/wide/sf_bank/views/sf_bank.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_bank_shift.sdc"]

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

# Their models spoil the read data one cycle after each access, which the
# macro clock gates would otherwise hide.
[[macro]]
name  = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256_gated.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tests/models/fakeram7_256x34_gated.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the floorplan, and the RTL ties the scan outputs low"
