# Clock the coefficient buffers early (release 1.2)
# Sourced by flow/cts.tcl when FLOORPLAN_PLAN is margin, after the tree is
# built. At SS with the SRAMs derated 45%, the read from u_cb0 and u_cb1 into
# u_itx is the block's worst path (run 30: -64.9 ps), while the paths into
# the buffers keep +176.6 and +186.6 ps. Each buffer's clock pin gets a clock
# buffer of its own beside the macro, fed from the net up its branch of the
# tree that brings the pin nearest 100 ps before the leaf that the tree gave
# it, with the pin's slew at most 50 ps, the tree's own bound. The read gains
# about as much as the writes lose. A leaf buffer left with no load goes.
# (Hanging the pin straight on a net up the tree, run 33, gave it 166 ps of
# slew.)
# The gain must stay inside a window at SS: at least the read's miss on
# release 1.1's layout less what the floorplan gives (64.9 - 25 ps, design
# review S3), at most the writes' slack there less their longer wires
# (176.6 - 26.6 ps, review S1 and S2). Arrivals are the late ones at SS.
set cb_early 100.0
set cb_window {40.0 150.0}
set cb_slew 50.0
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# The constraints were read before the tree: propagate the clocks to time it
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The stage loads SS and FF: a pin's late arrival is the larger of the two, SS's

# Late arrival and slew at a pin, in ps
proc late_arrival {pin_name} { return [get_property [get_pins $pin_name] arrival_max_rise] }
proc late_slew {pin_name} { return [get_property [get_pins $pin_name] slew_max_rise] }

# The clock buffer that drives a net, or nothing
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { return [$iterm getInst] }
  }
  return ""
}

# The nets up a clock pin's branch while their driver is a clock buffer,
# short of the port's net; empty when a clock gate stands on the way
proc branch_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      # The branch must reach the clk port's root buffer, or a gate drives it
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match clkbuf_* [[$other getInst] getName]]} { return {} }
      }
      return $nets
    }
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return $nets }
    lappend nets $net
  }
}

# Give a clock pin a BUFx8 of its own at (x, y), fed from the net up its
# branch whose arrival at the pin lies nearest the target, with the pin's
# slew within the tree's bound; drop the leaf buffers left with no load.
# Returns the arrival reached.
proc hang_on_buffer {iterm pin_name target name x y} {
  upvar #0 block block buffer_master buffer_master cb_slew cb_slew
  set candidates [branch_nets $iterm]
  if {![llength $candidates]} { error "cts_margin: $pin_name has no branch of clock buffers to climb" }
  set old [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${name}_early]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A region keeps cells of other groups out: a buffer that stands in one joins it
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$block getGroups] {
          if {[$group getRegion] eq $region} { $group addInst $buffer }
        }
      }
    }
  }
  set leaf [odb::dbNet_create $block clknet_${name}_early]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm Y] connect $leaf
  set input [$buffer findITerm A]
  global_connect
  set best ""
  set best_gap 1e9
  foreach net $candidates {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $pin_name]
    set slew [late_slew $pin_name]
    puts [format "cts_margin: %s from %s arrives at %.1f ps, slew %.1f ps" $pin_name [$net getName] $arrival $slew]
    set gap [expr {abs($arrival - $target)}]
    if {$slew <= $cb_slew && $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "cts_margin: no net up the branch of $pin_name keeps its clock slew within $cb_slew ps" }
  $input disconnect
  $input connect $best
  set net $old
  while {[llength [$net getITerms]] == 1 && [set driver [clock_driver $net]] ne ""} {
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $up
  }
  estimate_parasitics -placement
  return [late_arrival $pin_name]
}

# The coefficient buffers: their own buffer 2 um below the macro, under the clock pin
foreach wrapper {u_cb0 u_cb1} {
  set sram $wrapper.u_macro
  set macro [$block findInst $sram]
  set iterm [$macro findITerm clk]
  set old_name [[$iterm getNet] getName]
  set start [late_arrival $sram/clk]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$macro getBBox] yMin] - 2 * $dbu}]
  set reached [hang_on_buffer $iterm $sram/clk [expr {$start - $cb_early}] $wrapper $x $y]
  set gain [expr {$start - $reached}]
  if {$gain < [lindex $cb_window 0] || $gain > [lindex $cb_window 1]} {
    error [format "cts_margin: %s would gain %.1f ps, outside the window %s ps" $sram $gain $cb_window]
  }
  puts [format "cts_margin: %s on clkbuf_%s_early (was %s), late arrival %.1f ps to %.1f ps, slew %.1f ps" \
    $sram $wrapper $old_name $start $reached [late_slew $sram/clk]]
}

# Flops on port paths of clk that the tree clocks late
# Sign-off holds them within 50 ps of their mean at each corner; run 34 had
# pix_ready_q 53.7 ps late at SS after routing, 36.8 ps by this estimate, and
# u_port_ent.ready_q next. An ungated flop more than 25 ps late gets a buffer
# of its own beside it, fed from the net up its branch that brings it nearest
# the mean.
source flow/port_regs.tcl
set arrivals [port_register_arrivals clk]
set total 0.0
dict for {pin arrival} $arrivals { set total [expr {$total + $arrival}] }
set mean [expr {$total / [dict size $arrivals]}]
puts [format "cts_margin: %d flops on port paths of clk, mean late arrival %.1f ps" [dict size $arrivals] $mean]
set moved 0
dict for {pin arrival} $arrivals {
  if {$arrival <= $mean + 25.0} continue
  set inst_name [file dirname $pin]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm CLK]
  if {![llength [branch_nets $iterm]]} {
    puts [format "cts_margin: %s is %.1f ps late behind a clock gate; left as it is" $pin [expr {$arrival - $mean}]]
    continue
  }
  set box [$inst getBBox]
  set reached [hang_on_buffer $iterm $pin $mean port[incr moved] [$box xMin] [$box yMin]]
  puts [format "cts_margin: %s on clkbuf_port%d_early, late arrival %.1f ps to %.1f ps (mean %.1f ps)" $pin $moved $arrival $reached $mean]
}
