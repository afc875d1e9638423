# Routing
source flow/setup.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep signals and clocks on M2 to M7
# M8 and M9 carry the chip grid; M1 holds the cells' pins.
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally and report congestion
global_route -congestion_iterations 50 -congestion_report_file $build/6_route.congestion.rpt -verbose

# Repair slew on global routes, the test nets' trees included
# scan_en and scan_mode are constant in both modes, so the timing repairs pass
# their trees by; sign-off still judges their slew (run 10: 0.366 ns on the
# scan_en tree against 0.320 at SS).
estimate_parasitics -global_routing
# Release 1.5 (SDC_AFTER_WIRES=1): the port budgets count from the register
# nearest the mean clock arrival, which the SDC picks as it is read. Read
# before the wires, it picked a register 53.5 ps after the mean at SS on run
# 57, and the flow's port timing parted from sign-off's, which reads the SDC
# on extracted wires (seventh design review, V1). Read it again here.
proc read_constraints_on_wires {} {
  if {[info exists ::env(SDC_AFTER_WIRES)] && $::env(SDC_AFTER_WIRES)} { read_constraints $::sdc_func }
}
read_constraints_on_wires
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup and hold on global routes
repair_timing -setup -setup_margin 0

# Keep 20 ps of hold in hand at the SRAM data inputs alone
# Extraction took four SRAM data inputs 18.4 ps below their global-route
# estimate (run 13): their wires leave the line stores' pin channels on M5 and
# M7. Raising the hold uncertainty at the macros' clock pins from the SDC's
# 10 ps to 30 ps gives only those endpoints the margin; run 14 gave it to every
# endpoint and paid 8,647 buffers at this step. The flow's session alone sees
# this; sign-off reads the SDC. Other endpoints are repaired on extracted
# parasitics in the ECO stage. A margin just under 0 (-1 fs) stops the repair
# from padding endpoints that meet hold narrowly (run 15: part of 2,358
# buffers at this step); the ECO stage pads them on extracted wires instead.
# Release 1.4 sets ROUTE_SRAM_HOLD_MARGIN to 0: its clock plan keeps 20 ps
# of hold at the SRAM inputs at the tree, and the ECO stage repairs hold on
# extracted wires; run 47 paid 1,792 buffers at SRAM inputs at this step.
set sram_hold_margin [expr {[info exists ::env(ROUTE_SRAM_HOLD_MARGIN)] ? $::env(ROUTE_SRAM_HOLD_MARGIN) : 20}]
set sram_clk_pins [get_pins -of_objects [get_cells -hier *u_macro] -filter "name==clk"]
if {[llength $sram_clk_pins] != 18} { error "route: found [llength $sram_clk_pins] of 18 SRAM clock pins" }
set_clock_uncertainty -hold [expr {10 + $sram_hold_margin}] $sram_clk_pins
# HOLD_MISSED_ONLY=1 (release 1.6): the margin under 0 still lets the repair
# pad ends that meet hold; -hold_missed_only stops it (flow/cts_lowpower.tcl)
set hold_missed_only [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) ? {-hold_missed_only} : {}}]
repair_timing -hold -hold_margin -0.001 {*}$hold_missed_only
set_clock_uncertainty -hold 10 $sram_clk_pins

# Repair the slew that hold buffers on long wires left
# Run 13 had three hold buffers' outputs at up to 0.409 ns at SS.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/6_route.congestion_repair.rpt

# Report timing on global routes
estimate_parasitics -global_routing
read_constraints_on_wires
set stage 6_groute
source flow/report.tcl
write_db $build/6_groute.odb
# A trial stops here (ROUTE_GLOBAL_ONLY=1): ideas are judged on global routes
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  puts "route: global route only, done"
  exit
}

# Route in detail
detailed_route -output_drc $build/6_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/6_route.antenna.rpt

# Save
write_db $build/6_route.odb
puts "route: done"
