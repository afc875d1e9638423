# Slack of every SRAM's read and write paths, and the failing endpoints by class
# One corner a session (CHECK_CORNER SS for setup, FF for hold), since with
# several corners loaded the timer mixes their delays. Reads the routed DEF
# (CHECK_DEF), its parasitics (CHECK_SPEF) and the constraints (CHECK_SDC,
# release 1.2's with flow/recon.margin.sdc first). Writes CHECK_OUT, a table
# that the release 1.2 run records quote.
source checks/load_design.tcl
source checks/constraints_guard.tcl
set corner [setting CHECK_CORNER SS]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set out_path [setting CHECK_OUT build/checks/sram_slack.tsv]
load_liberty $corner
load_def [setting CHECK_DEF build/recon_margin/recon.def]
load_constraints
# The constraints read must be the release's (Known weaknesses item 53)
constraints_guard sram_slack
# A database with its clock tree but no routing (CHECK_PROPAGATED=1) is timed
# with propagated clocks too
if {[setting CHECK_PROPAGATED 0]} { set_propagated_clock [all_clocks] }
puts "sram_slack: parasitics [load_parasitics [setting CHECK_SPEF {}]]"
set block [ord::get_db_block]

# The macros by wrapper name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
if {[llength $srams] != 18} { cannot_run "found [llength $srams] of 18 macros" }

# Worst path of one side, or none
# Slacks come in the SDC's time unit, ps.
proc worst {args} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return [list "" "" ""] }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set out [open $out_path w]
puts $out "# [string map {min hold max setup} $delay] slack at $corner in ps, [file tail [setting CHECK_DEF {}]]"
puts $out "kind\tname\tslack_ps\tcount\tfrom\tto"

# Read paths start at the macro's clock pin; write paths end at its inputs
foreach sram $srams {
  set cell [get_cells $sram]
  puts $out [join [concat read $sram [lrange [worst -from $cell] 0 0] 1 [lrange [worst -from $cell] 1 2]] \t]
  puts $out [join [concat write $sram [lrange [worst -to $cell] 0 0] 1 [lrange [worst -to $cell] 1 2]] \t]
}

# Whether a pin lies on a macro
proc on_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Failing endpoints, each counted once: from an SRAM, into an SRAM, the rest
set classes {from_sram {} into_sram {} other {}}
foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set start_macro [on_macro $start]
  set stop_macro [on_macro $stop]
  set class [expr {$start_macro ? "from_sram" : ($stop_macro ? "into_sram" : "other")}]
  dict lappend classes $class [list [get_property $end slack] [get_full_name $start] [get_full_name $stop]]
}
dict for {class ends} $classes {
  if {![llength $ends]} {
    puts $out [join [list class $class "" 0 "" ""] \t]
    continue
  }
  set ends [lsort -real -index 0 $ends]
  set total 0.0
  foreach e $ends { set total [expr {$total + [lindex $e 0]}] }
  lassign [lindex $ends 0] slack from to
  puts $out [join [list class $class [format %.1f $slack] [llength $ends] $from $to] \t]
  puts $out [join [list total $class [format %.1f $total] [llength $ends] "" ""] \t]
}
close $out
puts "sram_slack: wrote $out_path"
