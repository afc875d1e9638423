# Hold buffers on flop D pins, by the clock branches of their paths
# Run: BUILD=DIR laypnr -threads 4 -exit flow/hold_branches.tcl
# The layout owner asks which branch pairs of the clock tree cause the hold
# buffers. This script reads DIR/8_eco.odb; Liberty at FF, the hold corner,
# alone, since with several corners loaded the timer mixes their delays; the
# constraints CHECK_SDC with propagated clocks; and the parasitics CHECK_SPEF
# (extracted or estimated when not given). It compares its buffer count with
# the census record BRANCH_CENSUS (DIR/hold_census.rst unless given; "none"
# leaves the comparison out, and the record says so). It writes BRANCH_OUT
# (DIR/hold_branches.rst unless given), whose title names BRANCH_RUN, and,
# when BRANCH_TSV is given, a row for each buffer there.
# It stops with exit 2 when an input is missing or unreadable, when it finds
# no hold buffer, or when a line it parses is not understood.
if {![info exists ::env(FLOW_HOME)]} { puts "FAIL cannot run: hold_branches: set FLOW_HOME to the flow's home"; exit 2 }
source checks/load_design.tcl

# The census's rules, copied so that the class counts agree
# (flow/hold_census.tcl): a hold buffer is a cell named hold<N> on a BUF
# master; a forward trace passes buffers and inverters as the path itself,
# notes "through logic" past other gates and gives up after 400 cells.
set hold_name {^hold[0-9]+$}
set buffer_master {^BUF}
set cone_limit 400
# A clock gate is a cell on an ICG master; a branch's leaf is the last
# clkbuf_* cell before the register.
set gate_master {^ICG}
set leaf_name {^clkbuf_}

if {[setting BUILD ""] eq ""} { cannot_run "hold_branches: set BUILD to the layout folder" }
set build $::env(BUILD)
set db $build/8_eco.odb
set sdcs [setting CHECK_SDC "flow/recon.lowpower.sdc flow/recon.func.sdc flow/recon.crossings.sdc"]
set spef [setting CHECK_SPEF ""]
set census [setting BRANCH_CENSUS "$build/hold_census.rst"]
set out_file [setting BRANCH_OUT "$build/hold_branches.rst"]
set run [setting BRANCH_RUN "the layout in ``$build``"]

# 1. Stop on a missing or unreadable input, before any work
proc need {file what} {
  if {![file exists $file]} { cannot_run "hold_branches: $what $file is missing" }
  if {![file readable $file]} { cannot_run "hold_branches: $what $file is unreadable" }
}
need $db database
# The census leaves out an ECO database older than 7_final.odb: it is of an
# earlier layout, and this record would not be of the census's layout.
if {[file exists $build/7_final.odb] && [file mtime $db] < [file mtime $build/7_final.odb]} {
  cannot_run "hold_branches: $db is older than $build/7_final.odb: it is of an earlier layout"
}
foreach sdc $sdcs { need $sdc constraints }
if {$spef ne ""} { need $spef SPEF }
if {$census ne "none"} { need $census "census record" }

# 2. Read the design
if {[catch {read_db $db} message] || [ord::get_db_block] eq "NULL"} {
  cannot_run "hold_branches: cannot read database $db: $message"
}
set source "``[file tail $db]``"
set block [ord::get_db_block]

# 3. Trace every hold buffer forward, as the census does
# Done before Liberty is read, on the database alone, as in the census.
proc sequential_pin {inst pin} {
  if {$pin eq "SI"} { return {scan shift} }
  if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return {scan shift} }
  if {$pin eq "D"} { return {flop func} }
  return {other unknown}
}
# Endpoints of a buffer: {pin class mode through_logic}
proc endpoints {inst} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set queue [list [list $inst 0]]
  set cells 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item cell logic
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        lappend ends [list "port [$bterm getName]" port func $logic]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        set pin [[$load getMTerm] getName]
        if {[$master isBlock]} { lappend ends [list "[$next getName]/$pin" sram func $logic]; continue }
        if {[$master isSequential]} {
          lassign [sequential_pin $next $pin] class mode
          lappend ends [list "[$next getName]/$pin" $class $mode $logic]
          continue
        }
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        if {[incr cells] > $::cone_limit} { return [list [list "cone over $::cone_limit cells" other unknown 1]] }
        lappend queue [list $next [expr {$logic || ![regexp {^(BUF|INV|CKINV)} [$master getName]]}]]
      }
    }
  }
  return $ends
}
set sequential 0
foreach master [$block getMasters] { if {[$master isSequential] && ![$master isBlock]} { incr sequential } }
if {$sequential == 0} { cannot_run "hold_branches: no master is marked sequential; endpoints cannot be told" }

