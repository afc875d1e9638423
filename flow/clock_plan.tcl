# Clock plan of the SRAMs (release 1.4)
# Sourced by flow/cts_lowpower.tcl after the tree is built, with the
# constraints read again for the built tree, before any repair. Each SRAM's
# clock passes through its wrapper's clock gate (u_icg.u_cell), which the tree
# clocks like a flop. The plan sets each macro's clock arrival against the
# flops that write it and the flops that take its read data
# ("Eidsvoll-RECON specification", section Release 1.4 power and area,
# Clock plan of the macros). Four slacks bound it, each worst over the
# macro's pins:
# 1. hold at the inputs, checked against 72.5 ps (the view's 50 ps made 45%
#    longer), at SS and FF: an earlier macro clock adds to it;
# 2. setup at the inputs (the writes) at SS with the 45% derate: an earlier
#    clock takes from it;
# 3. setup of the paths from the read data (the reads) at SS: an earlier
#    clock adds to it;
# 4. hold of the paths from the read data at the flops that take them, at SS
#    and FF: an earlier clock takes from it (run 45, which left it out, hung
#    most macros at the root and needed 8,900 hold buffers at the readers).
# The gate's clock pin stays on its leaf, or hangs on a BUFx8 of its own fed
# from a net up its branch: of these, the plan takes the one whose least
# margin over the guards below is the largest, timed on each. The slacks are
# measured, not foretold: the long wire to a net up the branch adds as much
# at FF as at SS, so an advance at SS gives less at FF (run 44: u_ls_cf1
# advanced 53 ps at SS lost 20 ps of hold at FF).
source flow/clock_hang.tcl
# A macro's clock pin may take 60 ps of slew at SS, against the tree's own 50
# ps at its registers: the target is 60 ps at TT, and SS's slews are about
# 1.36 times TT's (run 19's insertion delay). The gates drive the 25 fF pins
# from a few microns away: u_cb0's had 50.5 ps at SS on run 41.
set hang_slew 60.0
# Release 1.6 (PLAN_PIN_SLEW_KEEP=1) bounds a macro's clock pin by the larger
# of that and the pin's slew on its leaf, since no candidate changes what the
# gate drives: on run 94 u_cb1's gate gave its pin 60.1 ps from every net,
# the leaf included, and the bound kept it on its leaf 52.0 ps short of input
# hold
set pin_slew_keep [expr {[info exists ::env(PLAN_PIN_SLEW_KEEP)] && $::env(PLAN_PIN_SLEW_KEEP)}]

# Release 1.6 (::clock_plan_relay, set by flow/cts_compact.tcl) may also feed
# a macro's own buffer through relays: BUFx12f cells from the driver of the
# net up the branch to the buffer beside the gate, one every 90 um at most of
# the way, so that the upper net sees one short load and no relay drives a
# long wire. On the narrower die the nets near the root lay 150 to 250 um from
# the east macros, and the wire alone took a hung buffer's input to 116 to 241
# ps at SS, over the bound: u_ls_cf0 to u_ls_cf3 and u_mbb_f stayed 13 to 66 ps
# short of input hold and took 4,200 hold buffers (run 69). One relay at the
# driver still left 162 ps at u_ls_cf3's buffer (run 70).
set plan_relay [expr {[info exists ::clock_plan_relay] && $::clock_plan_relay}]
set relay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set relay_span 90.0

# Feed a pin from a net through a chain of relays from the net's driver to
# the pin's cell; returns the relays' names, first to last
proc relay_chain {name net iterm} {
  upvar #0 block block relay_master relay_master relay_span relay_span dbu dbu
  set from [[clock_driver $net] getBBox]
  set to [[$iterm getInst] getBBox]
  set dx [expr {[$to xMin] - [$from xMin]}]
  set dy [expr {[$to yMin] - [$from yMin]}]
  set count [expr {max(1, int(ceil((abs($dx) + abs($dy)) / double($dbu) / $relay_span)))}]
  set names {}
  set up $net
  set first 0
  if {[info exists ::clock_plan_trunk] && $::clock_plan_trunk} {
    # The chains from one net share its trunk relay, at the net's driver, so
    # that the net takes one load for all of them
    set up [relay_trunk $net]
    set first 1
  }
  for {set k $first} {$k < $count} {incr k} {
    set relay [odb::dbInst_create $block $relay_master clkbuf_${name}_relay$k]
    set x [expr {[$from xMin] + $dx * $k / $count}]
    set y [expr {([$from yMin] + $dy * $k / $count) / 270 * 270 + 270}]
    $relay setLocation $x $y
    $relay setPlacementStatus PLACED
    join_region $relay $x $y
    set out [odb::dbNet_create $block clknet_${name}_relay$k]
    $out setSigType CLOCK
    [$relay findITerm A] connect $up
    [$relay findITerm Y] connect $out
    lappend names [$relay getName]
    set up $out
  }
  global_connect
  $iterm connect $up
  return $names
}

