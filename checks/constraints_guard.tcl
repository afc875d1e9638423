# The constraints that an own timing check has read, against the release's limits
# Known weaknesses item 53: release 1.6's bus plan, clock groups, idle power
# and SRAM slack checks first timed with their default constraints (clk at
# 1,000 ps, the SRAMs at 10%) where sign-off timed release 1.6's (clk at
# 900 ps, the SRAMs at 45%), and nothing compared the two. Each of these
# checks calls constraints_guard right after its constraints are read. The
# guard reads back from the timer the period of every clock that the limits
# name for the functional mode, and the delay derate on every SRAM macro of
# the layout (instance, else Liberty cell, else global, as the timer applies
# them), and compares them with the limits file that CHECK_LIMITS names
# (figures by checks/limits_timing.py). A figure that differs fails the check
# (exit 1) before it measures anything.
#
# CHECK_LIMITS empty (the default) keeps the guard off: releases 1.0 to 1.6
# pass no limits file, so their checks run, and write their committed tables,
# exactly as before, and Known weaknesses item 53 stays open for them.
# Release 1.7 sets it (checks/constraints_guard.mk).

# Allowed difference: half a picosecond of period, a hundredth of a percent of derate
set guard_period_ns 0.0005
set guard_derate_pct 0.01
# The figures' script lies beside this file; a check may be sourced from flow/
set guard_limits_script [file join [file dirname [file normalize [info script]]] limits_timing.py]

# Read the set_timing_derate lines that the timer writes back
# Returns a dict: scope (global, cell NAME, inst NAME) -> early|late -> factors
proc guard_derates {} {
  set channel [file tempfile sdc_path recon_guard.sdc]
  close $channel
  write_sdc -no_timestamp $sdc_path
  set handle [open $sdc_path]
  set text [read $handle]
  close $handle
  file delete $sdc_path
  set derates {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_timing_derate\s} $line] || ![regexp {\s-cell_delay\s} "$line "]} continue
    set side [expr {[regexp {\s-early\s} "$line "] ? "early" : "late"}]
    if {![regexp {\s(\d+\.?\d*)(\s|$)} $line -> factor]} continue
    if {[regexp {\[get_lib_cells \{?([^\]\}]+)\}?\]} $line -> names]} {
      foreach name $names { dict lappend derates "cell [lindex [split $name /] end]" $side $factor }
    } elseif {[regexp {\[get_cells \{?([^\]\}]+)\}?\]} $line -> names]} {
      foreach name $names { dict lappend derates "inst $name" $side $factor }
    } elseif {![regexp {\[} $line]} {
      dict lappend derates global $side $factor
    }
  }
  return $derates
}

# The derate that the timer applies to one macro on one side, as a percentage
# (late: factor - 1; early: 1 - factor), or "none" for no derate at all
proc guard_derate_pct {derates inst master side} {
  foreach scope [list "inst $inst" "cell $master" global] {
    if {[dict exists $derates $scope $side]} {
      set values {}
      foreach factor [lsort -unique -real [dict get $derates $scope $side]] {
        set pct [expr {$side eq "late" ? 100.0 * ($factor - 1.0) : 100.0 * (1.0 - $factor)}]
        lappend values [format %g [expr {round($pct * 100.0) / 100.0}]]
      }
      return [lsort -unique $values]
    }
  }
  return none
}

proc constraints_guard {check} {
  global guard_period_ns guard_derate_pct guard_limits_script
  set limits [setting CHECK_LIMITS ""]
  if {$limits eq ""} {
    puts "$check: constraints guard off (CHECK_LIMITS not set; releases 1.0 to 1.6, Known weaknesses item 53)"
    return
  }

  # The release's figures
  if {[catch {exec python3 $guard_limits_script $limits} text]} {
    regsub {^FAIL cannot run: } $text "" text
    cannot_run "$check: $text"
  }
  set periods {}
  set derate ""
  foreach line [split $text "\n"] {
    if {[regexp {^clock (\S+) (\S+)$} $line -> name period]} { dict set periods $name $period }
    regexp {^sram_derate_pct (\S+)$} $line -> derate
  }
  if {![dict size $periods] || $derate eq ""} { cannot_run "$check: unparsed limits figures: $text" }

  # Clock periods as read, in ns
  set faults 0
  dict for {name period} $periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      puts "$check: FAIL: no clock $name in the constraints read, the limits give [format %.3f $period] ns"
      incr faults
      continue
    }
    set read [expr {[sta::time_ui_sta [get_property $clock period]] * 1e9}]
    if {abs($read - $period) > $guard_period_ns} {
      puts [format "%s: FAIL: %s period %.3f ns read, the limits give %.3f ns" $check $name $read $period]
      incr faults
    } else {
      puts [format "%s: %s period %.3f ns read, as the limits give" $check $name $read]
    }
  }

  # SRAM derate on every macro of the layout, late and early
  set derates [guard_derates]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    if {![llength [get_lib_cells -quiet */$name]]} { cannot_run "$check: no Liberty cell $name, so its derate cannot be read" }
    dict incr macros $name
    foreach side {late early} {
      foreach value [guard_derate_pct $derates [$inst getName] $name $side] { dict set seen $name $side $value 1 }
    }
  }
  if {![dict size $macros]} { cannot_run "$check: no SRAM macro in the layout, so no SRAM derate can be read" }
  dict for {name count} $macros {
    set readings {}
    set wrong 0
    foreach side {late early} {
      set values [lsort [dict keys [dict get $seen $name $side]]]
      foreach value $values {
        if {$value eq "none" || [llength $values] > 1 || abs($value - $derate) > $guard_derate_pct} { set wrong 1 }
      }
      lappend readings "[join [lmap value $values { expr {$value eq "none" ? "none" : "$value%"} }] " and "] $side"
    }
    set reading [join $readings ", "]
    if {$wrong} {
      puts [format "%s: FAIL: SRAM derate %s read on %s (%d macros), the limits give %g%%" $check $reading $name $count $derate]
      incr faults
    } else {
      puts [format "%s: SRAM derate %s read on %s (%d macros), as the limits give" $check $reading $name $count]
    }
  }
  if {$faults} {
    puts "FAIL $check: $faults constraint figures differ from $limits; the constraints read are not the release's"
    exit 1
  }
  puts "$check: constraints as $limits gives them"
}