# Flop buffers: name to {output pin, capture D pins, through logic}
set all_hold 0
set flop_buffers {}
foreach inst [$block getInsts] {
  if {![regexp $hold_name [$inst getName]] || ![regexp $buffer_master [[$inst getMaster] getName]]} continue
  incr all_hold
  # Pins reached through buffers and inverters alone decide; pins past other
  # logic decide only for a buffer that reaches no pin directly.
  set ends [endpoints $inst]
  set direct [lsearch -all -inline -index 3 $ends 0]
  set used [expr {[llength $direct] ? $direct : $ends}]
  if {![llength $used] || [lsort -unique [lmap end $used { lindex $end 1 }]] ne "flop"} continue
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output "[$inst getName]/[[$iterm getMTerm] getName]" } }
  if {$output eq ""} { cannot_run "hold_branches: hold buffer [$inst getName] has no output pin" }
  dict set flop_buffers [$inst getName] [list $output [lsort -unique [lmap end $used { lindex $end 0 }]] [expr {![llength $direct]}]]
}
if {$all_hold == 0} { cannot_run "hold_branches: no hold buffer (hold<N> on a BUF master) in $source" }
if {![dict size $flop_buffers]} { cannot_run "hold_branches: none of the $all_hold hold buffers feeds flop D pins alone" }
puts "hold_branches: $all_hold hold buffers, [dict size $flop_buffers] of class flop D pins"

# The census's count of the class, read before the timing work
if {$census ne "none"} {
  set in [open $census]
  set census_text [read $in]
  close $in
  if {![regexp -line {^flop D pins\s+([0-9,]+)\s+[0-9.]+\s} $census_text -> census_flop]} {
    cannot_run "hold_branches: $census has no row \"flop D pins\" in its table of endpoint classes"
  }
  if {![regexp -line {^total\s+(?:[0-9,]+\s+){5}([0-9,]+)$} $census_text -> census_total]} {
    cannot_run "hold_branches: $census has no total row in its table of stages and classes"
  }
  set census_flop [string map {, {}} $census_flop]
  set census_total [string map {, {}} $census_total]
}

# 4. Liberty at FF, constraints with propagated clocks, parasitics
if {[catch {load_liberty FF} message]} { cannot_run "hold_branches: cannot read Liberty at FF: $message" }
set ::clock_tree_built 1
foreach sdc $sdcs {
  if {[catch {sta::with_output_to_variable text { read_sdc $sdc }} message]} { cannot_run "hold_branches: cannot read $sdc: $message" }
  puts -nonewline $text
  if {[regexp {STA-03(49|51|54|61|63|66)[^\n]*} $text unmatched]} { cannot_run "hold_branches: $sdc names something that does not exist: $unmatched" }
}
# Timing with no wires first: the parasitics must move the worst slack
proc worst_hold {} {
  sta::with_output_to_variable text { report_worst_slack -min -digits 6 }
  if {![regexp {^worst slack (?:min )?(-?[0-9.]+)\s*$} $text -> slack]} { cannot_run "hold_branches: report_worst_slack line not understood: $text" }
  return $slack
}
set bare [worst_hold]
if {[catch {sta::with_output_to_variable text { set parasitics [load_parasitics $spef] }} message]} {
  cannot_run "hold_branches: cannot read parasitics: $message"
}
puts -nonewline $text
# load_parasitics speaks of a DEF; here the layout comes from the database
set parasitics [string map {"the routed DEF" "the routed database" "the DEF is not" "the database is not"} $parasitics]
# A SPEF of another netlist names nets and pins this one lacks
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*(not found|no net|no pin|unknown)[^\n]*} $text mismatch]} {
  cannot_run "hold_branches: the parasitics do not fit the design: $mismatch"
}
# laypnr hands an extraction to the timer only through a SPEF (LPN-0014),
# as flow/eco.tcl does: write it to a temporary file and read it back.
if {[string match "*LPN-0014*" $text]} {
  close [file tempfile temp_spef /tmp/hold_branches.spef]
  write_spef $temp_spef
  read_spef $temp_spef
  file delete $temp_spef
  append parasitics ", written and read back as SPEF"
}
set wired [worst_hold]
if {$wired == $bare} { cannot_run "hold_branches: the worst hold slack is $bare ps with and without the parasitics: they do not reach the timer" }
puts "hold_branches: worst hold slack $bare ps without wires, $wired ps with them"
# Read the constraints again on the wires: the input ports' budgets count from
# the register nearest the mean clock arrival, which the SDC picks as it is
# read, and sign-off picks it on extracted wires (seventh design review, V1)
foreach sdc $sdcs {
  if {[catch {sta::with_output_to_variable text { read_sdc $sdc }} message]} { cannot_run "hold_branches: cannot read $sdc again: $message" }
}
puts "hold_branches: parasitics $parasitics"

