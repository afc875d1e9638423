# Long buses bit by bit against the bus plan
source [file dirname [info script]]/load_design.tcl
source [file dirname [info script]]/constraints_guard.tcl
set def_path [setting CHECK_DEF build/recon_eco1/recon.def]
set spef [setting CHECK_SPEF ""]
set plan_path [setting CHECK_PLAN checks/bus_plan_margin.csv]
set out [setting CHECK_OUT build/checks/bus_plan_margin.csv]
set report_path [setting CHECK_REPORT build/checks/bus_plan_margin.txt]
set table_bits 64
set plan_header "bus,bits,from,to,route,layers,repeaters,stations,budget_ps"

# Bound each bit's walk through logic
# A walk that reaches neither limit ends at registers, macros and ports. The
# limits only stop the walks into wide arithmetic and control cones, and the
# table counts the bits they stopped.
set depth_limit 24
set gate_limit 1000

# Take parasitics only from the layout's own build
# A SPEF from any other folder, such as a sign-off run's, or one older than
# the DEF would give another table for the same layout.
if {$spef ne ""} {
  set build_dir [file normalize [file dirname $def_path]]
  if {[string first "$build_dir/" [file normalize $spef]] != 0} {
    cannot_run "SPEF $spef is not in the layout's build folder $build_dir"
  }
  if {[file exists $spef] && [file exists $def_path] && [file mtime $spef] < [file mtime $def_path]} {
    cannot_run "SPEF $spef is older than the DEF $def_path, so it was extracted from another layout"
  }
}

# Split one line of the plan, where a quoted field may hold commas
proc plan_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields [string trim $field]
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields [string trim $field]
  return $fields
}

# Expand a plan's layers: names and ranges such as M2-M7
proc plan_layers {text} {
  set layers {}
  foreach item [split [string map {, " "} $text] " "] {
    if {$item eq ""} continue
    if {[regexp {^M(\d+)-M(\d+)$} $item -> low high]} {
      for {set index $low} {$index <= $high} {incr index} { lappend layers M$index }
    } elseif {[regexp {^M\d+$} $item]} {
      lappend layers $item
    } else {
      return ""
    }
  }
  return [lsort -unique $layers]
}

# Read the plan
if {![file readable $plan_path]} { cannot_run "no plan $plan_path" }
set handle [open $plan_path]
gets $handle header
if {[string trim $header] ne $plan_header} { cannot_run "plan header is not $plan_header" }
set plan {}
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [plan_fields $line]
  lassign $fields name bits from to route layers repeaters stations budget
  if {[llength $fields] != 9 || ![string is integer -strict $bits] || ![string is integer -strict $repeaters]
      || ![string is double -strict $budget] || [plan_layers $layers] eq ""} {
    cannot_run "unparsed plan line: $line"
  }
  if {[dict exists $plan $name]} { cannot_run "plan names $name twice" }
  dict set plan $name [dict create bits $bits from $from to $to route $route layers [plan_layers $layers] \
    repeaters $repeaters stations $stations budget $budget]
}
close $handle
puts "bus_plan: [dict size $plan] buses in $plan_path"

# Read the design at SS with the functional constraints
load_liberty SS
load_def $def_path
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Require the views' SPEF of a routed DEF
# The check's own extraction reads up to 263 ps more stage slack than the
# views' SPEF on run 19, and sign-off agrees with the views.
if {$spef eq "" && [is_routed]} { cannot_run "the DEF is routed and no SPEF is given" }
load_constraints
# The constraints read must be the release's (Known weaknesses item 53)
constraints_guard bus_plan
set parasitics [load_parasitics $spef]
puts "bus_plan: parasitics $parasitics"
set die [$block getDieArea]
set third [expr {[$die dx] / 3.0 / $dbu}]
puts [format "bus_plan: die %.3f x %.3f um, a third of its width %.1f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $third]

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

# Return a bit's source: bus name, unit, terminal and place, or nothing
# A source is an input port, a macro output pin or a register bank NAME[i].
proc bit_source {net} {
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bit [bus_bit [$bterm getName]]
    if {$bit ne ""} { set found [list [lindex $bit 0] port [list bterm $bterm] [centre [$bterm getBBox]]] }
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
    if {$bit ne ""} { set found [list [lindex $bit 0] [unit_of [$inst getName]] [list iterm $iterm] [centre [$iterm getBBox]]] }
  }
  return $found
}

