# Clock pins hung on a clock buffer of their own, at a chosen arrival
# Sourced by flow/clock_plan.tcl (release 1.4). The procedures are release
# 1.2's (flow/cts_margin.tcl), with two changes: the branch may run through
# nothing but clock buffers up to the clk port's root, and a pin may be hung
# at the root's own net when no net of its branch is early enough.
# Arrivals and slews are the late ones: the stage loads SS and FF, and a
# pin's late arrival is the larger of the two, SS's.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set hang_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# The tree's own slew bound at a hung pin, in ps
set hang_slew 50.0
# The bound at a hung buffer's input, on the net up the branch that feeds it,
# in ps at SS. The tree's own upper nets run at 45 to 75 ps there (run 54), so
# a bound of 50 or 60 ps left most pins on their leaves; 80 ps at SS is about
# 59 ps at TT. It stops the overload of run 49, where 11 hung loads took
# clknet_2_0__f_clk to 165 ps.
# Release 1.5 sets hang_up_slew_ps: at 900 ps the tree's upper nets ran at 95
# to 110 ps at SS (run 62), so 80 ps left four macros and their 1,200 hold
# buffers on their leaves; the bound at the register pins stays hang_slew.
set hang_up_slew [expr {[info exists ::hang_up_slew_ps] ? $::hang_up_slew_ps : 80.0}]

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

# The nets up a clock pin's branch, leaf first, up to the net that the
# clk port drives (left out); empty when a clock gate stands on the way
proc branch_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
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

# A new cell joins the group of a region that it stands in
proc join_region {inst x y} {
  upvar #0 block block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$block getGroups] {
          if {[$group getRegion] eq $region} { $group addInst $inst }
        }
      }
    }
  }
}

# With ::hang_at_driver set (release 1.6's port units, flow/cts_lowpower.tcl),
# the hung buffer stands at the driver of the net that it hangs from, so that
# its long wire is its own net's and not that net's: run 94 hung u_port_ent's
# gate from clknet_0_clk with its buffer 129 um from the root, took the root's
# loads to 115.0 ps at SS, over the clock plan's 110 ps bound, and kept every
# macro off the root
if {![info exists ::hang_at_driver]} { set ::hang_at_driver 0 }
proc place_at_driver {buffer net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      return
    }
  }
}

# Give a clock pin a BUFx8 of its own at (x, y), fed from the net up its
# branch that brings the arrival at the pin measured (measured_pin) nearest
# the target, with that pin's slew within hang_slew and the slew at the new
# buffer's input within hang_up_slew; drop the leaf buffers left with no load. The input's bound
# keeps the nets up the tree from taking more load than they can drive: run
# 49 hung 11 loads on clknet_2_0__f_clk, whose slew rose to 170.6 ps at SS. Returns the arrival reached at measured_pin, or
# an empty string when no net keeps the slew (the pin then stays on its leaf).
proc hang_on_buffer {iterm measured_pin target name x y} {
  upvar #0 block block hang_master hang_master hang_slew hang_slew hang_up_slew hang_up_slew
  set candidates [branch_nets $iterm]
  if {![llength $candidates]} { error "clock_hang: $measured_pin has no branch of clock buffers to climb" }
  set old [$iterm getNet]
  # The leaf itself is the first candidate: a hang must come nearer the target
  set start_gap [expr {abs([late_arrival $measured_pin] - $target)}]
  set buffer [odb::dbInst_create $block $hang_master clkbuf_${name}_early]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  join_region $buffer $x $y
  set leaf [odb::dbNet_create $block clknet_${name}_early]
  $leaf setSigType CLOCK
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm Y] connect $leaf
  set input [$buffer findITerm A]
  global_connect
  set best ""
  set best_gap $start_gap
  foreach net $candidates {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    if {$::hang_at_driver} { place_at_driver $buffer $net }
    estimate_parasitics -placement
    set arrival [late_arrival $measured_pin]
    set slew [late_slew $measured_pin]
    set up_slew [late_slew [$buffer getName]/A]
    puts [format "clock_hang: %s from %s arrives at %.1f ps, slew %.1f ps, at the buffer's input %.1f ps" \
      $measured_pin [$net getName] $arrival $slew $up_slew]
    set gap [expr {abs($arrival - $target)}]
    if {$slew <= $hang_slew && $up_slew <= $hang_up_slew && $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    # No net keeps the slew: undo, and leave the pin on its leaf
    $input disconnect
    $iterm disconnect
    $iterm connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    estimate_parasitics -placement
    puts "clock_hang: no net up the branch of $measured_pin comes nearer the target within the slew bounds; left on its leaf"
    return ""
  }
  $input disconnect
  $input connect $best
  if {$::hang_at_driver} {
    place_at_driver $buffer $best
    set box [$buffer getBBox]
    join_region $buffer [$box xMin] [$box yMin]
  }
  set net $old
  while {[llength [$net getITerms]] == 1 && [set driver [clock_driver $net]] ne ""} {
    set up [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $up
  }
  estimate_parasitics -placement
  return [late_arrival $measured_pin]
}
