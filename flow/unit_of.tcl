# Give every standard cell the unit of the nearest named flops
# Synthesis keeps a unit's name (u_itx, ...) on its flops only. A gate takes
# the unit that most of its neighbours on shared nets hold, in rounds from
# the flops outward, as the layout picture does (flow/picture.py). Nets of more
# than 32 pins (clocks, resets, enables) would tie distant units and are left
# out. Returns a dict from instance name to unit.
proc units_by_net {} {
  set block [ord::get_db_block]
  set unit_of [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {[regexp {^(u_[a-z_0-9]+)[./]} $name -> unit] && ![regexp {^u_(ls_|rw_|cb[01]|mbb_)} $unit]} {
      dict set unit_of $name $unit
      lappend frontier $inst
    }
  }
  set named [dict size $unit_of]
  while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
      set unit [dict get $unit_of [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 32} continue
        foreach other $pins {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {[dict exists $unit_of $other_name]} continue
          set master [$other_inst getMaster]
          if {[$master isBlock] || [$master getType] ne "CORE"} continue
          dict set votes $other_name $unit [expr {[dict exists $votes $other_name $unit] ? [dict get $votes $other_name $unit] + 1 : 1}]
          dict set votes $other_name @inst $other_inst
        }
      }
    }
    set frontier {}
    dict for {name counts} $votes {
      set best ""
      set best_count 0
      dict for {unit count} $counts {
        if {$unit eq "@inst"} continue
        if {$count > $best_count || ($count == $best_count && $unit < $best)} {
          set best $unit
          set best_count $count
        }
      }
      dict set unit_of $name $best
      lappend frontier [dict get $counts @inst]
    }
  }
  puts "unit_of: $named flops named, [expr {[dict size $unit_of] - $named}] cells assigned by net"
  return $unit_of
}