# 5. Worst hold path through each buffer into its capture D pins
# report_checks in full_clock_expanded gives the clock cells of both sides,
# each with its arrival; every line must be one of the known forms.
proc instance_of {pin} { regsub {/[^/]+$} $pin {} inst; return $inst }
proc unescape {name} { string map {\\ {}} $name }
set known_steps {{clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}
  {input external delay} {clock uncertainty} {clock reconvergence pessimism} {library hold time}}
# Parse one report into a list of paths, each a dict
proc parse_paths {text what} {
  set paths {}
  set part none
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^\s*Delay\s+Time\s+Description$|^Path Group: \S+$|^Path Type: min$} $line]} continue
    if {[regexp {^No paths found\.$} $line]} { continue }
    if {[regexp {^Startpoint: (\S+) \((.*)\)$} $line -> name kind]} {
      set path [dict create start $name start_port [string match "input port*" $kind] launch {} capture {}]
      set part head
      continue
    }
    if {$part eq "head" && [regexp {^Endpoint: (\S+) \((.*)\)$} $line -> name kind]} { dict set path end $name; set part launch; continue }
    if {$part in {launch capture} && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) ([ ^v]) (.*)$} $line -> delay time edge text]} {
      if {[regexp {^(\S+) \(([^)]+)\)$} $text -> pin master] && ![regexp {^clock } $text]} {
        dict lappend path $part [list pin $delay $time $pin $master]
      } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
        dict lappend path $part [list edge $delay $time $text ""]
      } elseif {$text in $::known_steps} {
        dict lappend path $part [list step $delay $time $text ""]
      } else {
        cannot_run "hold_branches: $what: line not understood: $line"
      }
      continue
    }
    if {$part eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line -> time]} { dict set path arrival $time; set part capture; continue }
    if {$part eq "capture" && [regexp {^\s*(-?[0-9.]+)\s+data required time$} $line -> time]} { dict set path required $time; set part summary; continue }
    if {$part eq "summary" && [regexp {^\s*(-?[0-9.]+)\s+data (required|arrival) time$} $line]} continue
    if {$part eq "summary" && [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set path slack $slack
      lappend paths [digest $path $what]
      set part none
      continue
    }
    cannot_run "hold_branches: $what: line not understood: $line"
  }
  if {$part ne "none"} { cannot_run "hold_branches: $what: report ends inside a path" }
  return $paths
}
# Reduce a parsed path to its launch and capture registers, latencies and branches
proc digest {path what} {
  set out [dict create start [dict get $path start] end [dict get $path end] slack [dict get $path slack] arrival [dict get $path arrival]]
  foreach {side reg} [list launch [dict get $path start] capture [dict get $path end]] {
    set rows [dict get $path $side]
    if {[lindex $rows 0 0] ne "edge"} { cannot_run "hold_branches: $what: the $side side does not start at a clock edge" }
    set edge_time [lindex $rows 0 2]
    set chain {}
    set at ""
    set ref ""
    set last ""
    set data {}
    foreach row $rows {
      lassign $row kind delay time text master
      if {$at ne ""} { if {$kind eq "pin"} { lappend data $row }; if {$kind eq "step"} { dict set out $side,$text $delay }; continue }
      if {$kind eq "step" && $text eq "input external delay" && $side eq "launch" && [dict get $path start_port]} {
        # An input port's delay counts from its reference pin, the last pin
        # above it, whose register is no clock cell
        set at [expr {$time - $delay - $edge_time}]
        if {$last ne ""} { set ref $last; if {[lindex $chain end 0] eq [instance_of $last]} { set chain [lrange $chain 0 end-1] } }
        continue
      }
      if {$kind ne "pin" || $master in {in out}} continue
      set inst [instance_of $text]
      if {$inst eq $reg} { set at [expr {$time - $edge_time}]; continue }
      set last $text
      if {[lindex $chain end 0] ne $inst} { lappend chain [list $inst $master] }
    }
    if {$at eq ""} { cannot_run "hold_branches: $what: no clock pin of $reg on the $side side" }
    if {$side eq "launch"} { dict set out ref $ref }
    set gate ungated
    foreach cell $chain { if {[regexp $::gate_master [lindex $cell 1]]} { set gate [lindex $cell 0]; break } }
    set leaf none
    foreach cell $chain { if {[regexp $::leaf_name [lindex $cell 0]]} { set leaf [lindex $cell 0] } }
    if {$side eq "launch" && [dict get $path start_port]} {
      set gate "input port"
      set leaf "input port"
    }
    dict set out $side,latency $at
    dict set out $side,gate $gate
    dict set out $side,leaf $leaf
    dict set out $side,chain [lmap cell $chain { lindex $cell 0 }]
    if {$side eq "launch"} {
      # Hold buffers on the data path: the delay column of their output pins,
      # which holds the wire into them too
      set hold_delay 0.0
      set holds 0
      foreach row $data {
        if {[regexp $::hold_name [instance_of [lindex $row 3]]]} { set hold_delay [expr {$hold_delay + [lindex $row 1]}]; incr holds }
      }
      dict set out hold_delay $hold_delay
      dict set out holds $holds
      dict set out data_delay [expr {[dict get $path arrival] - $edge_time - $at}]
      dict set out cells [lmap row $data { instance_of [lindex $row 3] }]
    }
  }
  if {![dict exists $out {capture,library hold time}]} { cannot_run "hold_branches: $what: no library hold time line" }
  # The check's skew: capture minus launch, less the common path's credit
  set credit [expr {[dict exists $out {capture,clock reconvergence pessimism}] ? 0.0 - [dict get $out {capture,clock reconvergence pessimism}] : 0.0}]
  dict set out credit $credit
  dict set out skew [expr {[dict get $out capture,latency] - [dict get $out launch,latency] - $credit}]
  return $out
}
proc worst_path {args} {
  sta::with_output_to_variable text { report_checks -path_delay min {*}$args -format full_clock_expanded -digits 3 -no_line_splits }
  set paths [parse_paths $text "report_checks $args"]
  if {![llength $paths]} { return {} }
  return [lindex [lsort -real -index 1 [lmap path $paths { list $path [dict get $path slack] }]] 0 0]
}

