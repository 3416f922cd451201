# ----------------------------------------------------------------------
# iapetus_sf.toml  Top level sign-off of release 1.1's part
# ----------------------------------------------------------------------

# Release 1.0's level and limits, on the patched sources and the top's
# own layout
include = ["signoff/iapetus_sf.limits.toml", "signoff/iapetus_sf_bumps.toml"]
design  = "eco/design.json"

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
model = ["build/eco/src/rtl/models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]

# The partition's memories, inside its own GDS
[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["build/eco/src/rtl/models/fakeram7_256x34.v"]

[[macro]]
name  = "sf_bank"
lef   = "build/sf_bank/views/sf_bank.lef"
gds   = "build/sf_bank/views/sf_bank.gds"
lib   = { slow = "build/sf_bank/views/sf_bank_slow.lib", typical = "build/sf_bank/views/sf_bank_typical.lib", fast = "build/sf_bank/views/sf_bank_fast.lib" }
model = ["build/eco/src/rtl/bank/*.v"]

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
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_bank0.rst_n", "u_bank1.rst_n", "u_bank2.rst_n", "u_bank3.rst_n"]
reason = "the reset port asserts the partitions' synchronous reset through one AND gate from its first low edge; the release comes from the sequencer's bank reset register, which the synchronized reset sets before the port rises, because rst_n is held low for at least four clk cycles (IAPETUS-SF Interface Specification, section 7), so only the assertion is asynchronous"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the clk-domain reset port, synchronized in the control block and then used synchronously"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
reason = "the hclk-domain reset port, synchronized in the control block and then used synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
reason = "the regulator's power-good is asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.u_ahb.req_q", "u_ctrl.u_regs.ack_q", "u_ctrl.u_regs.ready_q"]
reason = "request, acknowledge and ready levels of the register handshake between hclk and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_ahb.index_q", "u_ctrl.u_ahb.write_q", "u_ctrl.u_ahb.wdata_q"]
reason = "held while the request level is high; the clk side loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.u_regs.rdata_q", "u_ctrl.u_regs.error_q"]
reason = "held until the request falls; the hclk side loads them only after its synchronized acknowledge rises"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells a sequential from a non-sequential transfer; the slave treats both alike and keeps no burst state"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field reaches above bit 15, and the register map makes those bits reserved"

[[allow]]
what   = "unread_input"
names  = ["req_data[62]", "req_data[63]"]
reason = "reserved bits of the request message, zero by the interface specification"
