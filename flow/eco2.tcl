# Metal-only ECO of release 1.3 on release 1.2's routed database (run 36)
# The patch is release 1.3's two RTL mends (eco/eco2/rtl), written here gate
# for gate in the spare cells' kinds; sign-off's equivalence check proves the
# result against the resynthesised patched RTL. No cell is added, removed,
# moved or resized, and fill stays: spares are renamed and their pins move
# from the tie nets to the nets below. Only the nets whose pins changed are
# routed again.
source flow/setup.tcl
read_db $::env(ECO2_START)
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set eco2_touched {}
source flow/eco2_spares.tcl

# Note every cell's master and place, to prove at the end that none changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Open the routing for incremental change
# A full global route first gives the incremental one every net's usage.
global_route
global_route -start_incremental

# --- Mend 1: the core takes AXI_ATTR only with the fetch idle (review R1) ---
# RTL: attr_req_take = attr_req_sync & (fetch_idle | attr_ack_q), where
# fetch_idle is u_refetch's outstanding == 0. In gates:
#   fetch_busy = NAND2(AND4 of outstanding[3:0]'s QN, outstanding[4]'s QN)
#   take       = AOI22(~req_sync, ~req_sync, fetch_busy, ~attr_ack_q)
# and every load of req_sync (the inverter after the synchroniser) moves to take.
set count_low {}
# The database keeps the netlist's escaped brackets in register names
foreach bit {0 1 2 3} { lappend count_low [eco2_pin_net [eco2_flop "u_refetch.outstanding\\\[$bit\\\]"] QN] }
set count_top [eco2_flop {u_refetch.outstanding\[4\]}]
set low_zero {}
foreach iterm [[lindex $count_low 0] getITerms] {
  set inst [$iterm getInst]
  if {![string match AND4* [[$inst getMaster] getName]]} continue
  set inputs [lsort [lmap pin {A B C D} {[eco2_pin_net $inst $pin] getName}]]
  if {$inputs eq [lsort [lmap net $count_low {$net getName}]]} { lappend low_zero [eco2_pin_net $inst Y] }
}
if {[llength $low_zero] != 1} { error "eco2: [llength $low_zero] AND4 gates decode outstanding\[3:0\] == 0" }
set fetch_busy [eco2_gate eco2_fetch_busy eco2_fetch_busy_y nand2 [eco2_centre $count_top] \
  [list A [lindex $low_zero 0] B [eco2_pin_net $count_top QN]]]

set req_stage2 [eco2_flop u_ahb.u_core.u_sync_attr_req.stage2_q]
set ack        [eco2_flop u_ahb.u_core.attr_ack_q]
set req_sync   [eco2_inverted [eco2_pin_net $req_stage2 QN]]
set core       [eco2_centre $ack]

# The fetch lies about 230 um west of the register file's core side. A NAND2
# alone drove that wire with a 519 ps slew at SS (trial of this stage), so
# two spare buffers repeat it, at a third and two thirds of the way.
lassign [eco2_centre $count_top] x0 y0
lassign $core x1 y1
foreach part {1 2} {
  set x [expr {$x0 + ($x1 - $x0) * $part / 3}]
  set y [expr {$y0 + ($y1 - $y0) * $part / 3}]
  set fetch_busy [eco2_gate eco2_fetch_busy_$part eco2_fetch_busy_${part}_y buf [list $x $y] [list A $fetch_busy]]
}
set take [eco2_gate eco2_attr_req_take eco2_attr_req_take_y aoi22 $core \
  [list A1 [eco2_pin_net $req_stage2 QN] A2 [eco2_pin_net $req_stage2 QN] B1 $fetch_busy B2 [eco2_pin_net $ack QN]]]
foreach iterm [$req_sync getITerms] {
  if {[$iterm isInputSignal]} { eco2_connect [$iterm getInst] [[$iterm getMTerm] getName] $take }
}

# --- Mend 2: the error toggle waits for the fabric's reference (weakness 16) ---
# RTL: caught_up = (error_toggle_q == error_ack_sync);
#      fire = (error_event | error_pend_q) & caught_up;
#      error_toggle_q <= ~rst & (error_toggle_q ^ fire);
#      error_pend_q   <= ~rst & (error_event | error_pend_q) & ~caught_up.
# error_event is u_seq.error_event_q. In gates, with each flop's QN:
#   ack stage 1  = flop(ref), stage 2 = flop(INV(stage 1 QN))
#   caught_up_n  = XOR2(toggle QN, stage 2 QN)
#   fire         = AOI22(event QN, pend QN, caught_up_n, caught_up_n)
#   fire_n       = INV(fire), for the toggle's next-state gate
#   pend_hold    = NAND2(~rst, caught_up_n)
#   pend next    = AOI22(pend_hold, pend_hold, event QN, pend QN)
set toggle [eco2_flop u_ahb.u_core.error_toggle_q]
set event  [eco2_flop u_seq.error_event_q]
set ref    [eco2_flop u_ahb.error_toggle_ref_q]
set leaf   [eco2_pin_net $toggle CLK]
set toggle_n [eco2_pin_net $toggle QN]
set event_n  [eco2_pin_net $event QN]
set event_p  [eco2_inverted $event_n]
set ref_p    [eco2_inverted [eco2_pin_net $ref QN]]

