# Flops on port paths of one clock and their clock arrivals (release 1.2)
# Sign-off holds the clock arrival of every register on a port path within
# 50 ps of the mean of its clock's, at every corner. A flop counts when a
# timed path runs from an input port to its D, or from it to an output port.
# Clock and reset ports are left out, and so are scan ports unless with_scan
# is 1: sign-off times scan_in and scan_out in functional mode too, so the
# chains' first and last flops count there (release 1.4). Returns a dict from
# CLK pin name to late arrival in ps.
proc port_register_arrivals {clock {with_scan 0}} {
  set clocks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {(!$with_scan && [string match scan_* $name]) || $name in {clk hclk rst_n hresetn scan_en scan_mode}} continue
    # The flops an input reaches, or the flops that reach an output
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set inst [get_full_name $cell]
      if {$inst eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
      dict set clocks $inst/CLK 1
    }
  }
  # Keep the flops of the one clock
  set arrivals {}
  foreach clk [dict keys $clocks] {
    set pin [get_pins $clk]
    set names [lmap c [get_property $pin clocks] { get_full_name $c }]
    if {$clock ni $names} continue
    dict set arrivals $clk [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
