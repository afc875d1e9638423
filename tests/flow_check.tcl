# Floorplan and scan targets on the placed design
# Reads FLOW_CHECK_DB (default build/recon/4_place.odb) and exits 1 on any miss.
set db_file [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "build/recon/4_place.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set faults 0
proc fail {text} { upvar #0 faults faults; incr faults; puts "flow_check: FAIL $text" }
proc pass {text} { puts "flow_check: pass $text" }
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# Release 1.6 (make compact-flow-check) sets its own targets: 65% +- 2, a
# die of at most 64,000 um2 and 179.28 um high
proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }
set util_target [env_or FLOW_CHECK_UTIL 52.0]
set die_max [env_or FLOW_CHECK_DIE_MAX 80800.0]
set die_height [env_or FLOW_CHECK_DIE_HEIGHT ""]

# Check utilisation: cells and taps plus macros over the core, 52% +- 2
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {abs($utilisation - $util_target) > 2.0} {
  fail [format "utilisation %.2f%%, target %.0f%% +- 2" $utilisation $util_target]
} else {
  pass [format "utilisation %.2f%%" $utilisation]
}

# Check the outline: the die at most 80,800 um2, 2.475 to 2.525 : 1
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set aspect [expr {[$die dx] / double([$die dy])}]
if {$die_area > $die_max} { fail [format "die area %.0f um2, limit %.0f" $die_area $die_max] } else { pass [format "die area %.0f um2" $die_area] }
if {$die_height ne ""} {
  # Release 1.6: the row's height, not an aspect
  if {abs([um [$die dy]] - $die_height) > 0.01} { fail [format "die height %.3f um, not %.2f" [um [$die dy]] $die_height] } else { pass [format "die height %.3f um" [um [$die dy]]] }
} elseif {$aspect < 2.475 || $aspect > 2.525} { fail [format "die aspect %.4f, limit 2.475 to 2.525" $aspect] } else { pass [format "die aspect %.4f" $aspect] }

# Check macros: 18, inside the core, apart, pin edges vertical
# Pins lie on the west edge in R0 and MX, on the east edge in MY and R180. A
# macro with pins east needs a partner with pins west facing it across a
# channel to its east, and the reverse.
if {[llength $macros] != 18} { fail "[llength $macros] macros, expected 18" }
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {$orient ni {R0 MX MY R180}} { fail "macro $name has orientation $orient; pin edges must stay vertical" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  set facing 0
  foreach other $macros {
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} continue
    if {$orient in {MY R180} && [$other getOrient] in {R0 MX} && [$obox xMin] > [$box xMax] && [$obox xMin] - [$box xMax] <= 30 * $dbu} { set facing 1 }
    if {$orient in {R0 MX} && [$other getOrient] in {MY R180} && [$box xMin] > [$obox xMax] && [$box xMin] - [$obox xMax] <= 30 * $dbu} { set facing 1 }
  }
  if {!$facing && ![string match *mbb* $name]} { fail "macro $name has no facing partner across a channel" }
}
pass "macros checked: [llength $macros]"

# Check keep-outs: no standard cell within 2 um of a macro, none in a pin channel
set halo [expr {2 * $dbu - 1}]
set blocked {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
  if {[$inst getOrient] ni {MY R180}} continue
  foreach other $macros {
    set obox [$other getBBox]
    if {[$other getOrient] in {R0 MX} && [$obox yMin] == [$box yMin] && [$obox xMin] > [$box xMax] && [$obox xMin] - [$box xMax] <= 30 * $dbu} {
      lappend blocked [list [$box xMax] [$box yMin] [$obox xMin] [expr {min([$box yMax], [$obox yMax])}] "channel east of [$inst getName]"]
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1 what
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} { fail "cell [$inst getName] lies in the $what" }
      incr intruders
      break
    }
  }
}
if {$intruders} { fail "$intruders cells in keep-outs" } else { pass "keep-outs clear" }

