# Release 1.5: the faster speed grade, read ahead of each mode's SDC
# clk runs at 0.900 ns (1.11 GHz) at SS, and each crossing's max_delay is one
# such period ("Eidsvoll-RECON specification", section Release 1.5 speed
# grade). Every other constraint is release 1.4's: the port delays stay in
# picoseconds, hclk at 2 ns, scan shift at 10 ns.
set ::clk_period_ps 900
set ::crossing_max_ps 900
# A scan input whose chain starts on an hclk flop is timed on hclk (flow/recon.func.sdc)
set ::scan_in_on_head_clock 1
# Release 1.4's SRAM derate, as flow/recon.lowpower.sdc sets it: 45% on the
# SRAMs' arcs and setup checks, and their hold checks 45% longer (72.5 ps for
# the view's 50 ps) by an early derate of 1.45 on the check.
set ::sram_derate_pct 45
set ::sram_derate_checks 1
# The SRAM masters: release 1.0's three, or those that flow/recon.wide.sdc
# names ahead of this file (release 1.7)
if {![info exists ::sram_masters]} { set ::sram_masters {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64} }
set_timing_derate -early 1.45 -cell_check [get_lib_cells $::sram_masters]