# The trunk relay of a net: found, or made at the net's driver; returns the
# net it drives
proc relay_trunk {net} {
  upvar #0 block block relay_master relay_master
  set name clkbuf_trunk_[string map {. _ / _} [$net getName]]
  set trunk [$block findInst $name]
  if {$trunk eq "NULL"} {
    set from [[clock_driver $net] getBBox]
    set trunk [odb::dbInst_create $block $relay_master $name]
    set x [$from xMin]
    set y [expr {[$from yMin] / 270 * 270 + 270}]
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    join_region $trunk $x $y
    set out [odb::dbNet_create $block clknet_trunk_[string map {. _ / _} [$net getName]]]
    $out setSigType CLOCK
    [$trunk findITerm A] connect $net
    [$trunk findITerm Y] connect $out
    global_connect
  }
  return [[$trunk findITerm Y] getNet]
}

# Take out the trunk relays that feed nothing
proc relay_trunks_prune {} {
  upvar #0 block block
  foreach inst [$block getInsts] {
    if {![string match clkbuf_trunk_* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# Worst slew at SS over the clock-cell inputs on a net: what each hang adds
# to a net up the branch reaches every load on it. One relay's own input
# slew missed it: 13 chains on clknet_0_clk took its slew to 100.3 ps at
# the driver and two older loads past the 110 ps bound (eighth design
# review, W1). With relays allowed, a candidate must keep every load of the
# net within the bound.
proc net_input_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set worst [expr {max($worst, [late_slew $pin])}]
  }
  return $worst
}

# Take a chain of relays out again
proc relay_remove {names} {
  upvar #0 block block
  foreach name $names {
    set relay [$block findInst $name]
    set out [[$relay findITerm Y] getNet]
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $out
  }
}

# Guards in ps: what hold, the writes and the reads keep after the plan
set plan_hold_guard 20.0
set plan_write_guard 30.0
set plan_read_guard 20.0

estimate_parasitics -placement

# The SRAM wrappers, by query: every instance of a fakeram master
set plan_srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend plan_srams [$inst getName] }
}
set plan_srams [lsort $plan_srams]
if {[llength $plan_srams] != 18} { error "clock_plan: [llength $plan_srams] SRAMs, not 18" }

# Worst slack over a set of pins: max (setup) or min (hold)
proc worst_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Mean late arrival at the clock pins of a set of flops
proc mean_flop_arrival {cells} {
  set total 0.0
  set count 0
  foreach cell $cells {
    if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
    set total [expr {$total + [late_arrival [get_full_name $cell]/CLK]}]
    incr count
  }
  if {$count == 0} { return [list 0 0] }
  return [list [expr {$total / $count}] $count]
}

