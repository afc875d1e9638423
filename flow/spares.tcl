# Spare cells for metal-only ECOs
# Sourced by place.tcl after global placement, remove_buffers and the scan
# stitch, which would take the spare buffer and flop. Only a build with SPARES
# set (release 1.2) gets them, so releases 1.0 and 1.1 rebuild unchanged.
if {![info exists ::env(SPARES)] || $::env(SPARES) eq ""} {
  puts "spares: none, SPARES is not set"
  return
}
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Mix of one cluster, all RVT
# ASAP7 has no mux: AOI22 with the INV makes one. The flop is the design's own
# scan flop, so an ECO can put it on a chain through SI and SE in metal. The
# xp and x1p sizes are barred in setup.tcl and stay out.
set mix {
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 inv INVx1
  buf BUFx2 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 flop SDFHx1
}
set clusters 100

# Cut the core into bins of 18.5 x 17.5 um
# Of 24 x 10 bins, 130 pass the rules below after global placement of release
# 1.0's netlist; the 100 densest take a cluster, so clusters stand 18 to 19 um
# apart where the logic is packed.
set columns 24
set rows 10
set bin_width  [expr {[$core dx] / $columns}]
set bin_height [expr {[$core dy] / $rows}]

# Find the macros and the channels between facing pairs
# A channel is the gap of at most 30 um between two macros side by side; its
# pins and hold buffers need the room.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_out {}
foreach west $macros {
  lappend keep_out [list {*}$west [expr {3 * $dbu}]]
  lassign $west x0 y0 x1 y1
  foreach east $macros {
    lassign $east u0 v0 u1 v1
    if {$u0 >= $x1 && $u0 - $x1 <= 30 * $dbu && $v0 < $y1 && $y0 < $v1} {
      lappend keep_out [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}] [expr {3 * $dbu}]]
    }
  }
}

# Keep out of the clock-gate fence and the egress region
# Release 1.2's unit regions hold datapath: a cluster that falls in one joins
# its group, since the legalizer keeps other cells out of a region.
set unit_regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$region getName] in {icg_cluster egress}} {
      lappend keep_out [list {*}$corners [expr {2 * $dbu}]]
    } else {
      lappend unit_regions [list [$region getName] {*}$corners]
    }
  }
}

# Sum each bin's standard cells and note its flops by unit
# Gates carry synthesis names; flops keep their unit's. A bin whose flops are
# mostly the bus interface, sequencer or clock and reset logic is control.
set bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $bin_width))}]
  set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $bin_height))}]
  set key [expr {$row * $columns + $column}]
  if {![dict exists $bins $key]} { dict set bins $key {0 0 0 0 0} }
  lassign [dict get $bins $key] cells sum_x sum_y datapath control
  incr cells
  incr sum_x $x
  incr sum_y $y
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    if {[regexp {^u_(ahb|seq|clkrst|egress)\.} [$inst getName]]} { incr control } else { incr datapath }
  }
  dict set bins $key [list $cells $sum_x $sum_y $datapath $control]
}

# Rank the bins that qualify by their cell count
# A cluster stands at the centre of its bin's cells, at least 3 um from a
# macro or channel and 2 um from a region; bins of under 100 cells are left.
set ranked {}
dict for {key figures} $bins {
  lassign $figures cells sum_x sum_y datapath control
  if {$cells < 100 || $datapath <= $control} continue
  set x [expr {$sum_x / $cells}]
  set y [expr {$sum_y / $cells}]
  set clear 1
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1 margin
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} { set clear 0 }
  }
  if {$clear} { lappend ranked [list $key $cells $x $y] }
}
set ranked [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $ranked]]
if {[llength $ranked] < $clusters} { error "spares: [llength $ranked] bins qualify for $clusters clusters" }
set chosen [lsort -integer -index 0 [lrange $ranked 0 [expr {$clusters - 1}]]]
puts "spares: [llength $ranked] bins qualify, the $clusters densest get a cluster"

# Place each cluster in one row from its centre, tie cell first
# Detailed placement legalizes them with the rest. Every input goes to the
# cluster's TIELO and every output stays open. The flop's clock is tied too:
# on the tree it would load a leaf and toggle for nothing, and an ECO that
# uses it connects it to the nearest leaf. dont_touch keeps the resizer from
# sizing, buffering or removing the gates and the tie net; the flop stays
# free, since a dont_touch flop stops the tree builder (ODB-0370).
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set orients {}
foreach row_object [$block getRows] {
  dict set orients [lindex [$row_object getOrigin] 1] [$row_object getOrient]
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set spares 0
set area 0.0
set index 0
set grouped 0
foreach bin $chosen {
  lassign $bin key count x y
  set row [expr {int(($y - [$core yMin]) / $pitch)}]
  set y [expr {[$core yMin] + $row * $pitch}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set orient [dict get $orients $y]
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set net [odb::dbNet_create $block spare_${index}_tie_lo]
  [$tie findITerm L] connect $net
  $tie setDoNotTouch 1
  set members [list $tie]
  foreach {kind cell} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_R" }
    set inst [odb::dbInst_create $block $master spare_${index}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    lappend members $inst
    incr spares
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  set group ""
  foreach box $unit_regions {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set group [$block findGroup $name] }
  }
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "" && $group ne "NULL"} { $group addInst $inst }
    incr x [[$inst getMaster] getWidth]
  }
  if {$group ne "" && $group ne "NULL"} { incr grouped }
  $net setDoNotTouch 1
  incr index
}
puts [format "spares: %d cells in %d clusters of %d, %.1f um2, and %d TIELO cells; %d clusters in unit regions" \
  $spares $index [expr {[llength $mix] / 2}] $area $index $grouped]

# Measure the reach from the datapath's flops to the nearest cluster
set reach {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[regexp {^(u_(ahb|seq|clkrst|egress)\.|spare_)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e30
  foreach bin $chosen {
    set nearest [expr {min($nearest, hypot($x - [lindex $bin 2], $y - [lindex $bin 3]))}]
  }
  lappend reach [expr {$nearest / $dbu}]
}
set reach [lsort -real $reach]
set count [llength $reach]
puts [format "spares: %d datapath flops lie within %.1f um (half), %.1f um (99%%) and %.1f um (all) of a cluster" \
  $count [lindex $reach [expr {$count / 2}]] [lindex $reach [expr {$count * 99 / 100}]] [lindex $reach end]]
