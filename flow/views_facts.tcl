# Constraint facts for the check of written constraints
# The same procedure runs on the mode's own SDC and on the written file, so
# that the two sessions can be compared line by line.

# Write clocks, port times and every endpoint's worst slack, one fact a line
# sdc is the written file, whose reference registers are looked up.
proc write_constraint_facts {path sdc} {
  set out [open $path w]

  # Clocks: period, waveform, sources and propagation
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    puts $out "clock\t[get_name $clock]\tperiod [get_property $clock period] propagated [get_property $clock is_propagated] sources $sources"
  }
  sta::with_output_to_variable text { report_clock_properties }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $line -> name period rise fall]} {
      puts $out "waveform\t$name\t$period $rise $fall"
    }
  }

  # Reference registers: the clock's arrival there, midway between early and late
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    set seen($clock,$pin) 1
  }
  foreach key [lsort [array names seen]] {
    lassign [split $key ,] clock pin
    sta::with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "facts: no arrival of $clock at $pin"
    }
    puts $out "reference\t$clock\t$pin [format %.4f [expr {($early + $late) / 2}]]"
  }

  # Port times: arrivals at inputs, required times at outputs
  # They hold each port delay with its reference register's latency.
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    sta::with_output_to_variable text { report_arrival -digits 4 [get_ports $port] }
    puts $out "arrival\t$port\t[join [lsort [split [string trim $text] \n]] { | }]"
  }
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    sta::with_output_to_variable text { report_required -digits 4 [get_ports $port] }
    puts $out "required\t$port\t[join [lsort [split [string trim $text] \n]] { | }]"
  }

  # Worst setup and hold slack of every endpoint
  # Exceptions, case analysis, derates and loads all show here.
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
      puts $out "slack_$side\t[get_full_name [get_property $end endpoint]] $clock\t[format %.4f [get_property $end slack]]"
    }
    puts "facts: $side slack at [llength $ends] endpoints"
  }
  close $out
  puts "facts: wrote $path"
}
