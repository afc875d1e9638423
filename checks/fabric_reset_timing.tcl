# Fabric reset into the bus state flops: timed for setup and hold on hclk
# "Eidsvoll-RECON interface", section Resets: hresetn rises synchronously to
# hclk. u_ahb.state_q, ready_q and read_req_q take the pin as a synchronous
# reset, so each path from hresetn to them must be a setup check and a hold
# check on hclk, with no exception: a false path or a max_delay bound there
# hides a release close to an edge, which can leave the three flops apart.
# The check reads the layout (or placement) DEF at one corner with the
# release's constraints (CHECK_SDC) and fails when any of the three lacks
# either check or meets an exception. It measures no slack bar: sign-off's
# timing checks judge the slack.
source [file dirname [info script]]/load_design.tcl
set def_path [setting CHECK_DEF build/recon/recon.def]
set corner [setting CHECK_CORNER SS]
set out [setting CHECK_OUT build/checks/fabric_reset_timing.txt]

load_liberty $corner
load_def $def_path
load_constraints
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
puts "fabric_reset_timing: parasitics [load_parasitics [setting CHECK_SPEF {}]]"

set lines {}
set failures 0
foreach flop {state_q ready_q read_req_q} {
  set pins [get_pins -quiet "u_ahb.${flop}*/D"]
  if {[llength $pins] == 0} { set pins [get_pins -quiet "u_ahb/${flop}*/D"] }
  if {[llength $pins] == 0} {
    lappend lines "FAIL fabric_reset_timing: no flop u_ahb.$flop in $def_path"
    incr failures
    continue
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach {delay check} {max setup min hold} {
      # The timer's reports do not reach a Tcl variable; they go to a file
      set channel [file tempfile report_path fabric_reset.txt]
      close $channel
      report_checks -from [get_ports hresetn] -to $pin -path_delay $delay -format full -digits 1 > $report_path
      set channel [open $report_path]
      set report [read $channel]
      close $channel
      file delete $report_path
      if {[string match "*No paths found*" $report] || ![regexp {slack \((MET|VIOLATED)\)} $report]} {
        lappend lines "FAIL fabric_reset_timing: no $check check from hresetn to $name"
        incr failures
      } elseif {![regexp "library $check time" $report] || [regexp {max_delay|min_delay|false} $report]} {
        lappend lines "FAIL fabric_reset_timing: the $check path from hresetn to $name meets an exception"
        incr failures
      } else {
        regexp {(-?[0-9.]+)\s+slack} $report -> slack
        lappend lines [format "fabric_reset_timing: hresetn -> %s: %s check on hclk, slack %s ps at %s" $name $check $slack $corner]
      }
    }
  }
}
set verdict [expr {$failures == 0 ? "PASS fabric_reset_timing: 3 flops timed for setup and hold on hclk at $corner" : "FAIL fabric_reset_timing: $failures missing or excepted checks"}]
lappend lines $verdict
set channel [open $out w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
exit [expr {$failures == 0 ? 0 : 1}]
