# Recon scan shift mode
source /opt/signoff/sdc.tcl

# Tester clocks, 10.000 ns on both clock pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the design in shift
# Case analysis: scan_en selects the chains and opens the clock gates;
# scan_mode holds the reset synchronisers' outputs inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and wires 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by sram_derate_pct, early and late, at every corner
# The kit gives the fakeram macros a typical view only. Releases 1.0 and 1.1
# take 10%. Release 1.2 reads flow/recon.margin.sdc ahead of this file: it
# sets 45% and sram_derate_checks, which derates the SRAMs' setup checks too
# (specification, section Constraints). Their hold checks keep the view's
# times: an early derate would shorten them.
if {![info exists ::sram_derate_pct]} { set ::sram_derate_pct 10 }
if {![info exists ::sram_derate_checks]} { set ::sram_derate_checks 0 }
# The SRAM masters: release 1.0's three, or those that flow/recon.wide.sdc
# names ahead of this file (release 1.7)
if {![info exists ::sram_masters]} { set ::sram_masters {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64} }
set srams [get_lib_cells $::sram_masters]
set_timing_derate -early [expr {1.0 - $::sram_derate_pct / 100.0}] -cell_delay $srams
set_timing_derate -late [expr {1.0 + $::sram_derate_pct / 100.0}] -cell_delay $srams
if {$::sram_derate_checks} {
  set_timing_derate -late [expr {1.0 + $::sram_derate_pct / 100.0}] -cell_check $srams
}

# Scan ports, a fifth of the tester period
set clk_ref [at_mean_arrival clk]
set_input_delay {*}$clk_ref -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_ref -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_ref -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0 [get_ports {scan_out[*]}]

# Functional ports on the tester clock
# The tester holds them; the delays keep every port constrained. AHB-Lite
# ports count from hclk's registers, as in the functional mode.
set hclk_ref [at_mean_arrival hclk]
set func_in [get_ports {ent_* axi_* pix_*} -filter "direction == input"]
set func_out [get_ports {ent_* axi_* pix_*} -filter "direction == output"]
set ahb_in [get_ports ahb_* -filter "direction == input"]
set ahb_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$clk_ref -max 2000 $func_in
set_input_delay {*}$clk_ref -min 0 $func_in
set_output_delay {*}$clk_ref -max 2000 $func_out
set_output_delay {*}$clk_ref -min 0 $func_out
set_input_delay {*}$hclk_ref -max 2000 $ahb_in
set_input_delay {*}$hclk_ref -min 0 $ahb_in
set_output_delay {*}$hclk_ref -max 2000 $ahb_out
set_output_delay {*}$hclk_ref -min 0 $ahb_out

# Resets on their own clocks
# Both are asynchronous at the pin; the crossing constraints bound them.
# Releases 1.6 and 1.7 (flow/recon.hresetn.sdc): hresetn rises synchronously
# to hclk, so it takes the AHB-Lite inputs' shift budget.
set_input_delay {*}$clk_ref 0 [get_ports rst_n]
if {[info exists ::hresetn_release] && $::hresetn_release eq "synchronous"} {
  set_input_delay {*}$hclk_ref -max 2000 [get_ports hresetn]
  set_input_delay {*}$hclk_ref -min 0 [get_ports hresetn]
} else {
  set_input_delay {*}$hclk_ref 0 [get_ports hresetn]
}