# Walk one net to the ends of its stage
# Scan hops are skipped: placement stitches a bus register's QN to the SI pin
# of whichever flop lies next on its chain, often in another unit, and the
# lockup latches and the scan_out ports sit on the same chains. None of them
# carries the bus. An end is its unit, place, kind and terminal; a cut end is
# where a walk limit stopped. Returns 1 when the net reaches an end.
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
      dict lappend stage ends [list [unit_of [$inst getName]] [centre [$iterm getBBox]] end [list iterm $iterm]]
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
      dict lappend stage ends [list "" [centre [$iterm getBBox]] cut [list iterm $iterm]]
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
    dict lappend stage ends [list port [centre [$bterm getBBox]] end [list bterm $bterm]]
    set reached 1
  }
  if {$reached} { dict set stage nets $net 1 }
  return $reached
}

# Count the bits of every bus, so that only buses of 64 bits or more are walked
set sources {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set source [bit_source $net]
  if {$source eq ""} continue
  dict lappend sources [lindex $source 0] [list $net {*}[lrange $source 1 end]]
}
puts "bus_plan: [dict size $sources] buses"

# Return the routing layers of one net, once a net
set decoder [odb::dbWireDecoder]
proc net_layers {net} {
  global decoder net_layer_cache
  if {[info exists net_layer_cache($net)]} { return $net_layer_cache($net) }
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] 1 }
    }
  }
  set net_layer_cache($net) [dict keys $layers]
  return $net_layer_cache($net)
}

# Walk every bit of the wide buses
# A bit's span is the Manhattan distance from its source to its farthest end.
puts "bus_plan: walking the bits of the buses of $table_bits bits or more ([clock format [clock seconds] -format %T])"
set walked 0
dict for {key bits} $sources {
  if {[llength $bits] < $table_bits} continue
  foreach bit $bits {
    lassign $bit net from source place
    set stage [dict create seen {} gates 0 ends {} nets {} repeaters {} cut 0 scan {}]
    walk $net 0
    lassign $place x0 y0
    set span -1
    set far ""
    set xs [list $x0]
    set ys [list $y0]
    set units {}
    foreach end [dict get $stage ends] {
      lassign $end unit point kind terminal
      lassign $point x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $span} {
        set span $distance
        set far [list $kind $terminal]
      }
      lappend xs $x
      lappend ys $y
      if {$unit ne ""} { lappend units $unit }
    }
    set layers {}
    foreach stage_net [dict keys [dict get $stage nets]] {
      foreach layer [net_layers $stage_net] { dict set layers $layer 1 }
    }
    set station_ends {}
    foreach end [dict get $stage ends] {
      lassign $end unit point kind terminal
      if {[lindex $terminal 0] eq "iterm"} { lappend station_ends [string map {\\ ""} [[[lindex $terminal 1] getInst] getName]] }
    }
    lappend bus_bits($key) [dict create from $from to [lsort -unique $units] source $source far $far \
      span [expr {max($span, 0) / double($dbu)}] box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] layers [dict keys $layers] \
      repeaters [dict size [dict get $stage repeaters]] cut [dict get $stage cut] scan [dict get $stage scan] end_names $station_ends]
    incr walked
  }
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

