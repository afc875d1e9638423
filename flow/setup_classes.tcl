# Failing setup endpoints by class, and the cause read from each class's worst path
# An analysis script for the speed-grade plan ("Eidsvoll-RECON specification",
# section Release 1.5 speed grade). One corner a session: SS. Reads a placed or
# routed DEF (CHECK_DEF), its parasitics (CHECK_SPEF, else extracted or
# estimated), the constraints (CHECK_SDC) and, for a DEF with its tree but no
# routing, CHECK_PROPAGATED=1. Writes CHECK_OUT (a table of classes) and
# CHECK_OUT with .paths.rpt (each class's worst path, clocks expanded).
# Classes: crossing (launch and capture clocks differ, or an asynchronous
# reset port), input_port, output_port, sram_read (from a macro), sram_write
# (into a macro), gate_enable (into a clock gate), and reg_UNIT (register to
# register, by the capturing register's unit).
source checks/load_design.tcl
set out_path [setting CHECK_OUT build/checks/setup_classes.tsv]
load_liberty SS
load_def [setting CHECK_DEF {}]
# Parasitics first: the port delays are set from the mean clock arrival
# A placed DEF is estimated as the flow's tree stage estimates it: signal
# layers M2 to M7, clock wires priced as M5
if {[setting CHECK_SPEF {}] eq "" && ![is_routed]} {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "setup_classes: parasitics estimated from placement as the tree stage does"
} else {
  puts "setup_classes: parasitics [load_parasitics [setting CHECK_SPEF {}]]"
}
# The port delays are set from the mean clock arrival, so the clocks must
# propagate while the SDC is read: a routed DEF, or CHECK_PROPAGATED=1
set ::clock_tree_built [expr {[is_routed] || [setting CHECK_PROPAGATED 0]}]
foreach sdc [setting CHECK_SDC "flow/recon.func.sdc flow/recon.crossings.sdc"] {
  if {![file readable $sdc]} { cannot_run "no constraints $sdc" }
  read_sdc $sdc
}

proc db_inst {pin} { return [sta::sta_to_db_inst [$pin instance]] }
proc is_port {pin} { return [$pin is_top_level_port] }

# Class of one path end
proc class_of {end} {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set start_clock [get_property $end startpoint_clock]
  set stop_clock [get_property $end endpoint_clock]
  if {[is_port $start] && [get_full_name $start] in {rst_n hresetn}} { return crossing }
  if {$start_clock ne "" && $stop_clock ne "" && [get_name $start_clock] ne [get_name $stop_clock]} { return crossing }
  if {[is_port $start]} { return input_port }
  if {[is_port $stop]} { return output_port }
  if {[[[db_inst $start] getMaster] isBlock]} { return sram_read }
  set master [[db_inst $stop] getMaster]
  if {[$master isBlock]} { return sram_write }
  if {[string match ICG* [$master getName]]} { return gate_enable }
  set name [[db_inst $stop] getName]
  return reg_[lindex [split $name .] 0]
}

# Cause figures of one path: cells on the data path, their delay and the
# wires', the largest fanout, the cells by threshold voltage, and the launch
# and capture clock latencies from the full-clock report
proc cause_of {end} {
  set points [get_property $end points]
  set cells 0; set cell_ps 0.0; set wire_ps 0.0; set fanout 0
  set vt [dict create R 0 L 0 SL 0]
  set prev ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$prev ne ""} {
      set step [expr {$arrival - [lindex $prev 1]}]
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        set wire_ps [expr {$wire_ps + $step}]
      } else {
        set cell_ps [expr {$cell_ps + $step}]
        incr cells
        set master [[db_inst $pin] getMaster]
        if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} { dict incr vt $flavour }
      }
    }
    if {[$pin is_driver]} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      set fanout [expr {max($fanout, $loads)}]
    }
    set prev [list $pin $arrival]
  }
  # Launch: the launching register's clock pin in the full-clock report (none
  # for a port). Capture: the capturing clock pin, the line before the
  # uncertainty, less the capture edge.
  set launch n/a
  set start [get_property $end startpoint]
  sta::with_output_to_variable text { report_checks -path_delay max -to [get_property $end endpoint] -format full_clock_expanded -digits 1 }
  set capture n/a
  set edge ""
  set seen_arrival 0
  set prev ""
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} { set seen_arrival 1 }
    if {!$seen_arrival && $launch eq "n/a" && ![is_port $start] && [string first "[get_full_name [$start instance]]/CLK " $line] >= 0
        && [regexp {([-0-9.]+)\s+[v^]\s} $line -> time]} { set launch $time }
    if {$seen_arrival && $edge eq "" && [regexp {([0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge_time]} { set edge $edge_time }
    if {$edge ne "" && [string match "*clock uncertainty*" $line] && [regexp {([-0-9.]+)\s+[v^]\s} $prev -> time]} {
      set capture [format %.1f [expr {$time - $edge}]]
      break
    }
    set prev $line
  }
  return [list $cells [format %.1f $cell_ps] [format %.1f $wire_ps] $fanout "R[dict get $vt R]/L[dict get $vt L]/SL[dict get $vt SL]" $launch $capture]
}

# CHECK_SLACK_MAX above 0 takes in the endpoints up to that slack, so that a
# class's worst slack is given where it passes too
set slack_max [setting CHECK_SLACK_MAX 0]
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_max]
puts "setup_classes: [llength $ends] endpoints with slack up to $slack_max ps"
set classes [dict create]
foreach end $ends {
  dict lappend classes [class_of $end] $end
}
set out [open $out_path w]
set rpt [open $out_path.paths.rpt w]
puts $out "# setup endpoints at SS with slack up to $slack_max ps by class, [file tail [setting CHECK_DEF {}]]; slack and TNS in ps"
puts $out "class\tcount\tfailing\twns_ps\ttns_ps\tcells\tcell_ps\twire_ps\tfanout\tvt\tlaunch_ps\tcapture_ps\tfrom\tto"
foreach class [lsort [dict keys $classes]] {
  set list [dict get $classes $class]
  set worst [lindex $list 0]
  set total 0.0
  set failing 0
  foreach end $list {
    set slack [get_property $end slack]
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
    if {$slack < [get_property $worst slack]} { set worst $end }
  }
  puts $out [join [concat $class [llength $list] $failing [format %.1f [get_property $worst slack]] [format %.1f $total] \
    [cause_of $worst] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
  puts $rpt "=== class $class: [llength $list] endpoints"
  sta::with_output_to_variable text { report_checks -path_delay max -to [get_property $worst endpoint] -format full_clock_expanded -fields {slew cap fanout} -digits 1 }
  puts $rpt $text
}
close $out
close $rpt
puts "setup_classes: wrote $out_path"