set found {}
set untimed {}
set start [clock seconds]
foreach buffer [lsort -dictionary [dict keys $flop_buffers]] {
  lassign [dict get $flop_buffers $buffer] output pins logic
  set path [worst_path -through [get_pins $output] -to [get_pins $pins]]
  if {$path eq ""} { lappend untimed $buffer; continue }
  if {[unescape [dict get $path end]] ni [lmap pin $pins { unescape [instance_of $pin] }]} {
    cannot_run "hold_branches: the path through $buffer ends at [dict get $path end], not at its capture flops"
  }
  dict set path logic $logic
  # The capture D pin as the database spells it
  foreach pin $pins { if {[unescape [instance_of $pin]] eq [unescape [dict get $path end]]} { dict set path pin $pin } }
  dict set path pins [llength $pins]
  dict set found $buffer $path
}
if {![dict size $found]} { cannot_run "hold_branches: no hold path runs through any of the [dict size $flop_buffers] buffers" }
# The worst path into each capture pin, whether or not it passes the buffer
set pin_start {}
set same_start 0
dict for {buffer path} $found {
  set pin [dict get $path pin]
  if {![dict exists $pin_start $pin]} {
    set worst [worst_path -to [get_pins $pin]]
    dict set pin_start $pin [expr {$worst eq "" ? "" : [dict get $worst start]}]
  }
  if {[dict get $pin_start $pin] eq [dict get $path start]} { incr same_start }
}
puts "hold_branches: [dict size $found] paths timed, [llength $untimed] buffers without a hold path ([expr {[clock seconds] - $start}] s)"

