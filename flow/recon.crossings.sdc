# Recon clock crossings and asynchronous resets
# Read after the mode's own file, in every mode. Each bound is one core clock
# period, counted without clock latency; hold is not checked across them.
# The period is clk's: release 1.5's file read ahead sets crossing_max_ps 900.
if {![info exists ::crossing_max_ps]} { set ::crossing_max_ps 1000 }

# Core reset into its synchroniser
# Exception: rst_n is asynchronous at the pin; it sets u_core_rst_stage1 and
# clears u_core_rst_stage2.
set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric reset into its synchroniser
# Exception: hresetn is asynchronous at the pin, into u_hclk_rst_stage1 and 2.
# Releases 1.6 and 1.7 (flow/recon.hresetn.sdc sets hresetn_release): hresetn
# rises synchronously to hclk, with the AHB-Lite inputs' delays on hclk, so
# every path from it is timed on hclk, the bus state flops for setup and hold
# and the synchroniser's set and reset pins for recovery.
# Exception: no removal check into u_hclk_rst_stage1 and 2, since hresetn
# falls asynchronously there and the synchroniser's second stage takes any
# change of the first.
if {[info exists ::hresetn_release] && $::hresetn_release eq "synchronous"} {
  set hclk_rst_sync [get_cells {u_clkrst.u_hclk_rst_stage1 u_clkrst.u_hclk_rst_stage2}]
  set_false_path -hold -from [get_ports hresetn] -to $hclk_rst_sync
} else {
  set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_ports hresetn]
  set_false_path -hold -from [get_ports hresetn]
}

# Fabric levels into the core's synchronisers
# Exception: read and attribute requests, enable and soft reset levels enter
# two-flop synchronisers in clk; only their first stages take them.
set core_sync [get_cells u_ahb.u_core.u_sync_*.stage1_q*]
set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_clocks hclk] -to $core_sync
set_false_path -hold -from [get_clocks hclk] -to $core_sync

# Read address held for the core
# Exception: addr_q is stable while the read request is up; the core loads
# read_data_q only after the synchronised request, two clk cycles or more.
set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_cells u_ahb.addr_q*] -to [get_cells u_ahb.u_core.read_data_q*]
set_false_path -hold -from [get_cells u_ahb.addr_q*] -to [get_cells u_ahb.u_core.read_data_q*]

# AXI attributes held for the core
# Exception: attr_hold_q is stable while the attribute request is up; the core
# loads attr_q only after the synchronised request.
set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_cells u_ahb.attr_hold_q*] -to [get_cells u_ahb.u_core.attr_q*]
set_false_path -hold -from [get_cells u_ahb.attr_hold_q*] -to [get_cells u_ahb.u_core.attr_q*]

# Core acknowledges, quiet level and event toggles into the fabric's synchronisers
# Exception: each enters a two-flop synchroniser in hclk; only the first
# stages take them.
set fabric_sync [get_cells u_ahb.u_sync_*.stage1_q*]
set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync
set_false_path -hold -from [get_clocks clk] -to $fabric_sync

# Core read data held for the fabric
# Exception: read_data_q is stable while the read acknowledge is up; the
# fabric loads rdata_q only after the synchronised acknowledge.
set_max_delay $::crossing_max_ps -ignore_clock_latency -from [get_cells u_ahb.u_core.read_data_q*] -to [get_cells u_ahb.rdata_q*]
set_false_path -hold -from [get_cells u_ahb.u_core.read_data_q*] -to [get_cells u_ahb.rdata_q*]
