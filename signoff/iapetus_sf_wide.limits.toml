# ----------------------------------------------------------------------
# iapetus_sf_wide.limits.toml  Top-level limits, 256x256 precise memories
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling on the top's own synthesized cells, twice the estimate of 18,000
cells = 36000

# Crossings and asynchronous inputs are bounded by one clk period
[timing]
max_delay_ns = 1.176

# Functional clocks
[[timing.clock]]
name           = "clk"
modes          = ["func", "banks_off"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "hclk"
modes          = ["func", "banks_off"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Mesh channels, north edge
[[timing.port]]
name      = "req_*"
modes     = ["func", "banks_off"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "snp_*"
modes     = ["func", "banks_off"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cmp_*"
modes     = ["func", "banks_off"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# AHB-Lite, west edge, on hclk
[[timing.port]]
name      = "ahb_*"
modes     = ["func", "banks_off"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan ports in shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# 3% at 1.25 times workload power is 2.4% at workload power, 1.7% of it at the top
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"

# Macro power for IR analysis
[power]
macro_mw.fakeregfile_32x46 = 0.6
macro_mw.fakeregfile_64x64 = 0.6

# Sustained interleaved workload, at least 0.9 lookups per cycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 900

# Request accepted to first snoop or completion, uncontended
[[goal]]
figure = "bench_uncontended_latency_cycles"
max    = 9

# Same outline as the 850 MHz part: 235.49 x 319.68 um, within 2%
[[goal]]
figure = "die_area_um2"
min    = 73800
max    = 76800