# Optional table of every buffer, for study (BRANCH_TSV)
set tsv [setting BRANCH_TSV ""]
if {$tsv ne ""} {
  set handle [open $tsv w]
  puts $handle [join {buffer launch capture launch_gate capture_gate launch_leaf capture_leaf launch_ps capture_ps credit_ps skew_ps hold_cells hold_ps data_ps slack_ps logic} \t]
  dict for {buffer p} $found {
    puts $handle [join [concat $buffer [lmap k {start end launch,gate capture,gate launch,leaf capture,leaf launch,latency capture,latency credit skew holds hold_delay data_delay slack logic} { dict get $p $k }]] \t]
  }
  close $handle
}

# 6. Write the record
proc num {n} { regsub -all {\d(?=(\d{3})+$)} $n {&,} }
# One decimal, with no minus sign on a zero
proc ps {x} { format %.1f [expr {abs($x) < 0.05 ? 0.0 : $x}] }
proc rule {widths} { join [lmap w $widths { string repeat = $w }] "  " }
proc row {widths cells} {
  set parts {}
  foreach w $widths cell $cells { lappend parts [format "%-${w}s" $cell] }
  string trimright [join $parts "  "]
}
# Columns widen to their longest cell, as a simple table needs
proc table {out widths heads body} {
  set widths [lmap w $widths i [lsearch -all $widths *] {
    tcl::mathfunc::max $w {*}[lmap line [concat $heads $body] { string length [lindex $line $i] }]
  }]
  puts $out [rule $widths]
  foreach head $heads { puts $out [row $widths $head] }
  puts $out [rule $widths]
  foreach line $body { puts $out [row $widths $line] }
  puts $out "[rule $widths]\n"
}
# Group the paths by a key: {key {buffers paths launch capture}}
proc group {key_of} {
  set groups {}
  dict for {buffer path} $::found {
    set key [apply [list path $key_of] $path]
    dict lappend groups $key $buffer
  }
  set rows {}
  dict for {key buffers} $groups {
    set n [llength $buffers]
    set l 0.0; set c 0.0; set r 0.0
    set pairs {}
    foreach buffer $buffers {
      set path [dict get $::found $buffer]
      set l [expr {$l + [dict get $path launch,latency]}]
      set c [expr {$c + [dict get $path capture,latency]}]
      set r [expr {$r + [dict get $path credit]}]
      dict set pairs [list [dict get $path start] [dict get $path end]] 1
    }
    lappend rows [list $key $n [dict size $pairs] [expr {$l / $n}] [expr {$c / $n}] [expr {$r / $n}] $buffers]
  }
  return [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]]
}
proc pair_rows {rows} {
  lmap r $rows { lassign $r key n paths l c credit; list "``[lindex $key 0]``" "``[lindex $key 1]``" [num $n] [num $paths] [ps $l] [ps $c] [ps $credit] [ps [expr {$c - $l - $credit}]] }
}

set n [dict size $found]
set out [open $out_file w]
set title "Hold buffers on flop D pins by clock branch, $run"
puts $out "$title\n[string repeat = [string length $title]]\n"
puts $out "Generated by ``flow/hold_branches.tcl`` from ``$build``: $source,"
puts $out "Liberty at FF, the constraints ``[join $sdcs {``, ``}]``,"
puts $out "and parasitics [expr {$spef ne "" ? "read from ``$spef``" : $parasitics}]."
puts $out "Do not edit it: run the script again. Every figure is of $run at FF;"
puts $out "times are in ps.\n"
puts $out "A hold buffer is a cell named ``hold<N>`` on a buffer master. Its class is"
puts $out "the census's (``flow/hold_census.tcl``): the trace goes forward through"
puts $out "buffers and inverters; pins past other logic decide only for a buffer that"
puts $out "reaches no pin that way. This record takes the buffers whose deciding pins"
puts $out "are all flop D pins. For each buffer it takes the worst hold path through"
puts $out "the buffer's output into those D pins (``report_checks -path_delay min"
puts $out "-through -to``). The launch register is the path's startpoint; the capture"
puts $out "register is its endpoint.\n"
puts $out "A latency is the clock's arrival at the register's clock pin on that path:"
puts $out "early at launch, late at capture. The CRPR credit is the clock"
puts $out "reconvergence pessimism that the check gives back on the two sides' common"
puts $out "clock cells. Skew is capture latency minus launch latency minus that"
puts $out "credit, as the hold check sees it. A branch is the chain of clock cells from"
puts $out "the ``clk`` or ``hclk`` port to the register. It is named by its first clock"
puts $out "gate (an ``ICG*`` master; ungated when it has none) and by its leaf, the last"
puts $out "``clkbuf_*`` cell before the register. An input port launches against the"
puts $out "register that its input delay names as reference; its branch is given as"
puts $out "\"input port\", and its latency is the reference register's.\n"