# Each gate drives its macro's clock pin alone. The tree builder may put a
# buffer between them: on run 41 it put u_cb0's 46 um from the macro, with
# 110 ps of slew at the pin. Such buffers go; the gate, beside the pin, drives
# the 25 fF pin itself.
set plan_removed 0
foreach sram $plan_srams {
  set iterm [[$block findInst $sram] findITerm clk]
  while {[set driver [clock_driver [$iterm getNet]]] ne ""} {
    set net [$iterm getNet]
    set up [[$driver findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { $load disconnect; $load connect $up }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr plan_removed
  }
}
puts "clock_plan: $plan_removed clock buffers removed between SRAM clock gates and their macros"
estimate_parasitics -placement

# The four slacks of a macro and the plan's score: the least margin over
# the guards. An unconstrained side counts as met by a wide margin.
proc plan_slacks {sram} {
  upvar #0 plan_hold_guard hg plan_write_guard wg plan_read_guard rg
  set inputs [get_pins [list $sram/addr_in* $sram/wd_in* $sram/we_in $sram/ce_in]]
  set hold [worst_slack $inputs min]
  set write [worst_slack $inputs max]
  set read [worst_slack [get_pins $sram/rd_out*] max]
  set read_hold [worst_slack [get_pins $sram/rd_out*] min]
  set score [expr {min($hold - $hg, $read_hold - $hg, $write - $wg, $read - $rg)}]
  return [list $hold $write $read $read_hold $score]
}

set plan_rows {}
foreach sram $plan_srams {
  set wrapper [string range $sram 0 end-8]
  set inputs [get_pins [list $sram/addr_in* $sram/wd_in* $sram/we_in $sram/ce_in]]
  lassign [mean_flop_arrival [get_fanin -to $inputs -flat -startpoints_only -only_cells]] writers writer_count
  lassign [mean_flop_arrival [get_fanout -from [get_pins $sram/rd_out*] -flat -endpoints_only -only_cells]] readers reader_count
  set start [late_arrival $sram/clk]
  set pin_bound [expr {$pin_slew_keep ? max($hang_slew, [late_slew $sram/clk]) : $hang_slew}]
  lassign [plan_slacks $sram] hold0 write0 read0 rhold0 score0
  set gate [$block findInst $wrapper.u_icg.u_cell]
  if {$gate eq "NULL"} { error "clock_plan: $wrapper has no clock gate u_icg.u_cell" }
  set clk_pin [$gate findITerm CLK]
  set candidates [branch_nets $clk_pin]
  set leaf [$clk_pin getNet]
  set best "leaf"
  set best_score $score0
  set best_slacks [list $hold0 $write0 $read0 $rhold0]
  if {[llength $candidates]} {
    # A buffer of its own beside the gate, tried on each net up the branch
    set name [string map {. _} $wrapper]
    set box [$gate getBBox]
    set buffer [odb::dbInst_create $block $hang_master clkbuf_${name}_early]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + 270}]
    $buffer setPlacementStatus PLACED
    join_region $buffer [$box xMin] [expr {[$box yMin] + 270}]
    set own [odb::dbNet_create $block clknet_${name}_early]
    $own setSigType CLOCK
    $clk_pin disconnect
    $clk_pin connect $own
    [$buffer findITerm Y] connect $own
    set input [$buffer findITerm A]
    global_connect
    set best_relay 0
    foreach net $candidates {
      foreach relayed [expr {$plan_relay ? {0 1} : {0}}] {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        set relays {}
        if {$relayed} {
          set relays [relay_chain $name $net $input]
        } else {
          $input connect $net
        }
        estimate_parasitics -placement
        lassign [plan_slacks $sram] hold write read read_hold score
        set slew [late_slew $sram/clk]
        set up_slew [late_slew [$buffer getName]/A]
        set relay_slew 0.0
        foreach relay $relays { set relay_slew [expr {max($relay_slew, [late_slew $relay/A])}] }
        if {$plan_relay} { set relay_slew [expr {max($relay_slew, [net_input_slew $net])}] }
        if {$relayed && [info exists ::clock_plan_trunk] && $::clock_plan_trunk} {
          set trunk_net [[[$block findInst clkbuf_trunk_[string map {. _ / _} [$net getName]]] findITerm Y] getNet]
          set relay_slew [expr {max($relay_slew, [net_input_slew $trunk_net])}]
        }
        puts [format "clock_plan: %s from %s%s: clock %.1f ps, slew %.1f ps (buffer input %.1f ps%s), hold %.1f, write %.1f, read %.1f, read hold %.1f ps" \
          $sram [$net getName] [expr {$relayed ? " by [llength $relays] relays" : ""}] [late_arrival $sram/clk] $slew $up_slew \
          [expr {$plan_relay ? [format ", relay inputs and the net's loads up to %.1f ps" $relay_slew] : ""}] $hold $write $read $read_hold]
        if {$relayed} {
          $input disconnect
          relay_remove $relays
          relay_trunks_prune
        }
        # The net up the branch must still drive its loads within the bound
        if {$slew <= $pin_bound && $up_slew <= $hang_up_slew && $relay_slew <= $hang_up_slew && $score > $best_score} {
          set best $net
          set best_relay $relayed
          set best_score $score
          set best_slacks [list $hold $write $read $read_hold]
        }
      }
    }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    if {$best eq "leaf"} {
      # No net up the branch does better than the leaf: the buffer goes
      $clk_pin disconnect
      $clk_pin connect $leaf
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $own
    } else {
      if {$best_relay} { relay_chain $name $best $input } else { $input connect $best }
      set net $leaf
      while {[llength [$net getITerms]] == 1 && [set driver [clock_driver $net]] ne ""} {
        set up [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $up
      }
    }
    estimate_parasitics -placement
  }
  set reached [late_arrival $sram/clk]
  set best_name [expr {$best eq "leaf" ? "leaf" : [$best getName]}]
  if {$best ne "leaf" && $best_relay} { append best_name "+relay" }
  lappend plan_rows [list $sram $writers $writer_count $readers $reader_count $start $hold0 $write0 $read0 $rhold0 $best_name $reached {*}$best_slacks]
}

# The plan as laid out, one row a macro; flow/cts_lowpower.tcl writes it to
# 5_cts.clock_plan.txt. Clock arrivals are late ones at SS; hold is the worst
# of SS and FF; write and read are setup at SS. All in ps.
set plan_report [format "%-16s %7s %4s %7s %4s %7s %7s %7s %7s %7s %-22s %7s %7s %7s %7s %7s %8s" \
  sram writers n readers n clk_was hold wr rd rd_hold net clk_now hold wr rd rd_hold vs_writers]
foreach row $plan_rows {
  lassign $row sram writers wn readers rn start h0 w0 r0 rh0 net reached h w r rh
  append plan_report "\n" [format "%-16s %7.1f %4d %7.1f %4d %7.1f %7.1f %7.1f %7.1f %7.1f %-22s %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" \
    $sram $writers $wn $readers $rn $start $h0 $w0 $r0 $rh0 $net $reached $h $w $r $rh [expr {$reached - $writers}]]
}
puts $plan_report
