# Clock insertion delay and skew by clock-gate group
source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/constraints_guard.tcl
set def_path [setting CHECK_DEF build/recon/recon.def]
set spef [setting CHECK_SPEF ""]
set corner [setting CHECK_CORNER SS]
set out [setting CHECK_OUT build/checks/clock_groups_[string tolower $corner].txt]

# Read the design at the corner, with its clocks propagated
load_liberty $corner
load_def $def_path
set block [ord::get_db_block]
load_constraints
# The constraints read must be the release's (Known weaknesses item 53)
constraints_guard clock_groups
set_propagated_clock [all_clocks]
set parasitics [load_parasitics $spef]
puts "clock_groups: parasitics $parasitics"

# Trace a clock net back through buffers and inverters to a gate or a port
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set found ""
  foreach bterm [$net getBTerms] { set found [$bterm getName] }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set found "gate [$inst getName]"
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} { set found [clock_source $input] }
      }
    }
  }
  set source_of($net) $found
  return $found
}

# Sort every flop, and every SRAM macro, into its group
# From release 1.4 each SRAM macro's clock pin hangs behind a gate of its own,
# so a macro behind a gate is a sink of that gate's group, named by its clock
# pin.
set unclocked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Spare flops (release 1.2) have their clock tied low for metal-only changes
  if {[regexp {^(DFF|SDF)} $master] && ![string match spare_* [$inst getName]]} {
    set pin CLK
  } elseif {[string match fakeram* $master]} {
    set pin clk
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  set group [expr {$net eq "NULL" ? "" : [clock_source $net]}]
  if {$group eq ""} { lappend unclocked [$inst getName]; continue }
  # A macro on the trunk (releases 1.0 to 1.3) is left out, as it always was
  if {$pin eq "clk" && ![string match "gate *" $group]} continue
  if {$group eq "clk"} { set group "clk trunk" }
  lappend members($group) "[$inst getName]/$pin"
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates "gate [$inst getName]" }
}

# Measure late arrivals at each group's clock pins
set report [open $out w]
puts $report "def $def_path"
puts $report "corner $corner"
puts $report "parasitics $parasitics"
puts $report [format "%-40s %6s %9s %9s %9s %9s" group sinks min_ps mean_ps max_ps skew_ps]
set faults 0
set worst_skew 0.0
set worst_insertion 0.0
foreach group [lsort [array names members]] {
  set low 1e30
  set high -1e30
  set sum 0.0
  set count 0
  foreach name $members($group) {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      puts "FAIL clock_groups: no clock arrival at $name"
      incr faults
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} continue
  set skew [expr {$high - $low}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, $high)}]
  set line [format "%-40s %6d %9.1f %9.1f %9.1f %9.1f" [string map {"gate " ""} $group] $count $low [expr {$sum / $count}] $high $skew]
  puts $report $line
  puts "clock_groups: $line"
}
close $report

# Check the structure
# No limit stands for the figures, so the check fails only on a flop whose
# clock reaches no clock port, a gate that drives no flop or macro, or a
# missing arrival.
foreach name [lrange $unclocked 0 9] { puts "FAIL clock_groups: clock of $name reaches no clock port" }
foreach gate $gates {
  if {![info exists members($gate)]} { puts "FAIL clock_groups: $gate drives no flop or macro"; incr faults }
}
foreach port {"clk trunk" hclk} {
  if {![info exists members($port)]} { puts "FAIL clock_groups: no flop on $port"; incr faults }
}
incr faults [llength $unclocked]
puts [format "FIGURE clock_skew_%s %.1f" [string tolower $corner] $worst_skew]
puts [format "FIGURE clock_insertion_%s %.1f" [string tolower $corner] $worst_insertion]
if {$faults} { puts "FAIL clock_groups: $faults faults at $corner"; exit 1 }
puts "PASS clock_groups: [array size members] groups at $corner, report $out"
