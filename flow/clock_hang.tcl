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
# The tree's own slew bound, in ps
set hang_slew 50.0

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

# Give a clock pin a BUFx8 of its own at (x, y), fed from the net up its
# branch that brings the arrival at the pin measured (measured_pin) nearest
# the target, with that pin's slew within the tree's bound; drop the leaf
# buffers left with no load. Returns the arrival reached at measured_pin.
proc hang_on_buffer {iterm measured_pin target name x y} {
  upvar #0 block block hang_master hang_master hang_slew hang_slew
  set candidates [branch_nets $iterm]
  if {![llength $candidates]} { error "clock_hang: $measured_pin has no branch of clock buffers to climb" }
  set old [$iterm getNet]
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
  set best_gap 1e9
  foreach net $candidates {
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    estimate_parasitics -placement
    set arrival [late_arrival $measured_pin]
    set slew [late_slew $measured_pin]
    puts [format "clock_hang: %s from %s arrives at %.1f ps, slew %.1f ps" $measured_pin [$net getName] $arrival $slew]
    set gap [expr {abs($arrival - $target)}]
    if {$slew <= $hang_slew && $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "clock_hang: no net up the branch of $measured_pin keeps its clock slew within $hang_slew ps" }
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
  return [late_arrival $measured_pin]
}