puts $out "1. Buffers traced\n-----------------\n"
set body [list [list "hold buffers in the database" [num $all_hold]] \
  [list "of class flop D pins" [num [dict size $flop_buffers]]] \
  [list "of them classed past logic" [num [llength [lmap {b v} $flop_buffers { if {![lindex $v 2]} continue; set b }]]]] \
  [list "with a timed hold path" [num $n]] \
  [list "without a timed hold path" [num [llength $untimed]]] \
  [list "D pins reached by their traces" [num [llength [lsort -unique [concat {*}[lmap {b v} $flop_buffers { lindex $v 1 }]]]]]] \
  [list "launch and capture registers of these paths" [num [llength [lsort -unique [concat {*}[lmap {b p} $found { list [dict get $p start] [dict get $p end] }]]]]]] \
  [list "capture D pins of these paths" [num [dict size $pin_start]]]]
table $out {46 7} {{item count}} $body
if {$census eq "none"} {
  puts $out "No census record was given (``BRANCH_CENSUS=none``): the class count is not compared.\n"
} else {
  set diff [expr {[dict size $flop_buffers] - $census_flop}]
  set older [expr {[file mtime $census] < [file mtime $db] ? " The census record is older than the database." : ""}]
  puts $out "The census record ``$census`` counts [num $census_total] hold"
  puts $out "buffers and [num $census_flop] of class flop D pins. This trace counts [num $all_hold] and"
  if {$diff == 0 && $census_total == $all_hold} {
    puts $out "[num [dict size $flop_buffers]]: the counts match.$older\n"
  } else {
    puts $out "[num [dict size $flop_buffers]]: [num [expr {abs($diff)}]] [expr {$diff > 0 ? "more" : "fewer"}] of the class, [num [expr {abs($all_hold - $census_total)}]] apart in all.$older\n"
  }
}
puts $out "[num $same_start] of the [num $n] paths start at the same register as the worst hold"
puts $out "path into their D pin, which need not pass the buffer; [num [expr {$n - $same_start}]] start at"
puts $out "another register.\n"
if {[llength $untimed]} {
  puts $out "Buffers without a timed hold path (a false path or a case analysis removes it): [join [lmap b [lrange $untimed 0 9] { string cat ``$b`` }] {, }][expr {[llength $untimed] > 10 ? ", and [num [expr {[llength $untimed] - 10}]] more" : ""}].\n"
}

puts $out "2. By launch gate and capture gate\n----------------------------------\n"
set gate_rows [group {list [dict get $path launch,gate] [dict get $path capture,gate]}]
set same 0
foreach r $gate_rows { if {[lindex $r 0 0] eq [lindex $r 0 1]} { incr same [lindex $r 1] } }
puts $out "[num [llength $gate_rows]] gate pairs. [num $same] buffers ([format %.1f [expr {100.0 * $same / $n}]]%) sit on paths whose"
puts $out "launch and capture share their first gate; [num [expr {$n - $same}]] cross from one gate to another.\n"
table $out {32 32 7 6 8 8 7 6} {{"launch gate" "capture gate" buffers paths launch capture CRPR skew} {"" "" "" "" latency latency credit ""}} [pair_rows $gate_rows]

puts $out "3. By launch leaf and capture leaf\n----------------------------------\n"
set leaf_rows [group {list [dict get $path launch,leaf] [dict get $path capture,leaf]}]
set same 0
foreach r $leaf_rows { if {[lindex $r 0 0] eq [lindex $r 0 1]} { incr same [lindex $r 1] } }
puts $out "[num [llength $leaf_rows]] leaf pairs; the 20 with the most buffers follow. [num $same] buffers"
puts $out "([format %.1f [expr {100.0 * $same / $n}]]%) sit on paths within one leaf.\n"
table $out {32 32 7 6 8 8 7 6} {{"launch leaf" "capture leaf" buffers paths launch capture CRPR skew} {"" "" "" "" latency latency credit ""}} [pair_rows [lrange $leaf_rows 0 19]]

