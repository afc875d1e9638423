# Queries and edits for a metal-only change on spare cells (release 1.3)
# Sourced by flow/eco2.tcl. Cells and nets are found by query from the
# registers and pins that the RTL names; a spare is taken from the committed
# spare list (views/margin/recon_spares.csv), nearest first. No procedure here
# creates, removes, moves or resizes a cell: they rename spares and move pins
# from one net to another.

# The flop of register NAME: synthesis appends $_DFF_P_, $_DFFE_PP_ and so on
proc eco2_flop {name} {
  set found {}
  set prefix "${name}\$_"
  foreach inst [$::block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco2: register $name matches [llength $found] flops" }
  return [lindex $found 0]
}

proc eco2_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: [$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

# The one inverter whose input is NET, and its output net
proc eco2_inverted {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco2: [$net getName] drives [llength $found] inverters" }
  return [eco2_pin_net [lindex $found 0] Y]
}

# The cell that drives NET
proc eco2_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco2: [$net getName] has no driver"
}

proc eco2_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the committed spare list: name, master, cluster, kind, place
set eco2_spares {}
set handle [open views/margin/recon_spares.csv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name master cluster kind
  if {$kind eq "tie"} continue
  dict set eco2_spares $name [list $master $cluster [regsub {_[01]$} $kind {}]]
}
close $handle
set eco2_used {}

# Take the free spare of KIND nearest to X Y (database units) and rename it
# A spare is free while its name is unchanged and every input is on its
# cluster's tie net.
proc eco2_take {kind x y new_name} {
  set best {}
  dict for {name facts} $::eco2_spares {
    lassign $facts master cluster spare_kind
    if {$spare_kind ne $kind || [dict exists $::eco2_used $name]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2: spare $name is not in the database" }
    if {[[$inst getMaster] getName] ne $master} { error "eco2: spare $name is not a $master" }
    lassign [eco2_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name $inst $cluster] }
  }
  if {$best eq ""} { error "eco2: no free spare of kind $kind" }
  lassign $best distance name inst cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo")} {
      error "eco2: spare $name input [[$iterm getMTerm] getName] is not tied"
    }
  }
  dict set ::eco2_used $name [list $new_name $kind $cluster $distance]
  lappend ::eco2_touched "spare_${cluster}_tie_lo"
  # Spares are dont_touch, so that no repair takes them: the edit lifts it,
  # and flow/eco2.tcl sets it again once the pins are connected
  $inst setDoNotTouch 0
  $inst rename $new_name
  puts [format "eco2: %-44s on %-18s cluster %3d, %5.1f um from its target" $new_name $name $cluster [expr {$distance / 1000.0}]]
  return $inst
}

# Move PIN of INST from its net to NET
proc eco2_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco2_touched [$old getName]
    # The tie nets are dont_touch too; they keep it for their other pins
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  lappend ::eco2_touched [$net getName]
}

proc eco2_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco2: net $name exists" }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# A gate: take a spare of KIND near the target, rename it NAME, connect its
# inputs, and give its output the new net OUTPUT (a Verilog netlist can not
# give a cell and a net one name)
proc eco2_gate {name output kind target inputs} {
  lassign $target x y
  set inst [eco2_take $kind $x $y $name]
  foreach {pin net} $inputs { eco2_connect $inst $pin $net }
  set net [eco2_new_net $output]
  eco2_connect $inst [expr {$kind eq "flop" ? "QN" : "Y"}] $net
  return $net
}

# Put FLOP on the scan chain between two flops of its own clock leaf
# The link A/QN -> B/SI whose detour through FLOP is shortest is cut, so the
# chain keeps its clock and gains one flop.
proc eco2_scan {flop leaf} {
  lassign [eco2_centre $flop] fx fy
  set best {}
  foreach iterm [$leaf getITerms] {
    set a [$iterm getInst]
    if {$a eq $flop || ![string match SDFH* [[$a getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set link [$a findITerm QN]
    if {[$link getNet] eq "NULL"} continue
    foreach load [[$link getNet] getITerms] {
      set b [$load getInst]
      if {[[$load getMTerm] getName] ne "SI" || $b eq $flop} continue
      if {[[eco2_pin_net $b CLK] getName] ne [$leaf getName]} continue
      lassign [eco2_centre $a] ax ay
      lassign [eco2_centre $b] bx by
      set detour [expr {abs($ax - $fx) + abs($ay - $fy) + abs($fx - $bx) + abs($fy - $by) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $a $load] }
    }
  }
  if {$best eq ""} { error "eco2: no scan link on [$leaf getName]" }
  lassign $best detour a load
  set link [eco2_pin_net $a QN]
  eco2_connect [$load getInst] SI [eco2_pin_net $flop QN]
  eco2_connect $flop SI $link
  eco2_connect $flop SE [eco2_pin_net $a SE]
  puts [format "eco2: %s scanned between %s and %s, %.1f um more wire" [$flop getName] [$a getName] [[$load getInst] getName] [expr {$detour / 1000.0}]]
}
