# Clock tree of release 1.4
# Release 1.0's tree (flow/cts.tcl), with the SRAM clock gates placed beside
# their macros first and the SRAM clock plan (flow/clock_plan.tcl) in place
# of release 1.2's early clocks for the coefficient buffers.
source flow/setup.tcl
read_db $build/4_place.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/clock_hang.tcl

# Each SRAM's clock gate and its flop of the access before stand just above
# or below the macro, at the clock pin's x, on the horizontal edge nearer the
# pin, so that the gated clock runs a few microns and the gate's branch is the
# macro's own. (Beside the pin's own edge, run 41's legaliser moved u_ls_yf0's
# gate 30 um, since the 15 um channel between u_ls_yf0 and u_ls_yf1 has no
# free row; its pin then had 70.8 ps of slew at SS.) A gate that stands in a
# region joins the region's group, so that the legaliser keeps it there.
# The gate drives the macro's 25 fF clock pin: synthesis's ICGx1 gave it
# 112 ps of slew at SS (run 41), so it takes the LVT ICGx4, the drive of the
# tree's own LVT buffers; the tree builder may size it further.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Placement's setup repair also mends hold, with ideal clocks, and with the
# SRAM hold checks at 72.5 ps it put 610 buffers at SRAM inputs (run 47).
# The clock plan below sets the macros' clocks, so those buffers go here and
# the repair after the plan decides on propagated clocks.
set placement_hold {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend placement_hold [$inst getName] }
}
if {[llength $placement_hold]} { remove_buffers {*}$placement_hold }
puts "cts_lowpower: [llength $placement_hold] hold buffers of placement removed"

