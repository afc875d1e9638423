# Long buses against the bus plan
source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/constraints_guard.tcl
set def_path [setting CHECK_DEF build/recon/recon.def]
set spef [setting CHECK_SPEF ""]
set plan_path [setting CHECK_PLAN checks/bus_plan.csv]
set out [setting CHECK_OUT build/checks/bus_plan.csv]
set report_path [setting CHECK_REPORT build/checks/bus_plan.txt]
set plan_bits 65
set table_bits 64

# Bound each bit's walk through logic
# A walk that reaches neither limit ends at registers, macros and ports. The
# limits only stop the walks into wide arithmetic and control cones, and the
# table counts the bits they stopped.
set depth_limit 24
set gate_limit 1000

# Read the design at SS with the functional constraints
load_liberty SS
load_def $def_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]
load_constraints
# The constraints read must be the release's (Known weaknesses item 53)
constraints_guard bus_plan
set parasitics [load_parasitics $spef]
puts "bus_plan: parasitics $parasitics"
set die [$block getDieArea]
set third [expr {[$die dx] / 3.0 / $dbu}]
puts [format "bus_plan: die %.3f x %.3f um, a third of its width %.1f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $third]

# Read the plan: bus,bits,from,to,stations
if {![file readable $plan_path]} { cannot_run "no plan $plan_path" }
set handle [open $plan_path]
gets $handle header
if {[string trim $header] ne "bus,bits,from,to,stations"} { cannot_run "plan header is not bus,bits,from,to,stations" }
set plan {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line ","]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]]} { cannot_run "unparsed plan line: $line" }
  dict set plan [lindex $fields 0] $fields
}
close $handle
puts "bus_plan: [dict size $plan] buses in $plan_path"

# Name a bit: bus name and index, or nothing
proc bus_bit {name} {
  set plain [string map {\\ ""} $name]
  regsub {\$_.*$} $plain "" plain
  if {[regexp {^(.*)\[(\d+)\]$} $plain -> base index]} { return [list $base $index] }
  return ""
}

# Name an instance's unit: its first level of hierarchy, or recon for the top's own flops
proc unit_of {name} {
  set plain [string map {\\ ""} $name]
  if {![regexp {^([^./]+)[./]} $plain -> unit]} { return recon }
  return $unit
}

proc is_repeater {master} { return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] }
proc is_register {master} { return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] }
proc centre {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }

# Walk one net to the ends of its stage
# Scan hops are skipped: placement stitches a bus register's QN to the SI pin
# of whichever flop lies next on its chain, often in another unit, and the
# lockup latches and the scan_out ports sit on the same chains. None of them
# carries the bus. Returns 1 when the net reaches an end.
proc walk {net depth} {
  upvar #0 stage stage
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_register $master] && ([[$iterm getMTerm] getName] eq "SI" || [regexp {^DLL} [$master getName]])} {
      dict lappend stage scan [unit_of [$inst getName]]
      continue
    }
    if {[$master isBlock] || [is_register $master]} {
      dict lappend stage ends [list [unit_of [$inst getName]] [centre [$iterm getBBox]]]
      set reached 1
      continue
    }
    if {[dict exists $stage seen $inst]} {
      set reached 1
      continue
    }
    dict set stage seen $inst 1
    set repeater [is_repeater $master]
    if {!$repeater} { dict incr stage gates }
    set next [expr {$repeater ? $depth : $depth + 1}]
    if {$next > $::depth_limit || [dict get $stage gates] > $::gate_limit} {
      dict set stage cut 1
      dict lappend stage ends [list "" [centre [$iterm getBBox]]]
      set reached 1
      continue
    }
    set used 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [walk [$output getNet] $next]} { set used 1 }
    }
    if {$used} {
      set reached 1
      if {$repeater} { dict set stage repeaters $inst 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[string match scan_* [$bterm getName]]} {
      dict lappend stage scan port
      continue
    }
    dict lappend stage ends [list port [centre [$bterm getBBox]]]
    set reached 1
  }
  if {$reached} { dict set stage nets $net 1 }
  return $reached
}

