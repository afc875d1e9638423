# Scan chain stitching by location
# Sourced by place.tcl after global placement, with the design loaded.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDefUnits]
set chains 16

# Collect scan flops with their clock and placed centre
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [odb::dbStringProperty_find $inst scan_clock]
  set clock [expr {$clock eq "NULL" ? "" : [$clock getValue]}]
  set box [$inst getBBox]
  lappend flops [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} { error "scan_stitch: $total scan flops for $chains chains" }

# Cut the die into 16 columns of equal flop count
# Within a column the chain runs in bands 10 um high, turning at each band.
set flops [lsort -integer -index 2 $flops]
set band [expr {10 * $dbu}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst clock x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    set head [expr {$clock eq "hclk" ? 0 : 1}]
    lappend keyed [list $head $row $along $flop]
  }
  # Put hclk flops at the head of their chain
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  dict set order $chain [lmap item $keyed { lindex $item 3 }]
}

# Return the net on an output pin, making one if the pin is open
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in[i] to scan_out[i]
# SDFH has only QN, so every chain inverts at each flop. A DLLx1 latch, open
# while hclk is low, stands where a chain passes from hclk to clk flops.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $build/scan_chains_place.txt w]
set lengths {}
set latches 0
dict for {chain members} $order {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set from [$in_bterm getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $from
  }
  set previous_clock ""
  set previous_inst ""
  set index 0
  foreach flop $members {
    lassign $flop inst clock x y
    if {$previous_clock eq "hclk" && $clock ne "hclk"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      $latch setLocation [expr {$x - 500}] [expr {$y - 135}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $from
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set from [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $from
      puts $report "$chain $index [$latch getName] lockup"
      incr latches
    }
    [$inst findITerm SI] connect $from
    puts $report "$chain $index [$inst getName] $clock"
    set from [output_net [$inst findITerm QN] "scan_${chain}_$index"]
    set previous_clock $clock
    set previous_inst $inst
    incr index
  }
  lappend lengths $index

  # Hand the chain's end to scan_out, dropping the tie cell that held it
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $from
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
}
close $report

# Report chain lengths and their spread
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan_stitch: %d flops in %d chains, %d to %d long (%.2f%% apart), %d lockup latches" \
  $total $chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] $latches]
