# Standard-cell power of the idle and workload runs
source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/constraints_guard.tcl
set def_path [setting CHECK_DEF build/recon/recon.def]
set spef [setting CHECK_SPEF ""]
set scope [setting CHECK_VCD_SCOPE power_harness/tb/dut]
set work [setting CHECK_WORK build/checks/power]

# Read the design at TT
load_liberty TT
load_def $def_path
set block [ord::get_db_block]

# Read the functional constraints and parasitics, once for both runs
load_constraints
# The constraints read must be the release's (Known weaknesses item 53)
constraints_guard idle_power
puts "idle_power: parasitics [load_parasitics $spef]"

# Report each run's power
foreach run {workload idle} {
  set vcd [setting CHECK_[string toupper $run]_VCD ""]
  if {![file readable $vcd]} { cannot_run "no activity file for $run" }
  puts "idle_power: reading $vcd, scope $scope"
  read_vcd -scope $scope $vcd
  unset -nocomplain count missing
  report_activity_annotation > $work/${run}_annotation.txt
  report_power -digits 6 > $work/${run}.rpt
  set annotated ""
  set report [open $work/${run}_annotation.txt]
  foreach line [split [read $report] "\n"] {
    regexp {^vcd\s+(\d+)} $line -> count
    regexp {^unannotated\s+(\d+)} $line -> missing
  }
  if {[info exists count] && [info exists missing] && $count + $missing > 0} {
    set annotated [expr {100.0 * $count / ($count + $missing)}]
  }
  close $report
  set totals ""
  set macro ""
  set report [open $work/${run}.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set macro $value }
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set totals $value }
  }
  close $report
  if {$totals eq "" || $macro eq "" || $annotated eq ""} { cannot_run "unparsed power report for $run" }
  puts [format "idle_power: %s total %s W macro %s W annotated %.1f%%" $run $totals $macro $annotated]
}