# Find the bits by their source: an input port, a macro output pin or a register bank NAME[i]
puts "bus_plan: walking the stages of every named bit ([clock format [clock seconds] -format %T])"
set walked 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set key ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bit [bus_bit [$bterm getName]]
    if {$bit eq ""} continue
    set key [lindex $bit 0]
    set from port
    set source [list bterm $bterm]
    set place [centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set bit [bus_bit "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[is_register $master]} {
      set bit [bus_bit [$inst getName]]
    } else {
      continue
    }
    if {$bit eq ""} continue
    set key [lindex $bit 0]
    set from [unit_of [$inst getName]]
    set source [list iterm $iterm]
    set place [centre [$iterm getBBox]]
  }
  if {$key eq ""} continue

  # Measure the bit: its span is the Manhattan distance from its source to its farthest end
  set stage [dict create seen {} gates 0 ends {} nets {} repeaters {} cut 0 scan {}]
  walk $net 0
  lassign $place x0 y0
  set span 0
  set xs [list $x0]
  set ys [list $y0]
  set units {}
  foreach end [dict get $stage ends] {
    lassign $end unit point
    lassign $point x y
    set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
    lappend xs $x
    lappend ys $y
    if {$unit ne ""} { lappend units $unit }
  }
  lappend bus_bits($key) [dict create from $from to [lsort -unique $units] source $source \
    span [expr {$span / double($dbu)}] box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] nets [dict keys [dict get $stage nets]] \
    repeaters [dict keys [dict get $stage repeaters]] cut [dict get $stage cut] scan [dict get $stage scan]]
  incr walked
}
puts "bus_plan: $walked bits in [array size bus_bits] buses ([clock format [clock seconds] -format %T])"

# Return the most common item of a list
proc most_common {items} {
  set best ""
  set most 0
  foreach item $items { dict incr counts $item }
  if {![info exists counts]} { return "" }
  dict for {item count} $counts {
    if {$count > $most} {
      set most $count
      set best $item
    }
  }
  return $best
}

# Return the routing layers of a set of nets
set decoder [odb::dbWireDecoder]
proc layers_of {nets} {
  global decoder
  set layers {}
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] 1 }
    }
  }
  return [lsort -dictionary [dict keys $layers]]
}

# Return the timing pin of a bit's source
# A register's name holds brackets that must match as written, while a port's
# or a macro pin's index names a bit of its bus.
proc source_pin {source} {
  lassign $source kind object
  if {$kind eq "bterm"} {
    set name [$object getName]
    set pin [get_ports -quiet $name]
  } else {
    set inst [string map {\\ ""} [[$object getInst] getName]]
    set name "$inst/[[$object getMTerm] getName]"
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/[[$object getMTerm] getName]"]
  }
  if {$pin eq ""} { cannot_run "no timing pin for the bus source $name" }
  return $pin
}

# Return the worst setup path through a bus's sources: slack, start and end
# The path is the one that the timing report gives; a pin's own slack
# property can differ from it by tens of picoseconds. The functional
# constraints also time the scan outputs, so paths that end on a scan hop
# are passed over, as the walk passes over them.
proc worst_stage {pins} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set end [get_full_name [get_property $path endpoint]]
    if {[string match scan_* $end] || [string match */SI $end] || [string match scan_lockup_* $end]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] $end]
    }
  }
  return $worst
}

# Measure every bus of 64 bits or more
# A bus crosses a third of the outline when half its bits span that far.
# Bits of one bus can share logic, so repeaters and nets count once a bus.
puts "bus_plan: measuring the buses of $table_bits bits or more ([clock format [clock seconds] -format %T])"
set measured {}
foreach key [lsort [array names bus_bits]] {
  set records $bus_bits($key)
  set bits [llength $records]
  if {$bits < $table_bits} continue
  set spans {}
  set froms {}
  set tos {}
  set nets {}
  set repeaters {}
  set cut 0
  set hops {}
  set pins {}
  lassign {1e30 -1e30 1e30 -1e30} x0 x1 y0 y1
  foreach record $records {
    lappend spans [dict get $record span]
    lappend froms [dict get $record from]
    lappend tos {*}[dict get $record to]
    foreach net [dict get $record nets] { dict set nets $net 1 }
    foreach inst [dict get $record repeaters] { dict set repeaters $inst 1 }
    incr cut [dict get $record cut]
    lappend hops {*}[dict get $record scan]
    lassign [dict get $record box] xmin xmax ymin ymax
    set x0 [expr {min($x0, $xmin)}]
    set x1 [expr {max($x1, $xmax)}]
    set y0 [expr {min($y0, $ymin)}]
    set y1 [expr {max($y1, $ymax)}]
    lappend pins [source_pin [dict get $record source]]
  }
  set spans [lsort -real $spans]
  set median [lindex $spans [expr {$bits / 2}]]
  set long [expr {$median >= $third}]
  set from [most_common $froms]
  set tos [lsearch -all -inline -not -exact [lsort -unique $tos] $from]
  if {![llength $tos]} { set tos [list $from] }
  set layers [layers_of $nets]
  lassign [worst_stage $pins] slack path_from path_to
  dict set measured $key [dict create bits $bits from $from to [join $tos " "] median $median max [lindex $spans end] \
    long $long box [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
    layers [expr {[llength $layers] ? [join $layers " "] : "unrouted"}] repeaters [dict size $repeaters] cut $cut slack $slack path_from $path_from path_to $path_to]
  puts [format "bus_plan: %-32s %4d bits, %-10s to %s, span %.1f um (max %.1f), slack %s ps%s" $key $bits $from [join $tos " "] \
    $median [lindex $spans end] [expr {$slack eq "" ? "none" : [format %+.1f $slack]}] [expr {$long ? ", a third or more" : ""}]]
  set hops [lsearch -all -inline -not -exact $hops $from]
  if {$long && [llength $hops]} { puts "bus_plan: $key skips [llength $hops] scan hops to [join [lsort -unique $hops] " "]" }
}

puts "bus_plan: measured [dict size $measured] buses ([clock format [clock seconds] -format %T])"

# Find a planned station's registers by name
proc station_place {name} {
  set xs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [$inst getMaster]] && [string match "${name}*" [string map {\\ ""} [$inst getName]]]} {
      lappend xs [lindex [centre [$inst getBBox]] 0]
    }
  }
  return $xs
}

