# Placement legality of a final layout, in laypnr
# Stands in for sign-off's placement legal item where that item can't give a
# verdict (signoff/pending). laypnr's detailed placer checks every cell
# against the rows and sites: on a site, in a row of its height, in no
# overlap, clear of blockages. Environment: ODB, the layout's database; BAD
# set moves one placed standard cell a tenth of a site off its site first,
# for the check's own bad case.
read_db $::env(ODB)
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} { incr cells }
}
puts "placement_legal: $::env(ODB), [llength [$block getRows]] rows, $cells placed core cells"
if {!$cells} { puts "placement_legal: FAIL, no placed cell to judge"; exit 1 }
if {[info exists ::env(BAD)] && $::env(BAD) ne ""} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[string match *FILL* [[$inst getMaster] getName]] || [string match *TAP* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    $inst setLocation [expr {$x + $site / 10}] $y
    puts "placement_legal: bad case, [$inst getName] moved [expr {$site / 10}] dbu off its site"
    break
  }
}
if {[catch {check_placement -verbose} why]} {
  puts "placement_legal: FAIL, check_placement: $why"
  exit 1
}
puts "placement_legal: PASS, check_placement found no violation"