set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set wrapper [string range [$inst getName] 0 end-8]
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set upper [expr {$pin_y - [$macro_box yMin] > [$macro_box yMax] - $pin_y}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach name [list $wrapper.u_icg.u_cell "$wrapper.ce_q\$_DFF_P_"] {
    set cell [$block findInst $name]
    if {$cell eq "NULL"} { error "cts_lowpower: no instance $name" }
    if {[string match *u_icg.u_cell $name]} { $cell swapMaster $gate_master }
    set height [[$cell getMaster] getHeight]
    set y [expr {$upper ? [$macro_box yMax] + 2 * $dbu : [$macro_box yMin] - 2 * $dbu - $height}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    join_region $cell $x $y
    incr moved_gates
  }
}
detailed_placement
puts "cts_lowpower: $moved_gates SRAM clock gates and flops placed beside their macros' clock pins"

# Price clock wires as M5
# The platform's clock estimate is 51 ohm/um; the trunks route on M5 at 19.
set_wire_rc -clock -layer M5

# Build one tree per clock, slew bounded for 60 ps at TT
# The skew bound stays at release 1.0's 40 ps. The builder keeps back 56 ps of
# it for cells, legalising and routing (CTS-0911 suggests about 68 ps); run 50
# set 70 ps and got a tree of 269 to 372 ps, skew 102.9 ps, and 7,395 hold
# buffers at this stage, against run 49's 4,102.
# The SRAM clock pins are sinks of the register tree, balanced with the flops
# (run 12: 351 to 380 ps at SS). LVT buffers: the RVT tree of run 6 was 461 ps
# deep at SS. Leaves of 12 sinks within 20 um: with the default clusters of 25
# to 40, 567 clock pins had over 75 ps at SS.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -max_slew 50 -max_skew 40 -apply_ndr none

# The SRAM clock plan, timed as the repair below will time it: with the
# constraints read again for the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
# The port step comes before the SRAM plan, so that the plan times the
# macros against the clocks that the port step leaves (run 51 did it after).
# Registers on port paths of clk, held to the mean of every register
# Sign-off's clocks check holds each register on a port path within 50 ps of
# the mean clock arrival over all registers of clk (mean_clock_arrival, from
# sign-off's SDC helper), at every corner. Release 1.2 balanced the port flops
# against their own mean; on release 1.4's tree that left 355 of 750 port
# registers more than 50 ps after the all-register mean at SS (run 48), the
# axi_rdata flops behind u_port_r's gate 80 ps after it. The set is sign-off's:
# the chains' first and last flops count, since scan_in and scan_out are timed
# in functional mode. An ungated register more than 20 ps after the mean gets
# a buffer of its own beside it, fed from the net up its branch that brings it
# nearest the mean. Behind a clock gate the gate's clock pin gets it, once a
# gate, so that its whole group moves, but only for a register more than 40
# ps after the mean: a unit's gate carries thousands of flops, most of them
# off the ports, and a chain's end flop 28 to 37 ps late (run 49's first try,
# in u_rec, u_itx, u_refetch and u_egress) is inside sign-off's 50 ps.
source flow/port_regs.tcl
source flow/clock_hang.tcl
set hang_slew 60.0
# Time the tree on placed wires first (run 52 read the arrivals without them)
estimate_parasitics -placement
set arrivals [port_register_arrivals clk 1]
set mean [mean_clock_arrival clk ss]
puts [format "cts_lowpower: %d registers on port paths of clk; mean late arrival of every register at SS %.1f ps" [dict size $arrivals] $mean]
set moved 0
set gates_done {}
# A gate's group is hung when a port register behind it is this late, in ps
# (release 1.5 sets port_gate_late_ps: sign-off's bound is 5% of the period)
if {![info exists ::port_gate_late_ps]} { set ::port_gate_late_ps 40.0 }
set port_gate_late_ps $::port_gate_late_ps
# Release 1.5 (flow/cts_fast.tcl sets port_units and port_input_early_ps):
# each unit is a list of clock gates whose groups trade data on short paths,
# the first the input registers' gate, the others the FIFO entries that these
# write. The first gate is hung so that its port registers' mean arrival comes
# port_input_early_ps before the mean of every register, and the others are
# put on the same new clock net, so that the short paths between the groups
# keep their skew (runs 60 and 63 moved the first gate alone and put 1,830 and
# 1,035 hold buffers on the paths into the entries).
proc move_to_net {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  # Drop the leaf buffers left with no load, as hang_on_buffer does
  while {[llength [$old getITerms]] == 1 && [set driver [clock_driver $old]] ne ""} {
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $up
  }
}
if {[info exists ::port_units]} {
  foreach unit $::port_units {
    set lead [$block findInst [lindex $unit 0]]
    if {$lead eq "NULL"} { error "cts_lowpower: no clock gate [lindex $unit 0]" }
    set gclk_net [[$lead findITerm GCLK] getNet]
    set group {}
    dict for {pin arrival} $arrivals {
      set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
      while {$net ne $gclk_net && [set driver [clock_driver $net]] ne ""} { set net [[$driver findITerm A] getNet] }
      if {$net eq $gclk_net} { dict set group $pin $arrival }
    }
    if {![dict size $group]} { error "cts_lowpower: no port register behind [lindex $unit 0]" }
    set sum 0.0
    dict for {pin arrival} $group { set sum [expr {$sum + $arrival}] }
    set group_mean [expr {$sum / [dict size $group]}]
    set measured ""
    dict for {pin arrival} $group {
      if {$measured eq "" || abs($arrival - $group_mean) < abs([dict get $group $measured] - $group_mean)} { set measured $pin }
    }
    set target [expr {$mean - $::port_input_early_ps + [dict get $group $measured] - $group_mean}]
    set box [$lead getBBox]
    set ::hang_at_driver [expr {[info exists ::env(PORT_UNIT_AT_DRIVER)] && $::env(PORT_UNIT_AT_DRIVER)}]
    set reached [hang_on_buffer [$lead findITerm CLK] $measured $target port[incr moved] [$box xMin] [$box yMin]]
    set ::hang_at_driver 0
    lappend gates_done {*}$unit
    if {$reached eq ""} {
      puts [format "cts_lowpower: unit %s: no net brings its %d port registers nearer %.1f ps; left as it is" [lindex $unit 0] [dict size $group] [expr {$mean - $::port_input_early_ps}]]
      continue
    }
    set net [[$lead findITerm CLK] getNet]
    foreach name [lrange $unit 1 end] {
      set gate [$block findInst $name]
      if {$gate eq "NULL"} { error "cts_lowpower: no clock gate $name" }
      move_to_net [$gate findITerm CLK] $net
    }
    estimate_parasitics -placement
    puts [format "cts_lowpower: unit %s on %s with %d gates: its %d port registers' mean late arrival %.1f ps to %.1f ps (mean of every register %.1f ps)" \
      [lindex $unit 0] [$net getName] [llength $unit] [dict size $group] $group_mean \
      [expr {[late_arrival $measured] - [dict get $group $measured] + $group_mean}] $mean]
  }
  set arrivals [port_register_arrivals clk 1]
}
dict for {pin arrival} $arrivals {
  if {$arrival <= $mean + 20.0} continue
  set inst [$block findInst [file dirname $pin]]
  set iterm [$inst findITerm CLK]
  if {![llength [branch_nets $iterm]]} {
    if {$arrival <= $mean + $port_gate_late_ps} continue
    # Behind a clock gate: hang the gate's clock pin, once
    set gate ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    while {$gate ne "" && [string match clkbuf_* [$gate getName]]} {
      set up [[$gate findITerm A] getNet]
      set gate ""
      foreach other [$up getITerms] { if {[$other isOutputSignal]} { set gate [$other getInst] } }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      puts [format "cts_lowpower: %s is %.1f ps late and no gate or buffer branch was found; left as it is" $pin [expr {$arrival - $mean}]]
      continue
    }
    if {[$gate getName] in $gates_done} continue
    lappend gates_done [$gate getName]
    set gate_clk [$gate findITerm CLK]
    if {![llength [branch_nets $gate_clk]]} {
      puts [format "cts_lowpower: %s is %.1f ps late behind %s, whose clock has no buffer branch; left as it is" $pin [expr {$arrival - $mean}] [$gate getName]]
      continue
    }
    set box [$gate getBBox]
    set reached [hang_on_buffer $gate_clk $pin $mean port[incr moved] [$box xMin] [$box yMin]]
    if {$reached eq ""} continue
    puts [format "cts_lowpower: gate %s on clkbuf_port%d_early: %s late arrival %.1f ps to %.1f ps (mean %.1f ps)" [$gate getName] $moved $pin $arrival $reached $mean]
    continue
  }
  set box [$inst getBBox]
  set reached [hang_on_buffer $iterm $pin $mean port[incr moved] [$box xMin] [$box yMin]]
  if {$reached eq ""} continue
  puts [format "cts_lowpower: %s on clkbuf_port%d_early, late arrival %.1f ps to %.1f ps (mean %.1f ps)" $pin $moved $arrival $reached $mean]
}

source flow/clock_plan.tcl
set handle [open $build/5_cts.clock_plan.txt w]
puts $handle $plan_report
close $handle

# Stitch the scan chains again, leaf by leaf, before hold repair, with each
# chain's first and last clk flops taken near the mean clock arrival
set ::restitch_ends_near_mean 1
source flow/scan_restitch.tcl

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# Repair setup, then hold at FF
# HOLD_MISSED_ONLY=1 (release 1.6) buffers only the ends that miss the
# margin: by default the repair also pads ends that meet it (run 94's tree:
# u_cb0.u_macro/wd_in[10] met hold by 15.5 ps at FF and took five buffers,
# 106 ps more)
set hold_missed_only [expr {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) ? {-hold_missed_only} : {}}]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5 {*}$hold_missed_only

# Repair hold on the shift paths too
# With scan_en at 1 every flop takes SI. Hold is checked on one edge, so the
# functional clocks serve for the tester's 10 ns.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 5 {*}$hold_missed_only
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
puts "cts_lowpower: done"
