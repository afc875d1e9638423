# Clock tree
source flow/setup.tcl
read_db $build/4_place.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Price clock wires as M5
# The platform's clock estimate is 51 ohm/um; the trunks route on M5 at 19.
set_wire_rc -clock -layer M5

# Build one tree per clock, slew bounded for 60 ps at TT
# The SRAM clock pins are sinks of the register tree, balanced with the flops
# (run 12: 351 to 380 ps at SS). LVT buffers: the RVT tree of run 6 was 461 ps
# deep at SS. Leaves of 12 sinks within 20 um: with the default clusters of 25
# to 40, 567 clock pins had over 75 ps at SS.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -max_slew 50 -max_skew 40 -apply_ndr none

# Release 1.2: clock the coefficient buffers early
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) eq "margin"} {
  source flow/cts_margin.tcl
}

# Stitch the scan chains again, leaf by leaf, before hold repair
source flow/scan_restitch.tcl

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Repair setup, then hold at FF
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Repair hold on the shift paths too
# With scan_en at 1 every flop takes SI. Hold is checked on one edge, so the
# functional clocks serve for the tester's 10 ns.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew -setup > $build/5_cts.skew.rpt
report_clock_skew -hold >> $build/5_cts.skew.rpt
set stage 5_cts
source flow/report.tcl
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build/5_cts.setup.rpt
report_checks -path_delay min -group_path_count 3 > $build/5_cts.hold.rpt

# Save
write_db $build/5_cts.odb
write_def $build/5_cts.def
puts "cts: done"
