# Recon release 1.6 sign-off configuration: the compact derivative, release
# 1.5's design with the mends of eco/compact/rtl (clk at 900 ps, the SRAMs
# derated 45% and their hold checks 45% longer) on a die 356.40 x 179.28 um
# at 65% utilisation
# The design is release 1.6's patched copy (eco/compact/design.json); make
# compact builds the layout in $layout from its synthesised netlist (make
# compact-synth). The IR feed points follow release 1.6's grid:
# flow/power_sources.tcl generates them (make compact-power-sources).
include = ["signoff/recon_compact.limits.toml", "signoff/recon_compact.power.toml", "signoff/recon_compact.frozen.toml", "signoff/recon_compact.views.toml", "signoff/recon_compact.faults.toml"]
design = "eco/compact/design.json"

# The layout's build folder
[vars]
layout = "build/recon_compact"

# files.synth is release 1.6's patched RTL, synthesised for the 900 ps clock
# (make compact-synth): release 1.6 lays out that netlist
[files]
synth = "build/recon_compact/synth/recon.v"
def = "$layout/recon.def"
gds = "$layout/recon.gds"

# flow/recon.fast.sdc sets clk's period and the crossings' bound to 900 ps and
# the SRAM derate to 45% ahead of the mode's SDC, and makes the SRAM hold
# checks 45% longer.
[[mode]]
name = "func"
sdc = ["flow/recon.hresetn.sdc", "flow/recon.fast.sdc", "flow/recon.func.sdc", "flow/recon.crossings.sdc"]

# Scan shift: both clocks from the tester at 10 ns
[[mode]]
name = "shift"
sdc = ["flow/recon.hresetn.sdc", "flow/recon.fast.sdc", "flow/recon.shift.sdc", "flow/recon.crossings.sdc"]
# SRAMs, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan chains are swapped and stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are built by the layout's own scripts; the RTL ties scan_out low"

# Lockup latches between hclk and clk flops in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, open while hclk is low, where a scan chain passes from hclk to clk flops"

# Ports that the interfaces fix
[[allow]]
what = "constant_output"
names = ["ahb_hresp", "axi_arsize", "axi_arburst"]
reason = "the register file answers every transfer OKAY, and every AXI4 read is an INCR burst of 32-byte beats"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "axi_rid"]
reason = "no register field lies at write data bits 7 and 12 to 31; transfers are word aligned and need no burst, size, protection or sequential decoding; every AXI4 read uses one ID and returns in order"

# Resets into their synchronisers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_core_rst_stage1", "u_clkrst.u_core_rst_stage2"]
reason = "the core reset, asynchronous at the pin, asserts at once and leaves reset through two flops in clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clkrst.u_hclk_rst_stage1", "u_clkrst.u_hclk_rst_stage2"]
reason = "the fabric reset, asynchronous at the pin, asserts at once and leaves reset through two flops in hclk"

# Bus state flops on the fabric reset
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.read_req_q", "u_ahb.ready_q", "u_ahb.state_q"]
reason = "the interface (section Resets) and the integration notes require hresetn to rise synchronously to hclk, as AMBA AHB-Lite has it, and the Liberty model gives it setup and hold arcs on hclk; the bus state flops take it as a synchronous reset so that the first address phase after it is caught, and the constraints time these paths for setup and hold on hclk with no exception (flow/recon.hresetn.sdc)"

# Levels, requests, acknowledges and event toggles between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.attr_req_q", "u_ahb.enable_q", "u_ahb.read_req_q", "u_ahb.soft_req_q", "u_ahb.u_core.attr_ack_q", "u_ahb.u_core.error_toggle_q", "u_ahb.u_core.frame_toggle_q", "u_ahb.u_core.quiet_q", "u_ahb.u_core.read_ack_q", "u_seq.soft_ack_q", "u_ahb.error_toggle_ref_q"]
reason = "single flop outputs into two-flop synchronisers (recon_sync) in the other clock"

# Words held while their request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q"]
to = ["u_ahb.u_core.read_data_q"]
reason = "the read address holds while the read request is up; the core loads read_data_q only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.attr_hold_q"]
to = ["u_ahb.u_core.attr_q"]
reason = "the AXI attributes hold while the attribute request is up; the core loads attr_q only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.read_data_q"]
to = ["u_ahb.rdata_q"]
reason = "the read data hold while the read acknowledge is up; the fabric loads rdata_q only after the synchronised acknowledge"

# Scan ports: 0.5 ns in functional mode, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The fabric reset: it rises synchronously to hclk within the AHB-Lite
# inputs' budget ("Eidsvoll-RECON interface", section Resets)
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 0.900]

# Every port in shift: a fifth of the tester period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

