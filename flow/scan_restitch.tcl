# Scan chains stitched again in the order of the clock tree's leaves
# Sourced by cts.tcl after the tree is built, before hold repair. Placement
# stitched each chain by location, before any leaf was known: in run 14, 68% of
# the links joined flops on two leaves and carried 8,644 of the 8,957 shift
# hold buffers (0.63 a link, against 0.06 within one leaf). Each chain keeps
# its flops, its hclk head and its lockup latch; only the order changes.
set block [ord::get_db_block]

# Read the chains that placement stitched (scan_chains_place.txt): chain
# index name clock. The new order goes to scan_chains.txt.
set handle [open $build/scan_chains_place.txt]
set members {}
while {[gets $handle line] >= 0} {
  lassign $line chain index name clock
  if {$clock eq "lockup"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan_restitch: no instance $name" }
  dict lappend members $chain [list $inst $clock $index]
}
close $handle

# Name the leaf that clocks a flop: the cell driving its CLK net
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

# Order one clock's flops leaf by leaf
# Leaves follow the mean place of their flops in the old order, so the chain
# still walks the die as placement laid it; flops within a leaf keep theirs.
proc by_leaf {flops} {
  set groups {}
  foreach flop $flops { dict lappend groups [leaf_of [lindex $flop 0]] $flop }
  set keyed {}
  dict for {leaf group} $groups {
    set sum 0
    foreach flop $group { incr sum [lindex $flop 2] }
    lappend keyed [list [expr {double($sum) / [llength $group]}] $group]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] { lappend order {*}[lindex $item 1] }
  return $order
}

# Release 1.4 (flow/cts_lowpower.tcl sets ::restitch_ends_near_mean): a
# chain's first and last clk flops sit on port paths (scan_in and scan_out are
# timed in functional mode), so sign-off holds their clock within 50 ps of the
# mean of every register of clk. By place alone, run 53's heads were the
# SRAM gates' ce_q flops and u_itx.transpose2[144], 54 to 66 ps late at SS.
# Of the first and of the last tenth of the chain's clk flops, the flop whose
# late arrival at SS lies nearest the mean moves to the chain's end; each
# move adds one link. A chain that starts with hclk flops keeps its head.
proc ends_near_mean {order} {
  set mean [mean_clock_arrival clk ss]
  set clk_at [lsearch -exact -index 1 $order clk]
  if {$clk_at < 0} { return $order }
  set count [expr {[llength $order] - $clk_at}]
  set span [expr {max(1, $count / 10)}]
  set nearest {}
  foreach {from to} [list $clk_at [expr {$clk_at + $span - 1}] [expr {[llength $order] - $span}] [expr {[llength $order] - 1}]] {
    set best $from
    set gap 1e9
    for {set i $from} {$i <= $to} {incr i} {
      set name [[lindex $order $i 0] getName]
      set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
      if {abs($arrival - $mean) < $gap} { set gap [expr {abs($arrival - $mean)}]; set best $i }
    }
    lappend nearest $best
  }
  lassign $nearest head tail
  set head_flop [lindex $order $head]
  set tail_flop [lindex $order $tail]
  set rest {}
  for {set i $clk_at} {$i < [llength $order]} {incr i} {
    if {$i != $head && $i != $tail} { lappend rest [lindex $order $i] }
  }
  set front [lrange $order 0 [expr {$clk_at - 1}]]
  if {$clk_at > 0} {
    # The head after the lockup latch is no port register: only the tail moves
    return [concat $front [list $head_flop] $rest [list $tail_flop]]
  }
  return [concat [list $head_flop] $rest [list $tail_flop]]
}

# Find the scan_out path's first sink: the port, or the input of its buffer
# The walk back passes a buffer or an inverter only while it feeds the path
# alone: one that also drives functional loads must stay on the old flop
# (run 16's first try moved two such buffers, and a shared inverter would
# have been left driving nothing).
proc tail_sink {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set sink $bterm
  while 1 {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$driver eq ""} { error "scan_restitch: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $loads > 1} { return $sink }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

# Note the loads of every chain member's QN net other than SI pins
# After the stitch they must be the same: only SI pins, the lockup latches'
# D pins and the scan_out path may change drivers. A lockup latch stands where
# its chain passes from hclk to clk flops, so a new order moves its D pin to
# another flop's QN net (a release 1.7 trial: scan_lockup_4/D).
proc functional_loads {members} {
  set loads {}
  dict for {chain flops} $members {
    foreach flop $flops {
      set net [[[lindex $flop 0] findITerm QN] getNet]
      if {$net eq "NULL"} continue
      set names {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match scan_lockup_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} continue
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict set loads [[lindex $flop 0] getName] [lsort $names]
    }
  }
  return $loads
}
set loads_before [functional_loads $members]

# Stitch each chain again
set tail_names {}
set links 0
set crossings 0
set report [open $build/scan_chains.txt w]
dict for {chain flops} $members {
  set old_first [lindex $flops 0 0]
  set head_net [[$old_first findITerm SI] getNet]
  set old_last [lindex $flops end 0]
  set tail [tail_sink $chain]
  if {[string match *dbITerm* $tail]} { lappend tail_names "[[$tail getInst] getName]/[[$tail getMTerm] getName]" }
  set hclk_flops [lsearch -all -inline -index 1 $flops hclk]
  set clk_flops  [lsearch -all -inline -index 1 $flops clk]
  if {[llength $hclk_flops] + [llength $clk_flops] != [llength $flops]} { error "scan_restitch: chain $chain has flops of another clock" }
  set order [concat [by_leaf $hclk_flops] [by_leaf $clk_flops]]
  if {[info exists ::restitch_ends_near_mean] && $::restitch_ends_near_mean} {
    set order [ends_near_mean $order]
  }

  # Free every SI pin of the chain and the scan_out sink
  foreach flop $order { [[lindex $flop 0] findITerm SI] disconnect }
  $tail disconnect
  set latch [$block findInst "scan_lockup_$chain"]

  # Connect in the new order, the lockup latch between the clocks
  set from $head_net
  set previous ""
  set index 0
  foreach flop $order {
    lassign $flop inst clock
    if {$previous ne "" && [lindex $previous 1] eq "hclk" && $clock eq "clk"} {
      if {$latch eq "NULL"} { error "scan_restitch: chain $chain passes from hclk to clk with no lockup latch" }
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $from
      set from [[$latch findITerm Q] getNet]
      puts $report "$chain $index [$latch getName] lockup"
    }
    [$inst findITerm SI] connect $from
    if {$previous ne ""} {
      incr links
      if {[leaf_of [lindex $previous 0]] ne [leaf_of $inst]} { incr crossings }
    }
    puts $report "$chain $index [$inst getName] $clock"
    set qn [$inst findITerm QN]
    set from [$qn getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_restitch_${chain}_$index"]
      $qn connect $from
    }
    set previous $flop
    incr index
  }
  $tail connect $from
}
close $report

# Stop if a moved scan_out path also drives functional loads
# From each moved sink to its scan_out port, every net must have one load.
proc output_of {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return "NULL"
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
  return $loads
}
foreach name $tail_names {
  set inst [$block findInst [lindex [split $name /] 0]]
  while {$inst ne "NULL"} {
    set net [output_of $inst]
    set loads [loads_of $net]
    if {[llength $loads] + [llength [$net getBTerms]] != 1} {
      error "scan_restitch: the scan_out path through [$inst getName] also drives functional loads"
    }
    set inst [expr {[llength $loads] ? [[lindex $loads 0] getInst] : "NULL"}]
  }
}

# Stop if any functional load changed its driver
# The scan_out path's own sinks may move to the new last flop.
set loads_after [functional_loads $members]
dict for {name names} $loads_before {
  set after [dict get $loads_after $name]
  foreach load $names {
    if {$load ni $after && $load ni $tail_names} {
      error "scan_restitch: $load left the QN net of $name"
    }
  }
}

# Remove buffers and inverters left driving nothing
# Placement's repair may have buffered a QN net for its SI load alone.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
puts [format "scan_restitch: %d links, %d (%.1f%%) between two leaves; %d idle buffers or inverters removed" \
  $links $crossings [expr {100.0 * $crossings / max(1, $links)}] $removed]