# Check pin edges and layers
set edge_of {ent_ west axi_ west pix_ east ahb_ north scan_ north clk north rst_n north hclk north hresetn north}
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set want ""
  dict for {prefix edge} $edge_of {
    if {$name eq $prefix || [string match ${prefix}* $name] && [string index $prefix end] eq "_"} { set want $edge }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M4 M5 M6 M7}} { incr misplaced; fail "pin $name on $layer" }
      set at [expr {[$shape xMin] <= [$die xMin] ? "west" : [$shape xMax] >= [$die xMax] ? "east" : [$shape yMax] >= [$die yMax] ? "north" : [$shape yMin] <= [$die yMin] ? "south" : "inside"}]
      if {$at ne $want} { incr misplaced; if {$misplaced < 5} { fail "pin $name on the $at edge, expected $want" } }
    }
  }
}
if {$misplaced} { fail "$misplaced pins off their edge or layer" } else { pass "pin edges and layers" }

# Check supplies: every cell's supply pins on VDD or VSS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$open < 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] not on $want" }
      incr open
    }
  }
}
if {$open} { fail "$open supply pins open" } else { pass "supplies connected" }

# Check routing layers: no signal wire above M7
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] ne "END_DECODE"} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr high; break }
  }
}
if {$high} { fail "$high signal nets route above M7" } else { pass "signal wires on M1 to M7" }

# Trace the scan chains from scan_in to scan_out
# Follow a net through buffers and inverters to the scan or port loads
# The repair may take a clock inverter (CKINVDC) as a data buffer: release
# 1.7's placement put CKINVDCx20 on the path from a chain's last flop to its
# scan_out port.
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_of $out] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}
set lengths {}
set seen 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getIoType] eq "OUTPUT" && [string match scan_out* [$load getName]]} { set ended [$load getName] }
        continue
      }
      set pin [[$load getMTerm] getName]
      set master [[$load getInst] getMaster]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])} { set next $load }
    }
    if {$next eq ""} break
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {[lindex $clocks end] ne "hclk"} { fail "chain $index has a lockup latch not after an hclk flop" }
      lappend clocks latch
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set property [odb::dbStringProperty_find $inst scan_clock]
    set clock [expr {$property eq "NULL" ? "?" : [$property getValue]}]
    if {$clock eq "clk" && [lindex $clocks end] eq "hclk"} { fail "chain $index passes from hclk to clk without a lockup latch" }
    if {$clock eq "hclk" && "clk" in $clocks} { fail "chain $index has an hclk flop after clk flops" }
    lappend clocks $clock
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$index\]"} { fail "chain $index ends at '$ended', not scan_out\[$index\]" }
  if {$last ne "" && ![string match SDFH* [[$last getMaster] getName]]} { fail "chain $index ends on [$last getName]" }
  lappend lengths $length
  incr seen $length
}
set scan_flops 0
# Spare flops (release 1.2) stay off the chains
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops } }
if {$chains != 16} { fail "$chains chains, expected 16" }
if {$seen != $scan_flops} { fail "chains hold $seen flops of $scan_flops scan flops" }
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  if {$spread > 5.0} { fail [format "chain lengths %d to %d, %.2f%% apart" $shortest $longest $spread] } else {
    pass [format "16 chains, %d to %d flops (%.2f%% apart), %d scan flops" $shortest $longest $spread $scan_flops]
  }
}

# Check that no plain flop is left but synchroniser first stages
# Flops with asynchronous set and reset have no scan twin and stay plain.
set plain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match *stage1_q* $name]} {
    if {$plain < 5} { fail "plain flop $name outside the chains" }
    incr plain
  }
}
if {!$plain} { pass "every other flop is a scan flop" }

# Report
if {$faults} {
  puts "flow_check: FAILED, $faults faults in $db_file"
  exit 1
}
puts "flow_check: PASSED $db_file"