# The toggle's next-state gate reads the event in both polarities and the
# core reset in its own: the reset is the input net that is neither.
set next [eco2_driver [eco2_pin_net $toggle D]]
set reset_n {}
foreach iterm [$next getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net ni [list $event_p $event_n $toggle_n] && [$net getName] ne [[eco2_inverted $toggle_n] getName]} {
    lappend reset_n [$net getName]
  }
}
set reset_n [lsort -unique $reset_n]
if {[llength $reset_n] != 1} { error "eco2: the toggle's next-state gate reads [llength $reset_n] other nets: $reset_n" }
set reset_n [$block findNet [lindex $reset_n 0]]

# The synchroniser's first stage stays off the chains, as every first stage
# does; its scan inputs stay on the tie net. It takes the toggle's clock leaf.
set between [list [expr {([lindex [eco2_centre $ref] 0] + [lindex $core 0]) / 2}] [expr {([lindex [eco2_centre $ref] 1] + [lindex $core 1]) / 2}]]
set stage1 [eco2_gate {u_ahb.u_core.u_sync_error_ack.stage1_q$_DFF_P_} eco2_error_ack_stage1_n flop $between \
  [list D $ref_p CLK $leaf]]
set stage1_p [eco2_gate eco2_error_ack_stage1 eco2_error_ack_stage1_y inv $core [list A $stage1]]
set stage2 [eco2_gate {u_ahb.u_core.u_sync_error_ack.stage2_q$_DFF_P_} eco2_error_ack_sync_n flop $core \
  [list D $stage1_p CLK $leaf]]
set caught_up_n [eco2_gate eco2_error_caught_up_n eco2_error_caught_up_n_y xor2 $core [list A $toggle_n B $stage2]]

# The pending flop: its QN is needed before its D gate exists
set pend_inst [eco2_take flop {*}$core {u_ahb.u_core.error_pend_q$_DFF_P_}]
set pend_n [eco2_new_net eco2_error_pend_n]
eco2_connect $pend_inst QN $pend_n
eco2_connect $pend_inst CLK $leaf
set fire   [eco2_gate eco2_error_fire eco2_error_fire_y aoi22 $core [list A1 $event_n A2 $pend_n B1 $caught_up_n B2 $caught_up_n]]
set fire_n [eco2_gate eco2_error_fire_n eco2_error_fire_n_y inv $core [list A $fire]]
set hold   [eco2_gate eco2_error_pend_hold eco2_error_pend_hold_y nand2 $core [list A $reset_n B $caught_up_n]]
set pend_d [eco2_gate eco2_error_pend_next eco2_error_pend_next_y aoi22 $core [list A1 $hold A2 $hold B1 $event_n B2 $pend_n]]
eco2_connect $pend_inst D $pend_d

# The toggle's next state reads fire where it read the event
set moved 0
foreach iterm [$next getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq $event_p} { eco2_connect $next $pin $fire; incr moved }
  if {[$iterm getNet] eq $event_n} { eco2_connect $next $pin $fire_n; incr moved }
}
if {$moved != 2} { error "eco2: the toggle's next-state gate read the event on $moved pins, not 2" }

# Stage 2 and the pending flop join the chains on their clock leaf
eco2_scan [$block findInst {u_ahb.u_core.u_sync_error_ack.stage2_q$_DFF_P_}] $leaf
eco2_scan $pend_inst $leaf
puts "eco2: [dict size $eco2_used] spare cells used"
foreach {spare facts} $eco2_used { [$block findInst [lindex $facts 0]] setDoNotTouch 1 }

# Prove that no cell changed master, place or orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {spare facts} $eco2_used { if {[lindex $facts 0] eq $name} { set name $spare } }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco2: cell [$inst getName] is new or changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} { error "eco2: $changed cells changed; the change must be metal-only" }

# Drop the wires of the nets whose pins changed, and route them again
set rerouted 0
foreach name [lsort -unique $eco2_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco2: [llength [lsort -unique $eco2_touched]] nets changed, $rerouted of them had wires"
global_route -end_incremental
detailed_route -output_drc $build/9_eco2.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/9_eco2.antenna.rpt

# Save the changed database, the nets whose pins changed and the spares used,
# for the next stage
set handle [open $build/eco2_touched.txt w]
foreach name [lsort -unique $eco2_touched] { puts $handle $name }
close $handle
write_db $build/9_eco2_edit.odb
set handle [open $build/eco2_spares_used.csv w]
puts $handle "spare,cluster,kind,function,distance_um"
dict for {spare facts} $eco2_used {
  lassign $facts name kind cluster distance
  puts $handle [format "%s,%d,%s,%s,%.1f" $spare $cluster $kind $name [expr {$distance / 1000.0}]]
}
close $handle
puts "eco2: done"
