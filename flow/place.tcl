# Placement
source flow/setup.tcl
read_db $build/3_pdn.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Fence the units' clock gates beside the clk pin
# With every unit idle, only the short trunk to this cluster toggles. The fence
# ends 2 um short of any macro that it would reach. Gates of port data banks
# stay free, beside their ports, since their enables come from the pins.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set core [$block getCoreArea]
set fence [list [expr {$clk_x - 40 * $dbu}] [expr {[$core yMax] - 30 * $dbu}] [expr {$clk_x - 2 * $dbu}] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign $fence x0 y0 x1 y1
  if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] > $x0} {
    lset fence 2 [expr {[$box xMin] - 2 * $dbu}]
  }
}
set region [odb::dbRegion_create $block icg_cluster]
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region icg_cluster]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clkrst.* [$inst getName]]} {
    $group addInst $inst
    incr gates
  }
}
puts "place: $gates clock gates fenced in [lmap v $fence { expr {$v / double($dbu)} }] um"

# Keep the egress beside the pixel pins, under u_mbb_f
# It reads u_mbb_f's 256-bit words and drives the 256-bit pixel link on the
# east edge: a region 30 um wide along that edge, from the south edge to 2 um
# below u_mbb_f, keeps both buses under 60 um. The region is inclusive: loop
# filter cells may share it.
set mbbf_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_mbb_f* [$inst getName]]} { set mbbf_box [$inst getBBox] }
}
if {$mbbf_box eq ""} { error "place: no u_mbb_f macro" }
set egress_box [list [expr {[$core xMax] - 30 * $dbu}] [$core yMin] [$core xMax] [expr {[$mbbf_box yMin] - 2 * $dbu}]]
set region [odb::dbRegion_create $block egress]
odb::dbBox_create $region {*}$egress_box
set group [odb::dbGroup_create $region egress]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} { error "place: no u_egress cells to place" }
puts "place: $members egress cells in [lmap v $egress_box { expr {$v / double($dbu)} }] um"

# Release 1.2: regions of the coefficient path; releases 1.6 and 1.7 keep them
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) in {margin compact_trial compact wide_trial wide}} {
  source flow/place_margin.tcl
}

# Place globally
global_placement -timing_driven -routability_driven -density 0.50 -pad_left 1 -pad_right 1

# Drop the buffers that timing-driven placement left
# On the loop filter's controls of 500 loads it strung 60 buffers in a chain
# (run 7: -1138 ps); the repairs below rebuild the trees.
remove_buffers

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Add spare cells for metal-only ECOs; only a build with SPARES set gets them
source flow/spares.tcl
global_connect

# Buffer every port that switches, then repair slew, load and fan-out
# Both steps pass over nets under case analysis, so the test inputs are
# released for them: scan_en gets its buffer tree here.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup on placed wires
# Global placement leaves nets of 64 loads on one driver in the mc filters.
repair_timing -setup -setup_margin 0

# Legalize, then repair what legalizing cost
# In run 9 legalizing took the repaired +20 ps to -71 ps.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing, setup at SS and hold at FF
estimate_parasitics -placement
set stage 4_place
source flow/report.tcl
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build/4_place.setup.rpt
report_checks -path_delay min -group_path_count 3 > $build/4_place.hold.rpt
check_setup -verbose > $build/4_place.check_setup.rpt

# Save
write_db $build/4_place.odb
write_def $build/4_place.def

# Stop on an unconstrained endpoint or an input without delay
# The spare flops' clocks are tied low on purpose, so their pins alone are
# dropped from the unclocked ones.
set report [open $build/4_place.check_setup.rpt]
set text [read $report]
close $report
set tied [regexp -all -line {^\s+spare_\d+_flop/CLK$} $text]
regsub -all -line {^\s+spare_\d+_flop/CLK\n?} $text "" text
regsub "Warning: There are $tied unclocked register/latch pins.\n?" $text "" text
if {[string trim $text] ne ""} { error "place: check_setup is not clean:\n$text" }
puts "place: done"