puts $out "4. Skew against hold need\n-------------------------\n"
puts $out "A path's hold need is the delay it would lack without its hold buffers:"
puts $out "the delay of the ``hold<N>`` cells on it (with the wire into each) minus its"
puts $out "slack. Where the skew exceeds the need, the path would meet hold without"
puts $out "its buffers at zero skew: the skew alone explains them. Where the skew is"
puts $out "above 0 and up to the need, the data path would fail hold even at zero"
puts $out "skew: the data path is short and the skew adds to it.\n"
set kinds {over "need 0 or less: meets hold without its buffers" skew "skew over the need: the skew alone explains them" both "skew above 0, up to the need: short data path and skew" short "skew 0 or less: short data path alone"}
set tally {}
dict for {buffer path} $found {
  set skew [dict get $path skew]
  set need [expr {[dict get $path hold_delay] - [dict get $path slack]}]
  set kind [expr {$need <= 0 ? "over" : ($skew > $need ? "skew" : ($skew > 0 ? "both" : "short"))}]
  foreach {field value} [list n 1 skew $skew need $need data [dict get $path data_delay] holds [dict get $path holds]] {
    dict set tally $kind $field [expr {([dict exists $tally $kind $field] ? [dict get $tally $kind $field] : 0) + $value}]
  }
}
set body {}
foreach {kind title} $kinds {
  if {![dict exists $tally $kind]} { lappend body [list $title 0 - - - -]; continue }
  set k [dict get $tally $kind n]
  lappend body [list $title [num $k] [ps [expr {[dict get $tally $kind skew] / $k}]] [ps [expr {[dict get $tally $kind need] / $k}]] \
    [ps [expr {[dict get $tally $kind data] / $k}]] [format %.1f [expr {double([dict get $tally $kind holds]) / $k}]]]
}
table $out {52 7 7 7 7 7} {{case buffers mean mean "mean" "hold"} {"" "" skew need data "cells"}} $body
puts $out "\"data\" is the path's delay from the launch clock pin to the D pin, hold"
puts $out "buffers included; \"hold cells\" is the mean number of ``hold<N>`` cells on the path.\n"

puts $out "5. The 10 gate pairs with the most buffers, one path each\n---------------------------------------------------------\n"
puts $out "For each gate pair, the path between the launch and capture registers"
puts $out "with the most buffers on it. A chain runs from the clock port's first cell"
puts $out "to the register's leaf.\n"
set rank 0
foreach r [lrange $gate_rows 0 9] {
  lassign $r key count paths l c credit buffers
  incr rank
  set by_pair {}
  foreach buffer $buffers { set p [dict get $found $buffer]; dict lappend by_pair [list [dict get $p start] [dict get $p end]] $buffer }
  set best [lindex [lsort -integer -decreasing -index 1 [lmap {k v} $by_pair { list $k [llength $v] }]] 0]
  set buffer [lindex [dict get $by_pair [lindex $best 0]] 0]
  set p [dict get $found $buffer]
  set skew [dict get $p skew]
  puts $out "Pair $rank, ``[lindex $key 0]`` to ``[lindex $key 1]``: [num $count] buffers on [num $paths] paths.\n"
  puts $out "::\n"
  puts $out "    leaves: [dict get $p launch,leaf] to [dict get $p capture,leaf]"
  puts $out "    buffers on this path: [lindex $best 1] ([join [lsort -dictionary [dict get $by_pair [lindex $best 0]]] {, }])"
  puts $out "    launch  [dict get $p start][expr {[dict get $p ref] ne "" ? " (input delay from [dict get $p ref])" : ""}]"
  puts $out "            latency [ps [dict get $p launch,latency]] ps: [join [dict get $p launch,chain] { > }]"
  puts $out "    capture [dict get $p end]/D"
  puts $out "            latency [ps [dict get $p capture,latency]] ps: [join [dict get $p capture,chain] { > }]"
  puts $out "    skew [ps $skew] ps after [ps [dict get $p credit]] ps of CRPR credit; data [ps [dict get $p data_delay]] ps through [join [dict get $p cells] { > }]"
  puts $out "    hold cells [dict get $p holds], [ps [dict get $p hold_delay]] ps; uncertainty [ps [dict get $p {capture,clock uncertainty}]] ps;"
  puts $out "    hold time [ps [dict get $p {capture,library hold time}]] ps; slack [ps [dict get $p slack]] ps\n"
}
close $out
puts "hold_branches: wrote $out_file"
puts "hold_branches: done"
