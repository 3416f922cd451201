# ----------------------------------------------------------------------
# sf_bank_wide.limits.toml  Bank partition limits, 256x256 precise memories
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling on one bank's synthesized cells, twice the first estimate of 20,000
cells = 40000

# Functional clock, 850 MHz at SS
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# 3% at 1.25 times workload power is 2.4% at workload power, 0.7% of it inside a bank
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"

# Macro power for IR analysis. One 256x256 access reads the bits of two
# 256x128 accesses, so it takes twice the specification's 2.5 mW.
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_256x34  = 0.8

# Same outline as the 850 MHz part: 112.43 x 132.30 um, within 2%
[[goal]]
figure = "die_area_um2"
min    = 14550
max    = 15200
