# ECO on the routed database: hold and setup on extracted parasitics
# Global-route estimates miss hold both ways; repairing every endpoint with a
# margin there cost run 14 8,647 buffers. This stage extracts the routed wires,
# repairs only the endpoints that the extraction shows short, and routes the
# change incrementally. ECO_EDITS may name a Tcl file of hand edits
# (eco/NAME.tcl), applied before the repair.
source flow/setup.tcl
read_db $build/7_final.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Extract the routed wires
# The technology LEF has no via resistance: take the platform's (setRC.tcl,
# in kohm) in ohms. One extraction serves both corners, whose Liberty differs.
foreach {via kohm} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3} {
  [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
# Release 1.5 (SDC_AFTER_WIRES=1) reads the SDC again on the extracted wires,
# so that the port budgets count from the register that sign-off picks
# (flow/route.tcl)
proc read_constraints_on_wires {} {
  if {[info exists ::env(SDC_AFTER_WIRES)] && $::env(SDC_AFTER_WIRES)} { read_constraints $::sdc_func }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build/8_eco.spef }
read_constraints_on_wires

# Report timing before the change
set stage 8_eco_before
source flow/report.tcl

# Open the routing for incremental change
# A full global route first gives the incremental one every net's usage.
remove_fillers
global_route
global_route -start_incremental

# Note every cell, and lock the placed ones, so only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Apply hand edits, if any
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  puts "eco: edits from $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
}

# Repair hold in both modes, then setup, on the extracted wires
# 3 ps stays in hand for the new buffers' own wires, which the repair
# estimates. Shift paths are repaired with scan_en at 1, as at the tree.
# Release 1.5 keeps 6 ps (ECO_HOLD_MARGIN): on run 64 this stage's extraction
# left u_port_ent.entry0_q[110] into u_ingress.mb[566] at +3.1 ps at FF, and
# sign-off's at -0.5 ps.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
# HOLD_MISSED_ONLY=1 (release 1.6): buffer only the ends that miss the margin
# (flow/cts_lowpower.tcl)
set hold_missed_only [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) ? {-hold_missed_only} : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_missed_only
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_missed_only
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0

# Legalize the new cells and free the old ones
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Drop the wires of nets whose pins changed or moved
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $changed cells new, resized or moved; $touched nets to route again"

# Route the change
global_route -end_incremental
detailed_route -output_drc $build/8_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/8_eco.antenna.rpt

# Fill again, in each flavour's own fill
set fill {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill
global_connect
check_placement -verbose

# Report timing after the change, on a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build/8_eco.spef }
read_constraints_on_wires
set stage 8_eco
source flow/report.tcl
report_checks -path_delay max -group_path_count 3 -corner ss -fields {slew cap fanout} > $build/8_eco.setup.rpt
report_checks -path_delay min -group_path_count 3 -corner ff > $build/8_eco.hold.rpt

# Save the final database, DEF and netlist
write_db $build/8_eco.odb
write_def $build/recon.def
write_verilog $build/recon.final.v
puts "eco: done"