# Return the timing pin of a source or an end
# A register's name holds brackets that must match as written, while a port's
# or a macro pin's index names a bit of its bus.
proc timing_pin {terminal} {
  lassign $terminal kind object
  if {$kind eq "bterm"} {
    set name [$object getName]
    set pin [get_ports -quiet $name]
  } else {
    set inst [string map {\\ ""} [[$object getInst] getName]]
    set name "$inst/[[$object getMTerm] getName]"
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/[[$object getMTerm] getName]"]
  }
  if {$pin eq ""} { cannot_run "no timing pin for $name" }
  return $pin
}

# Return a bit's wire delay in ps, or nothing when no path reaches its farthest end
# The path is the worst setup path from the bit's source to its farthest end.
# Its wire delay sums the net arcs and the repeater arcs after the source
# pin, so the launch and the logic gates on the way are left out.
proc wire_delay {record} {
  set source [timing_pin [dict get $record source]]
  lassign [dict get $record far] kind terminal
  if {$kind eq ""} { return "" }
  set end [timing_pin $terminal]
  set to [expr {$kind eq "cut" ? "-through" : "-to"}]
  set path [lindex [find_timing_paths -through $source $to $end -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return "" }
  set delay 0.0
  set after 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$after} {
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        set delay [expr {$delay + $arrival - $previous}]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[[$pin instance] cell] name]]} {
        set delay [expr {$delay + $arrival - $previous}]
      }
    } elseif {[get_full_name $pin] eq [get_full_name $source]} {
      set after 1
    }
    set previous $arrival
  }
  if {!$after} { return "" }
  return $delay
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

