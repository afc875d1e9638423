# Regions of the coefficient path (release 1.2)
# Sourced by flow/place.tcl when FLOORPLAN_PLAN is margin, before global
# placement. The ingress writes u_cb0 and u_cb1 and the inverse transform reads
# them; release 1.1 had the readers 150 um east of the buffers (specification,
# section Floorplan). The global placer keeps other cells out of a region, so
# each region holds its units whole: the flops by name, and the gates by the
# units of their neighbours (flow/unit_of.tcl). The ingress stands west of the
# buffers' pin channel, the inverse transform and the dequantiser east of it,
# up to u_mbb_r.
source flow/unit_of.tcl
set unit_of [units_by_net]

# Find a macro's box by its wrapper name
proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} { return [$inst getBBox] }
  }
  error "place_margin: no macro $wrapper"
}

# Put the cells of some units into a new region of one or more boxes
proc unit_region {name boxes units} {
  upvar #0 unit_of unit_of
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] && [dict get $unit_of $name] in $units} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} { error "place_margin: no cells for region $name" }
  set dbu [$block getDefUnits]
  puts "place_margin: $members cells of $units in [lmap box $boxes { lmap v $box { format %.1f [expr {$v / double($dbu)}] } }] um"
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set cb0 [macro_box u_cb0]
set cb1 [macro_box u_cb1]
set rwc1 [macro_box u_rw_c1]
set mbbr [macro_box u_mbb_r]

# The split between the two regions: the middle of u_cb0, so that the
# buffers' pin channel and the area below it belong to the reader, whose
# 64-bit read data per buffer meet an adder chain, while the writer's flops
# stand 10 to 30 um west of the channel
set split [expr {([$cb0 xMin] + [$cb0 xMax]) / 2}]
set ls_top [[macro_box u_ls_yi] yMax]

# The clock gates' fence (flow/place.tcl): regions must not overlap it, or
# the legaliser finds no row for the gates
set fence ""
foreach region [$block getRegions] {
  if {[$region getName] eq "icg_cluster"} { set fence [lindex [$region getBoundaries] 0] }
}
if {$fence eq ""} { error "place_margin: no clock gate fence" }

# Ingress: from u_rw_c1's east edge to the split, 67 um down from the north edge
# Its 807 um2 of cells (run 28) and the repair's growth need about 930 um2;
# the box holds 2,120 um2 less the west half of u_cb0 (density 0.44).
set top [$core yMax]
unit_region ingress_region [list [list [expr {[$rwc1 xMax] + 1 * $dbu}] [expr {$top - 67 * $dbu}] $split $top]] {u_ingress}

# Inverse transform and dequantiser: from the split to 2 um short of u_mbb_r,
# from 2 um above the line stores to the north edge
# Their 1,841 um2 of cells (run 28) and growth need about 2,100 um2; the
# boxes hold 4,430 um2 less u_cb1, the east half of u_cb0, the channel and the
# clock gates' fence, which they go round (density 0.47).
# Release 1.7 (plan wide) starts the boxes 20 um above the line stores: the
# stores' column wrappers (pending register, write and read multiplexers,
# 700 cells a store) stand there beside their macros' pins, and u_rec beside
# u_ls_yi and u_ls_ci. From 2 um, on the plan's trial, the region held the
# band over the four west stores, their wrappers' flops stood 88 to 124 um
# east of them, and the tree stage ended at -229.5 ps at SS.
set ls_clearance [expr {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) eq "wide" ? 20 : 2}]
set bottom [expr {$ls_top + $ls_clearance * $dbu}]
set east [expr {[$mbbr xMin] - 2 * $dbu}]
unit_region itx_region [list \
  [list $split $bottom [expr {[$fence xMin] - 1 * $dbu}] $top] \
  [list [expr {[$fence xMin] - 1 * $dbu}] $bottom $east [expr {[$fence yMin] - 1 * $dbu}]]] {u_itx u_dq}