# Compare the plan with the database
set faults 0
proc fault {text} {
  upvar #0 faults faults
  incr faults
  puts "FAIL bus_plan: $text"
}
set long_count 0
dict for {key bus} $measured {
  if {![dict get $bus long] || [dict get $bus bits] < $plan_bits} continue
  incr long_count
  if {![dict exists $plan $key]} {
    fault [format "%s (%d bits, %s to %s, span %.1f um) crosses a third of the outline (%.1f um) and is not in the plan" \
      $key [dict get $bus bits] [dict get $bus from] [dict get $bus to] [dict get $bus median] $third]
  }
}
set station_text {}
dict for {key row} $plan {
  lassign $row name plan_width plan_from plan_to stations
  if {![dict exists $measured $key] || [dict get $measured $key bits] < $plan_bits || ![dict get $measured $key long]} {
    fault "planned bus $key is not a bus over 64 bits crossing a third of the outline"
    continue
  }
  set bus [dict get $measured $key]
  if {[dict get $bus bits] != $plan_width} { fault "$key has [dict get $bus bits] bits, the plan $plan_width" }
  if {[dict get $bus from] ne $plan_from || [dict get $bus to] ne $plan_to} {
    fault "$key runs [dict get $bus from] to [dict get $bus to], the plan $plan_from to $plan_to"
  }
  if {[dict get $bus slack] eq ""} {
    fault "$key has no constrained stage"
  } elseif {[dict get $bus slack] < 0} {
    fault [format "%s misses its stage by %.1f ps with the plan's stations" $key [dict get $bus slack]]
  }
  set found {}
  foreach station [split $stations " "] {
    if {$station eq ""} continue
    set xs [station_place $station]
    if {![llength $xs]} {
      fault "$key: station $station has no registers"
      continue
    }
    lappend found [format "%s (%d at x %.1f um)" $station [llength $xs] [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]]
  }
  dict set station_text $key [join $found "; "]
}

# Write the table
set handle [open $out w]
puts $handle "bus,bits,from,to,span_um,max_span_um,third_um,held,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,worst_slack_ps,worst_path_from,worst_path_to"
dict for {key bus} $measured {
  set held [expr {[dict get $bus long] && [dict get $bus bits] >= $plan_bits ? "yes" : "no"}]
  set stations [expr {[dict exists $station_text $key] ? [dict get $station_text $key] : ""}]
  set slack [dict get $bus slack]
  puts $handle [format "%s,%d,%s,%s,%.1f,%.1f,%.1f,%s,%.1f,%.1f,%.1f,%.1f,%s,%s,%d,%d,%s,%s,%s" $key [dict get $bus bits] \
    [dict get $bus from] [dict get $bus to] [dict get $bus median] [dict get $bus max] $third $held {*}[dict get $bus box] \
    [dict get $bus layers] $stations [dict get $bus repeaters] [dict get $bus cut] [expr {$slack eq "" ? "" : [format %.1f $slack]}] \
    [dict get $bus path_from] [dict get $bus path_to]]
}
close $handle
set handle [open $report_path w]
puts $handle "def $def_path"
puts $handle "plan $plan_path"
puts $handle "parasitics $parasitics"
puts $handle [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $handle [format "third_of_outline_um %.1f" $third]
puts $handle "buses_listed [dict size $measured]"
puts $handle "long_buses $long_count"
puts $handle "faults $faults"
close $handle
puts "bus_plan: wrote $out"
puts "FIGURE bus_plan_long_buses $long_count"
if {$faults} {
  puts "FAIL bus_plan: $faults differences between the plan and the database"
  exit 1
}
puts "PASS bus_plan: $long_count long buses, each as planned"
