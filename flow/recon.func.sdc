# Recon functional mode
source /opt/signoff/sdc.tcl

# Core clock, 1.000 ns; release 1.5's file read ahead of this one sets
# clk_period_ps to 900 for the faster speed grade
if {![info exists ::clk_period_ps]} { set ::clk_period_ps 1000 }
create_clock -name clk -period $::clk_period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock, 2.000 ns, asynchronous to clk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan off in functional mode
# Case analysis: the shift path and the test controls of the clock gates and
# reset synchronisers are not functional.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Entropy link, 400 ps
set clk_ref [at_mean_arrival clk]
set ent_in [get_ports {ent_valid ent_data[*]}]
set_input_delay {*}$clk_ref -max 400 $ent_in
set_input_delay {*}$clk_ref -min 0 $ent_in
set_output_delay {*}$clk_ref -max 400 [get_ports ent_ready]
set_output_delay {*}$clk_ref -min 0 [get_ports ent_ready]

# AXI4 read port, 550 ps
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid[*]}]
set axi_out [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$clk_ref -max 550 $axi_in
set_input_delay {*}$clk_ref -min 0 $axi_in
set_output_delay {*}$clk_ref -max 550 $axi_out
set_output_delay {*}$clk_ref -min 0 $axi_out

# Pixel link, 450 ps
set pix_out [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay {*}$clk_ref -max 450 [get_ports pix_ready]
set_input_delay {*}$clk_ref -min 0 [get_ports pix_ready]
set_output_delay {*}$clk_ref -max 450 $pix_out
set_output_delay {*}$clk_ref -min 0 $pix_out

# AHB-Lite on hclk, 900 ps
set hclk_ref [at_mean_arrival hclk]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$hclk_ref -max 900 $ahb_in
set_input_delay {*}$hclk_ref -min 0 $ahb_in
set_output_delay {*}$hclk_ref -max 900 $ahb_out
set_output_delay {*}$hclk_ref -min 0 $ahb_out

# Resets on their own clocks
# Both are asynchronous at the pin; the crossing constraints bound them.
# Releases 1.6 and 1.7 (flow/recon.hresetn.sdc): hresetn rises synchronously
# to hclk within the AHB-Lite inputs' budget.
set_input_delay {*}$clk_ref 0 [get_ports rst_n]
if {[info exists ::hresetn_release] && $::hresetn_release eq "synchronous"} {
  set_input_delay {*}$hclk_ref -max 900 [get_ports hresetn]
  set_input_delay {*}$hclk_ref -min 0 [get_ports hresetn]
} else {
  set_input_delay {*}$hclk_ref 0 [get_ports hresetn]
}

# Scan ports on clk
# The chains are idle in this mode; the delays only keep their ends constrained.
# Release 1.5 (flow/recon.fast.sdc sets scan_in_on_head_clock): a scan input
# whose chain starts on an hclk flop is timed on hclk, the clock of the flop
# that takes it. With clk at 900 ps the nearest clk edge lies 100 ps before an
# hclk edge, a budget that no mode uses. The walk follows the input through
# buffers to the chain's first flop; chains exist once the layout stitches
# them, and so do their lockup latches. Each port gets its delays once: the
# timer cannot replace a delay given with a reference pin.
# The walk runs in a procedure, so that its names stay out of the scripts
# that read this file.
proc scan_in_heads_on_hclk {} {
  set hclk_regs {}
  foreach cell [all_registers -clock hclk -cells] { lappend hclk_regs [get_full_name $cell] }
  set found {}
  # A port's net bears the port's name
  foreach net [get_nets -quiet {scan_in[*]}] {
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    set head ""
    for {set depth 0} {$depth < 8 && $head eq "" && [llength $pins]} {incr depth} {
      set next {}
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        # Buffers and inverters pass the chain on; a repair may put an
        # inverter pair on a long scan input (release 1.6's trial, run 68)
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set out [get_pins -of_objects $cell -filter "direction == output"]
          lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"]
        } else {
          set head [get_full_name $cell]
        }
      }
      set pins $next
    }
    if {$head ne "" && $head in $hclk_regs} { lappend found [get_full_name $net] }
  }
  return $found
}
set scan_in_clk [get_ports {scan_in[*]}]
set scan_in_hclk {}
if {[info exists ::scan_in_on_head_clock] && $::scan_in_on_head_clock && [llength [get_cells -quiet scan_lockup_*]]} {
  set scan_in_hclk [scan_in_heads_on_hclk]
  set scan_in_clk [get_ports [lmap scan_in_port $scan_in_clk {
    if {[get_full_name $scan_in_port] in $scan_in_hclk} continue
    get_full_name $scan_in_port
  }]]
}
set_input_delay {*}$clk_ref -max 500 $scan_in_clk
set_input_delay {*}$clk_ref -min 0 $scan_in_clk
if {[llength $scan_in_hclk]} {
  set_input_delay {*}$hclk_ref -max 500 [get_ports $scan_in_hclk]
  set_input_delay {*}$hclk_ref -min 0 [get_ports $scan_in_hclk]
}
set_output_delay {*}$clk_ref -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0 [get_ports {scan_out[*]}]

# Bound the lockup latches' path into clk flops
# Exception: the latch passes shift data from hclk flops to clk flops, a path
# that carries nothing while scan_en is 0. It exists once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  if {![info exists ::crossing_max_ps]} { set ::crossing_max_ps 1000 }
  set_max_delay $::crossing_max_ps -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
