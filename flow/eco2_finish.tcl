# Timing of release 1.3's metal-only ECO on extracted wires, and its outputs
# The edit stage (flow/eco2.tcl) changed only wires and spare pins. This
# stage extracts the routed layout, reports both corners and the worst paths
# through each new net, and writes the database, DEF and netlist. It repairs
# nothing: a repair may use spare cells and wire only, and would be a hand
# edit in the edit stage.
source flow/setup.tcl
read_db $build/9_eco2_edit.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Extract the routed wires, as the release 1.2 ECO stage does (flow/eco.tcl)
foreach {via kohm} {V1 1.72e-2 V2 1.72e-2 V3 1.72e-2 V4 1.18e-2 V5 1.18e-2 V6 8.2e-3 V7 8.2e-3 V8 6.3e-3} {
  [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco2.spef
foreach corner {ss ff} { read_spef -corner $corner $build/9_eco2.spef }

set stage 9_eco2
source flow/report.tcl
report_checks -path_delay max -group_path_count 3 -corner ss -fields {slew cap fanout} > $build/9_eco2.setup.rpt
report_checks -path_delay min -group_path_count 3 -corner ff > $build/9_eco2.hold.rpt

# Worst setup (SS) and hold (FF) through every net whose pins the edit
# changed, the crossing into the new synchroniser and the moved scan links
# among them. Tie nets and the clock leaf carry no data. This session loads
# the functional mode; shift is judged by sign-off's slack check, one mode a
# run.
set handle [open $build/eco2_touched.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $build/9_eco2.new_wires.txt w]
puts $handle "# mode func; setup at ss, hold at ff; slack in ps"
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match spare_*_tie_lo $name] || [$net getSigType] eq "CLOCK" || [string match clknet_* $name]} continue
  foreach {delay corner} {max ss min ff} {
    set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "unconstrained"}]
    puts $handle [format "%-30s %-4s %-3s %s" $name $delay $corner $slack]
  }
}
close $handle
set new_nets [lsort [lmap net [$block getNets] {expr {[string match eco2_* [$net getName]] ? [$net getName] : [continue]}}]]
report_checks -through [get_nets $new_nets] -path_delay max -corner ss -group_path_count 5 -fields {slew cap} > $build/9_eco2.new_setup.rpt
report_checks -through [get_nets $new_nets] -path_delay min -corner ff -group_path_count 5 > $build/9_eco2.new_hold.rpt

# Slew, load and fanout limits of the Liberty at SS, on the whole layout
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/9_eco2.limits.rpt

write_db $build/9_eco2.odb
write_def $build/recon.def
write_verilog $build/recon.final.v
puts "eco2 finish: done"
