# Port registers held near the mean clock arrival on the routed wires
# Hand edits for the ECO stage (ECO_EDITS, flow/eco.tcl), release 1.5.
# Sign-off's clocks check holds each register on a port path within 5% of the
# period of the mean clock arrival over every register of clk, the arrivals
# midway between early and late, at SS, TT and FF: 45 ps at 900 ps. The tree
# stage sets the port registers on placed wires, and the repairs after it move
# them: on run 64 four were 48.1 to 72.2 ps late at SS. Here, on the extracted
# wires, each port register more than ECO_PORT_LATE_PS late at SS gets a BUFx8
# of its own beside it, fed from the net up its branch (up to its gate's
# output net when a gate stands on it) whose arrival brings it nearest the
# mean. The wires of the nets it leaves and joins are dropped, so that the
# stage routes them again.
# ECO_PORT_PER_NET, where set, caps the buffers hung from one net. Each BUFx8
# loads the net it hangs from and makes its other registers later: on run 88
# (release 1.6) the 259 port registers under u_port_r's pin gate were 31 to
# 37 ps late, each hang from the gate's output net made the rest 0.8 ps later,
# and 263 hangs took them to 180 ps late. Registers past the cap are left as
# they are, for sign-off's clocks check to judge.
source flow/port_regs.tcl
set late_limit $::env(ECO_PORT_LATE_PS)
set per_net [expr {[info exists ::env(ECO_PORT_PER_NET)] ? $::env(ECO_PORT_PER_NET) : 0}]
set hung_from [dict create]
# ECO_PORT_EARLY_PS, where set, treats early registers too: one more than
# that many ps before the mean gets a BUFx8 of its own from its own net, one
# buffer deeper, if that brings it nearer the mean. Sign-off's clocks check
# failed run 89 (release 1.7) on u_port_ar.valid_q, 47.2 ps early against the
# bound of 45 ps; the tree stage had hung it on an early buffer.
set early_limit [expr {[info exists ::env(ECO_PORT_EARLY_PS)] ? $::env(ECO_PORT_EARLY_PS) : ""}]
# ECO_PORT_EARLY_GROUP=1 hangs the early registers of one leaf net together,
# on one BUFx8 fed from that net, in place of one buffer each under the cap.
# Run 91 (release 1.6) left 73 registers of u_port_ent.data_q 55 to 64 ps
# early at SS on the ECO's arrivals: their leaf nets had reached the cap of 4
# hangs, and sign-off's clocks check failed at 59.7 ps against 45 ps. One
# buffer takes the group's pins off the leaf net and adds one load to it, so
# the hang does not make the net's other loads later, as a late hang up the
# branch does.
set early_group [expr {[info exists ::env(ECO_PORT_EARLY_GROUP)] && $::env(ECO_PORT_EARLY_GROUP)}]
set early_groups [dict create]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# The stage loads SS and FF together, and a pin's early arrival is then FF's:
# the edits go by late arrivals at SS, against the mean late arrival of every
# flop of clk (sign-off leaves clock gates and macros out of its mean too).
# With 5% early and late derates the late gap is 5% over the midway one.
proc late_arrival {pin_name} { return [get_property [get_pins $pin_name] arrival_max_rise] }
proc mean_late_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} { error "eco_port_skew: no flop of clk" }
  return [expr {$sum / $count}]
}

# The nets up a register's clock branch, leaf first: each net whose driver is
# a clock buffer, then the net that a clock gate drives, where the climb stops
proc branch_up {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq "" || [llength [$net getBTerms]]} { return $nets }
    set inst [$driver getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend nets [list $net $driver]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [list $net $driver]
      return $nets
    } else {
      return $nets
    }
  }
}

