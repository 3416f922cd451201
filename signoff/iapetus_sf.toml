# ----------------------------------------------------------------------
# iapetus_sf.toml  Top level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/iapetus_sf.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/iapetus_sf/iapetus_sf.v"
def   = "build/iapetus_sf/5_final.def"
gds   = "build/iapetus_sf/iapetus_sf.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/iapetus_sf_func.sdc"]

[[mode]]
name = "banks_off"
sdc  = ["constraints/iapetus_sf_banks_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iapetus_sf_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Ports that the specification's entries leave out (the regulator pins,
# the resets and the test controls) are held to the mesh budgets, which
# the constraints give them.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------

# The kit's register file models have other ports than their LEF views.
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The partition's memories, inside its own GDS
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.v"]

[[macro]]
name  = "sf_bank"
lef   = "build/sf_bank/views/sf_bank.lef"
gds   = "build/sf_bank/views/sf_bank.gds"
lib   = { slow = "build/sf_bank/views/sf_bank_slow.lib", typical = "build/sf_bank/views/sf_bank_typical.lib", fast = "build/sf_bank/views/sf_bank_fast.lib" }
model = ["rtl/bank/*.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The top's three chains are stitched in the layout. The partitions'
# chains pass through their clamps in the RTL already.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains are stitched after the first placement, and the RTL ties scan_out[2:0] low"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Bumps on a 50 um lattice for each rail, VSS offset by half a pitch:
# VDD over the strip, VDD_SF over the partitions. Each bump feeds the M9
# straps of its net under its 16 um pad. Written by scripts/bumps.tcl
# (make bumps-top) from the die and the partitions.
[power]
# VDD_SF 25 bumps, 105 points; VDD 5 bumps, 21 points; VSS 36 bumps, 162 points
sources.VDD_SF = [
  ["M9", 35.296, 40.865],
  ["M9", 35.296, 46.865],
  ["M9", 35.296, 52.865],
  ["M9", 35.296, 90.865],
  ["M9", 35.296, 96.865],
  ["M9", 35.296, 102.865],
  ["M9", 35.296, 140.865],
  ["M9", 35.296, 146.865],
  ["M9", 35.296, 152.865],
  ["M9", 35.296, 190.865],
  ["M9", 35.296, 196.865],
  ["M9", 35.296, 202.865],
  ["M9", 35.296, 240.865],
  ["M9", 35.296, 246.865],
  ["M9", 35.296, 252.865],
  ["M9", 83.296, 40.865],
  ["M9", 83.296, 46.865],
  ["M9", 83.296, 52.865],
  ["M9", 83.296, 90.865],
  ["M9", 83.296, 96.865],
  ["M9", 83.296, 102.865],
  ["M9", 83.296, 140.865],
  ["M9", 83.296, 146.865],
  ["M9", 83.296, 152.865],
  ["M9", 83.296, 190.865],
  ["M9", 83.296, 196.865],
  ["M9", 83.296, 202.865],
  ["M9", 83.296, 240.865],
  ["M9", 83.296, 246.865],
  ["M9", 83.296, 252.865],
  ["M9", 131.296, 40.865],
  ["M9", 131.296, 46.865],
  ["M9", 131.296, 52.865],
  ["M9", 131.296, 90.865],
  ["M9", 131.296, 96.865],
  ["M9", 131.296, 102.865],
  ["M9", 131.296, 140.865],
  ["M9", 131.296, 146.865],
  ["M9", 131.296, 152.865],
  ["M9", 131.296, 190.865],
  ["M9", 131.296, 196.865],
  ["M9", 131.296, 202.865],
  ["M9", 131.296, 240.865],
  ["M9", 131.296, 246.865],
  ["M9", 131.296, 252.865],
  ["M9", 191.296, 40.865],
  ["M9", 191.296, 46.865],
  ["M9", 191.296, 52.865],
  ["M9", 179.296, 40.865],
  ["M9", 179.296, 46.865],
  ["M9", 179.296, 52.865],
  ["M9", 191.296, 90.865],
  ["M9", 191.296, 96.865],
  ["M9", 191.296, 102.865],
  ["M9", 179.296, 90.865],
  ["M9", 179.296, 96.865],
  ["M9", 179.296, 102.865],
  ["M9", 191.296, 140.865],
  ["M9", 191.296, 146.865],
  ["M9", 191.296, 152.865],
  ["M9", 179.296, 140.865],
  ["M9", 179.296, 146.865],
  ["M9", 179.296, 152.865],
  ["M9", 191.296, 190.865],
  ["M9", 191.296, 196.865],
  ["M9", 191.296, 202.865],
  ["M9", 179.296, 190.865],
  ["M9", 179.296, 196.865],
  ["M9", 179.296, 202.865],
  ["M9", 191.296, 240.865],
  ["M9", 191.296, 246.865],
  ["M9", 191.296, 252.865],
  ["M9", 179.296, 240.865],
  ["M9", 179.296, 246.865],
  ["M9", 179.296, 252.865],
  ["M9", 239.296, 40.865],
  ["M9", 239.296, 46.865],
  ["M9", 239.296, 52.865],
  ["M9", 227.296, 40.865],
  ["M9", 227.296, 46.865],
  ["M9", 227.296, 52.865],
  ["M9", 239.296, 90.865],
  ["M9", 239.296, 96.865],
  ["M9", 239.296, 102.865],
  ["M9", 227.296, 90.865],
  ["M9", 227.296, 96.865],
  ["M9", 227.296, 102.865],
  ["M9", 239.296, 140.865],
  ["M9", 239.296, 146.865],
  ["M9", 239.296, 152.865],
  ["M9", 227.296, 140.865],
  ["M9", 227.296, 146.865],
  ["M9", 227.296, 152.865],
  ["M9", 239.296, 190.865],
  ["M9", 239.296, 196.865],
  ["M9", 239.296, 202.865],
  ["M9", 227.296, 190.865],
  ["M9", 227.296, 196.865],
  ["M9", 227.296, 202.865],
  ["M9", 239.296, 240.865],
  ["M9", 239.296, 246.865],
  ["M9", 239.296, 252.865],
  ["M9", 227.296, 240.865],
  ["M9", 227.296, 246.865],
  ["M9", 227.296, 252.865]
]
sources.VDD = [
  ["M9", 31.296, 290.865],
  ["M9", 31.296, 296.865],
  ["M9", 31.296, 302.865],
  ["M9", 91.296, 290.865],
  ["M9", 91.296, 296.865],
  ["M9", 91.296, 302.865],
  ["M9", 79.296, 290.865],
  ["M9", 79.296, 296.865],
  ["M9", 79.296, 302.865],
  ["M9", 139.296, 290.865],
  ["M9", 139.296, 296.865],
  ["M9", 139.296, 302.865],
  ["M9", 127.296, 290.865],
  ["M9", 127.296, 296.865],
  ["M9", 127.296, 302.865],
  ["M9", 187.296, 290.865],
  ["M9", 187.296, 296.865],
  ["M9", 187.296, 302.865],
  ["M9", 235.296, 290.865],
  ["M9", 235.296, 296.865],
  ["M9", 235.296, 302.865]
]
sources.VSS = [
  ["M9", 15.296, 15.865],
  ["M9", 15.296, 21.865],
  ["M9", 15.296, 27.865],
  ["M9", 3.296, 15.865],
  ["M9", 3.296, 21.865],
  ["M9", 3.296, 27.865],
  ["M9", 15.296, 65.865],
  ["M9", 15.296, 71.865],
  ["M9", 15.296, 77.865],
  ["M9", 3.296, 65.865],
  ["M9", 3.296, 71.865],
  ["M9", 3.296, 77.865],
  ["M9", 15.296, 115.865],
  ["M9", 15.296, 121.865],
  ["M9", 15.296, 127.865],
  ["M9", 3.296, 115.865],
  ["M9", 3.296, 121.865],
  ["M9", 3.296, 127.865],
  ["M9", 15.296, 165.865],
  ["M9", 15.296, 171.865],
  ["M9", 15.296, 177.865],
  ["M9", 3.296, 165.865],
  ["M9", 3.296, 171.865],
  ["M9", 3.296, 177.865],
  ["M9", 15.296, 215.865],
  ["M9", 15.296, 221.865],
  ["M9", 15.296, 227.865],
  ["M9", 3.296, 215.865],
  ["M9", 3.296, 221.865],
  ["M9", 3.296, 227.865],
  ["M9", 15.296, 265.865],
  ["M9", 15.296, 271.865],
  ["M9", 15.296, 277.865],
  ["M9", 3.296, 265.865],
  ["M9", 3.296, 271.865],
  ["M9", 3.296, 277.865],
  ["M9", 63.296, 15.865],
  ["M9", 63.296, 21.865],
  ["M9", 63.296, 27.865],
  ["M9", 51.296, 15.865],
  ["M9", 51.296, 21.865],
  ["M9", 51.296, 27.865],
  ["M9", 63.296, 65.865],
  ["M9", 63.296, 71.865],
  ["M9", 63.296, 77.865],
  ["M9", 51.296, 65.865],
  ["M9", 51.296, 71.865],
  ["M9", 51.296, 77.865],
  ["M9", 63.296, 115.865],
  ["M9", 63.296, 121.865],
  ["M9", 63.296, 127.865],
  ["M9", 51.296, 115.865],
  ["M9", 51.296, 121.865],
  ["M9", 51.296, 127.865],
  ["M9", 63.296, 165.865],
  ["M9", 63.296, 171.865],
  ["M9", 63.296, 177.865],
  ["M9", 51.296, 165.865],
  ["M9", 51.296, 171.865],
  ["M9", 51.296, 177.865],
  ["M9", 63.296, 215.865],
  ["M9", 63.296, 221.865],
  ["M9", 63.296, 227.865],
  ["M9", 51.296, 215.865],
  ["M9", 51.296, 221.865],
  ["M9", 51.296, 227.865],
  ["M9", 63.296, 265.865],
  ["M9", 63.296, 271.865],
  ["M9", 63.296, 277.865],
  ["M9", 51.296, 265.865],
  ["M9", 51.296, 271.865],
  ["M9", 51.296, 277.865],
  ["M9", 111.296, 15.865],
  ["M9", 111.296, 21.865],
  ["M9", 111.296, 27.865],
  ["M9", 111.296, 65.865],
  ["M9", 111.296, 71.865],
  ["M9", 111.296, 77.865],
  ["M9", 111.296, 115.865],
  ["M9", 111.296, 121.865],
  ["M9", 111.296, 127.865],
  ["M9", 111.296, 165.865],
  ["M9", 111.296, 171.865],
  ["M9", 111.296, 177.865],
  ["M9", 111.296, 215.865],
  ["M9", 111.296, 221.865],
  ["M9", 111.296, 227.865],
  ["M9", 111.296, 265.865],
  ["M9", 111.296, 271.865],
  ["M9", 111.296, 277.865],
  ["M9", 159.296, 15.865],
  ["M9", 159.296, 21.865],
  ["M9", 159.296, 27.865],
  ["M9", 159.296, 65.865],
  ["M9", 159.296, 71.865],
  ["M9", 159.296, 77.865],
  ["M9", 159.296, 115.865],
  ["M9", 159.296, 121.865],
  ["M9", 159.296, 127.865],
  ["M9", 159.296, 165.865],
  ["M9", 159.296, 171.865],
  ["M9", 159.296, 177.865],
  ["M9", 159.296, 215.865],
  ["M9", 159.296, 221.865],
  ["M9", 159.296, 227.865],
  ["M9", 159.296, 265.865],
  ["M9", 159.296, 271.865],
  ["M9", 159.296, 277.865],
  ["M9", 207.296, 15.865],
  ["M9", 207.296, 21.865],
  ["M9", 207.296, 27.865],
  ["M9", 207.296, 65.865],
  ["M9", 207.296, 71.865],
  ["M9", 207.296, 77.865],
  ["M9", 207.296, 115.865],
  ["M9", 207.296, 121.865],
  ["M9", 207.296, 127.865],
  ["M9", 207.296, 165.865],
  ["M9", 207.296, 171.865],
  ["M9", 207.296, 177.865],
  ["M9", 207.296, 215.865],
  ["M9", 207.296, 221.865],
  ["M9", 207.296, 227.865],
  ["M9", 207.296, 265.865],
  ["M9", 207.296, 271.865],
  ["M9", 207.296, 277.865],
  ["M9", 267.296, 15.865],
  ["M9", 267.296, 21.865],
  ["M9", 267.296, 27.865],
  ["M9", 255.296, 15.865],
  ["M9", 255.296, 21.865],
  ["M9", 255.296, 27.865],
  ["M9", 267.296, 65.865],
  ["M9", 267.296, 71.865],
  ["M9", 267.296, 77.865],
  ["M9", 255.296, 65.865],
  ["M9", 255.296, 71.865],
  ["M9", 255.296, 77.865],
  ["M9", 267.296, 115.865],
  ["M9", 267.296, 121.865],
  ["M9", 267.296, 127.865],
  ["M9", 255.296, 115.865],
  ["M9", 255.296, 121.865],
  ["M9", 255.296, 127.865],
  ["M9", 267.296, 165.865],
  ["M9", 267.296, 171.865],
  ["M9", 267.296, 177.865],
  ["M9", 255.296, 165.865],
  ["M9", 255.296, 171.865],
  ["M9", 255.296, 177.865],
  ["M9", 267.296, 215.865],
  ["M9", 267.296, 221.865],
  ["M9", 267.296, 227.865],
  ["M9", 255.296, 215.865],
  ["M9", 255.296, 221.865],
  ["M9", 255.296, 227.865],
  ["M9", 267.296, 265.865],
  ["M9", 267.296, 271.865],
  ["M9", 267.296, 277.865],
  ["M9", 255.296, 265.865],
  ["M9", 255.296, 271.865],
  ["M9", 255.296, 277.865]
]