# Return the name of a bit's source
proc source_name {record} {
  lassign [dict get $record source] kind object
  if {$kind eq "bterm"} { return [$object getName] }
  return "[string map {\\ ""} [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# Return the name of a bit's farthest end
proc far_name {record} {
  lassign [dict get $record far] kind terminal
  if {$kind eq ""} { return none }
  return [get_full_name [timing_pin $terminal]]
}

# Measure every bus of 64 bits or more
# A bus is held when its longest bit spans a third of the die's width or
# more. Wire delays are measured on the held and the planned buses.
puts "bus_plan: measuring the buses ([clock format [clock seconds] -format %T])"
set measured {}
foreach key [lsort [array names bus_bits]] {
  set records $bus_bits($key)
  set bits [llength $records]
  set spans {}
  set froms {}
  set tos {}
  set layers {}
  set cut 0
  set hops {}
  set pins {}
  set repeaters 0
  set repeater_bit ""
  set longest -1.0
  set longest_bit ""
  lassign {1e30 -1e30 1e30 -1e30} x0 x1 y0 y1
  foreach record $records {
    set span [dict get $record span]
    lappend spans $span
    if {$span > $longest} {
      set longest $span
      set longest_bit [source_name $record]
    }
    lappend froms [dict get $record from]
    lappend tos {*}[dict get $record to]
    foreach layer [dict get $record layers] { dict set layers $layer 1 }
    if {[dict get $record repeaters] > $repeaters || $repeater_bit eq ""} {
      set repeaters [dict get $record repeaters]
      set repeater_bit [source_name $record]
    }
    incr cut [dict get $record cut]
    lappend hops {*}[dict get $record scan]
    lassign [dict get $record box] xmin xmax ymin ymax
    set x0 [expr {min($x0, $xmin)}]
    set x1 [expr {max($x1, $xmax)}]
    set y0 [expr {min($y0, $ymin)}]
    set y1 [expr {max($y1, $ymax)}]
    lappend pins [timing_pin [dict get $record source]]
  }
  set median [lindex [lsort -real $spans] [expr {$bits / 2}]]
  set held [expr {$longest >= $third}]
  set from [most_common $froms]
  set tos [lsearch -all -inline -not -exact [lsort -unique $tos] $from]
  if {![llength $tos]} { set tos [list $from] }
  lassign [worst_stage $pins] slack path_from path_to

  # Time the wire of every bit of a held or planned bus
  set wire ""
  set wire_bit ""
  set untimed 0
  set unloaded 0
  if {$held || [dict exists $plan $key]} {
    foreach record $records {
      if {[dict get $record far] eq ""} {
        incr unloaded
        continue
      }
      set timed [wire_delay $record]
      if {$timed eq ""} {
        if {!$untimed} { puts "bus_plan: $key bit [source_name $record] has no timed path to its farthest end [far_name $record]" }
        incr untimed
        continue
      }
      if {$wire eq "" || $timed > $wire} {
        set wire $timed
        set wire_bit [source_name $record]
      }
    }
  }
  dict set measured $key [dict create bits $bits from $from to [join $tos " "] median $median max $longest longest_bit $longest_bit \
    held $held box [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
    layers [lsort -dictionary [dict keys $layers]] repeaters $repeaters repeater_bit $repeater_bit cut $cut \
    wire $wire wire_bit $wire_bit untimed $untimed unloaded $unloaded slack $slack path_from $path_from path_to $path_to records $records]
  puts [format "bus_plan: %-32s %4d bits, %-10s to %s, longest bit %.1f um%s%s, slack %s ps%s" $key $bits $from [join $tos " "] \
    $longest [expr {$wire eq "" ? "" : [format ", wire %.1f ps" $wire]}] [expr {$untimed ? ", $untimed bits untimed" : ""}][expr {$unloaded ? ", $unloaded bits unloaded" : ""}] \
    [expr {$slack eq "" ? "none" : [format %+.1f $slack]}] [expr {$held ? ", held" : ""}]]
  set hops [lsearch -all -inline -not -exact $hops $from]
  if {$held && [llength $hops]} { puts "bus_plan: $key skips [llength $hops] scan hops to [join [lsort -unique $hops] " "]" }
}
puts "bus_plan: measured [dict size $measured] buses ([clock format [clock seconds] -format %T])"

# Compare the plan with the database
set faults 0
proc fault {text} {
  upvar #0 faults faults
  incr faults
  puts "FAIL bus_plan: $text"
}
set held_count 0
dict for {key bus} $measured {
  if {![dict get $bus held]} continue
  incr held_count
  if {![dict exists $plan $key]} {
    fault [format "%s (%d bits, %s to %s, longest bit %.1f um) crosses a third of the die (%.1f um) and is not in the plan" \
      $key [dict get $bus bits] [dict get $bus from] [dict get $bus to] [dict get $bus max] $third]
  }
}
set station_text {}
dict for {key row} $plan {
  if {![dict exists $measured $key]} {
    fault "planned bus $key is not a bus of $table_bits bits or more in the layout"
    continue
  }
  set bus [dict get $measured $key]
  if {![dict get $bus held]} {
    puts [format "NOTE bus_plan: planned bus %s does not cross a third of the die (longest bit %.1f um); its row is still checked" \
      $key [dict get $bus max]]
  }
  if {[dict get $bus bits] != [dict get $row bits]} { fault "$key has [dict get $bus bits] bits, the plan [dict get $row bits]" }
  if {[dict get $bus from] ne [dict get $row from] || [dict get $bus to] ne [dict get $row to]} {
    fault "$key runs [dict get $bus from] to [dict get $bus to], the plan [dict get $row from] to [dict get $row to]"
  }

  # Route: the bus's pins lie within the plan's x and y ranges
  lassign [dict get $bus box] bx0 bx1 by0 by1
  foreach {axis low high} [list x $bx0 $bx1 y $by0 $by1] {
    if {[regexp "(?:^|\[^a-z\])$axis (\[0-9.\]+) to (\[0-9.\]+) um" [dict get $row route] -> from_um to_um]
        && ($low < $from_um - 0.05 || $high > $to_um + 0.05)} {
      fault [format "%s reaches %s %.1f to %.1f um, the plan's route %s %s to %s um" $key $axis $low $high $axis $from_um $to_um]
    }
  }

  # Layers, repeaters and budget, bit by bit
  foreach record [dict get $bus records] {
    set extra [lsearch -all -inline -not -regexp [dict get $record layers] "^([join [dict get $row layers] |])$"]
    if {[llength $extra]} {
      fault "$key: bit [source_name $record] routes on [join [lsort -dictionary $extra] " "], which the plan does not give ([join [dict get $row layers] " "])"
      break
    }
  }
  if {[dict get $bus repeaters] > [dict get $row repeaters]} {
    fault "$key: bit [dict get $bus repeater_bit] holds [dict get $bus repeaters] repeaters, the plan [dict get $row repeaters]"
  }
  if {[dict get $bus wire] eq "" || [dict get $bus untimed]} {
    fault "$key: [dict get $bus untimed] bits have no timed path from source to farthest end"
  } elseif {[dict get $bus wire] > [dict get $row budget]} {
    fault [format "%s: bit %s takes %.1f ps in wire and repeaters, over its budget of %s ps" $key [dict get $bus wire_bit] \
      [dict get $bus wire] [dict get $row budget]]
  }
  if {[dict get $bus slack] eq ""} {
    fault "$key has no constrained stage"
  } elseif {[dict get $bus slack] < 0} {
    fault [format "%s misses its stage by %.1f ps (%s to %s)" $key [dict get $bus slack] [dict get $bus path_from] [dict get $bus path_to]]
  }

  # Stations: registers of the given name that the bus's bits end on
  set found {}
  foreach station [split [dict get $row stations] " "] {
    if {$station eq ""} continue
    set reached 0
    foreach record [dict get $bus records] {
      foreach name [dict get $record end_names] {
        if {[string match "${station}*" $name]} {
          incr reached
          break
        }
      }
    }
    if {!$reached} {
      fault "$key: station $station has no registers at the end of the bus"
      continue
    }
    lappend found "$station ($reached bits)"
  }
  dict set station_text $key [join $found " "]
}

# Write the table
set handle [open $out w]
puts $handle "bus,bits,from,to,span_um,max_span_um,longest_bit,third_um,held,planned,x_from_um,x_to_um,y_from_um,y_to_um,layers,stations,repeaters,cut_bits,unloaded_bits,untimed_bits,wire_ps,wire_bit,worst_slack_ps,worst_path_from,worst_path_to"
dict for {key bus} $measured {
  set stations [expr {[dict exists $station_text $key] ? [dict get $station_text $key] : ""}]
  set slack [dict get $bus slack]
  set wire [dict get $bus wire]
  puts $handle [format "%s,%d,%s,%s,%.1f,%.1f,%s,%.1f,%s,%s,%.1f,%.1f,%.1f,%.1f,%s,%s,%d,%d,%d,%d,%s,%s,%s,%s,%s" $key [dict get $bus bits] \
    [dict get $bus from] [dict get $bus to] [dict get $bus median] [dict get $bus max] [dict get $bus longest_bit] $third \
    [expr {[dict get $bus held] ? "yes" : "no"}] [expr {[dict exists $plan $key] ? "yes" : "no"}] {*}[dict get $bus box] \
    [join [dict get $bus layers] " "] $stations [dict get $bus repeaters] [dict get $bus cut] [dict get $bus unloaded] [dict get $bus untimed] \
    [expr {$wire eq "" ? "" : [format %.1f $wire]}] [dict get $bus wire_bit] \
    [expr {$slack eq "" ? "" : [format %.1f $slack]}] [dict get $bus path_from] [dict get $bus path_to]]
}
close $handle
set handle [open $report_path w]
puts $handle "def $def_path"
puts $handle "plan $plan_path"
puts $handle "parasitics $parasitics"
puts $handle [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $handle [format "third_of_die_um %.1f" $third]
puts $handle "buses_listed [dict size $measured]"
puts $handle "held_buses $held_count"
puts $handle "faults $faults"
close $handle
puts "bus_plan: wrote $out"
puts "FIGURE bus_plan_held_buses $held_count"
if {$faults} {
  puts "FAIL bus_plan: $faults differences between the plan and the database"
  exit 1
}
puts "PASS bus_plan: $held_count held buses, each as planned"