set mean [mean_late_arrival]
set arrivals [port_register_arrivals clk 1]
set hung 0
# Each candidate is timed: the new nets are estimated from placement, and the
# stage's extraction ($build/8_eco.spef) is read again for every other net.
# An estimate of the buffer and its wire alone missed by up to 46 ps (run 66's
# first pass, pix_ready_q).
dict for {pin late} $arrivals {
  set arrival [late_arrival $pin]
  set early [expr {$early_limit ne "" && $mean - $arrival > $early_limit}]
  if {$arrival - $mean <= $late_limit && !$early} continue
  set inst [$block findInst [file dirname $pin]]
  set iterm [$inst findITerm CLK]
  if {$early && $early_group} {
    dict lappend early_groups [[$iterm getNet] getName] $pin
    continue
  }
  set candidates {}
  set branch [branch_up $iterm]
  foreach candidate [expr {$early ? [lrange $branch 0 0] : [lrange $branch 1 end]}] {
    set name [[lindex $candidate 0] getName]
    if {$per_net && [dict exists $hung_from $name] && [dict get $hung_from $name] >= $per_net} continue
    lappend candidates $candidate
  }
  if {![llength $candidates]} {
    puts [format "eco_port_skew: %s is %.1f ps late and its branch has no net to climb, or none under the cap; left as it is" $pin [expr {$arrival - $mean}]]
    continue
  }
  set old [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_eco_port[incr hung]]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_eco_port$hung]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm Y] connect $leaf
  set input [$buffer findITerm A]
  set best ""
  set best_gap [expr {abs($arrival - $mean)}]
  foreach candidate $candidates {
    set net [lindex $candidate 0]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner $build/8_eco.spef }
    set at [late_arrival $pin]
    puts [format "eco_port_skew: %s from %s late at %.1f ps" $pin [$net getName] $at]
    if {abs($at - $mean) < $best_gap} { set best $net; set best_gap [expr {abs($at - $mean)}] }
  }
  $input disconnect
  if {$best eq ""} {
    $iterm disconnect
    $iterm connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr hung -1
    puts [format "eco_port_skew: %s is %.1f ps after the mean and no net on its branch comes nearer it; left as it is" $pin [expr {$arrival - $mean}]]
    continue
  }
  $input connect $best
  dict incr hung_from [$best getName]
  if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
  if {[$best getWire] ne "NULL"} { odb::dbWire_destroy [$best getWire] }
  puts [format "eco_port_skew: %s %s at %.1f ps, %.1f ps after the mean %.1f ps: on clkbuf_eco_port%d from %s, %.1f ps from the mean" \
    $pin [expr {$early ? "early" : "late"}] $arrival [expr {$arrival - $mean}] $mean $hung [$best getName] $best_gap]
}

# The early groups, one BUFx8 a leaf net, beside the group's register nearest
# its centre; kept only if the group's worst gap to the mean falls
set groups_hung 0
dict for {net_name pins} $early_groups {
  set net [$block findNet $net_name]
  set sum_x 0.0
  set sum_y 0.0
  set old_worst 0.0
  foreach pin $pins {
    set box [[$block findInst [file dirname $pin]] getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
    set old_worst [expr {max($old_worst, abs([dict get $arrivals $pin] - $mean))}]
  }
  set cx [expr {$sum_x / [llength $pins]}]
  set cy [expr {$sum_y / [llength $pins]}]
  set near ""
  set near_d 0.0
  foreach pin $pins {
    set box [[$block findInst [file dirname $pin]] getBBox]
    set d [expr {abs([$box xMin] - $cx) + abs([$box yMin] - $cy)}]
    if {$near eq "" || $d < $near_d} { set near $box; set near_d $d }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_eco_port_group[incr groups_hung]]
  $buffer setLocation [$near xMin] [$near yMin]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_eco_port_group$groups_hung]
  $leaf setSigType CLOCK
  foreach pin $pins {
    set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  foreach corner {ss ff} { read_spef -corner $corner $build/8_eco.spef }
  set new_worst 0.0
  foreach pin $pins { set new_worst [expr {max($new_worst, abs([late_arrival $pin] - $mean))}] }
  if {$new_worst >= $old_worst} {
    foreach pin $pins {
      set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    incr groups_hung -1
    puts [format "eco_port_skew: %d early registers on %s, worst %.1f ps from the mean %.1f ps, %.1f ps on a buffer of their own; left as they are" \
      [llength $pins] $net_name $old_worst $mean $new_worst]
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts [format "eco_port_skew: %d early registers on %s, worst %.1f ps from the mean %.1f ps: on clkbuf_eco_port_group%d, worst %.1f ps from the mean" \
    [llength $pins] $net_name $old_worst $mean $groups_hung $new_worst]
}

estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/8_eco.spef }
global_connect
puts "eco_port_skew: $hung port registers hung on buffers of their own, $groups_hung groups of early registers on shared buffers"
