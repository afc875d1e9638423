# Floorplan of recon
set ::read_lef_now 1
source flow/setup.tcl

# Read the synthesized netlist
read_verilog $::env(NETLIST)
link_design recon
read_constraints $sdc_func
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Connect supplies by pin name
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Sum cell and macro area from the netlist
# Scan flops are wider than the plain flops they replace, so the core is sized
# for the swapped netlist.
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set lib_db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$lib_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_extra [expr {$scan_extra + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "floorplan: cells %.1f um2, scan adds %.1f um2, macros %.1f um2" $cell_area $scan_extra $macro_area]

# Take the outline from the specification
# The slot in the decoder row is fixed at RTL freeze: a die of at most
# 80,800 um2 at 2.5 : 1 (2.475 to 2.525), with a 2.16 um ring. The core's
# height is a multiple of 2.16 um, the least common multiple of the 0.27 um row
# and the 0.048 um M4 pitch, so macros on either edge keep their pins on
# tracks; its width is a multiple of the 0.432 um M4 and M5 grid. 81 steps of
# 2.16 um give a core 174.96 um high; 2.5 times the die's 179.28 um is 448.2 um,
# which the grid takes to a core 444.096 um wide.
set plan [expr {[info exists ::env(FLOORPLAN_PLAN)] ? $::env(FLOORPLAN_PLAN) : ""}]
if {$plan ni {"" margin compact_trial compact wide_trial wide}} { error "floorplan: unknown plan '$plan'" }
set compact [expr {$plan in {compact_trial compact}}]
set wide [expr {$plan in {wide_trial wide}}]
set margin 2.16
set height [expr {81 * 2.16}]
set width  [expr {1028 * 0.432}]
# Release 1.6 (plans compact_trial and compact) keeps the row height: a die of
# at most 64,000 um2 and 179.28 um high. Run 66 holds 40,015 um2 of cells,
# taps and macros; at 65% that is a core of 61,562 um2, 351.9 um wide at
# 174.96 um, which the 0.432 um grid takes to 815 steps, 352.08 um.
if {$compact} { set width [expr {815 * 0.432}] }
set die_w [expr {$width + 2 * $margin}]
set die_h [expr {$height + 2 * $margin}]
set die_area [expr {$die_w * $die_h}]
set aspect [expr {$die_w / $die_h}]
if {$compact} {
  if {$die_area > 64000.0 || abs($die_h - 179.28) > 0.01} {
    error [format "floorplan: die %.3f x %.3f um (%.0f um2) is off release 1.6's outline" $die_w $die_h $die_area]
  }
} elseif {$wide} {
  # Release 1.7 (plans wide_trial and wide) takes release 1.5's slot in the
  # decoder row: the outline above, held to the limits of release 1.7
  if {$die_w < 448.41 || $die_w > 448.42 || $die_h < 179.27 || $die_h > 179.29 || $die_area > 80400.0} {
    error [format "floorplan: die %.3f x %.3f um (%.0f um2) is off release 1.7's slot" $die_w $die_h $die_area]
  }
} elseif {$die_area > 80800.0 || $aspect < 2.475 || $aspect > 2.525} {
  error [format "floorplan: die %.3f x %.3f um (%.0f um2, %.4f : 1) is off the outline" $die_w $die_h $die_area $aspect]
}

# Estimate utilisation from the netlist
# Taps stand one every 25 um in each row and at each row end. The clock tree
# and repair add about 1.5 points (run 14: 52.5% placed, 54.4% routed).
set row_h 0.27
set tap_total [expr {$height / $row_h * (ceil($width / 25.0) + 2) * 0.108 * $row_h}]
set estimate [expr {100.0 * ($cell_area + $scan_extra + $tap_total + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2, %.4f : 1), netlist utilisation %.1f%%" \
  $width $height $die_w $die_h $die_area $aspect $estimate]

# Build rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# Find the macros by their wrapper instance names
set macro_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach part [split [$inst getName] {./}] {
    if {[regexp {^u_(ls_[yc][if][0-3]?|rw_[yc][01]|cb[01]|mbb_[rf])$} $part]} {
      dict set macro_of $part $inst
    }
  }
}
if {[dict size $macro_of] != 18} {
  error "floorplan: found [dict size $macro_of] of 18 macros: [dict keys $macro_of]"
}

# Place one macro, its origin snapped up to the 0.432 um grid of M4 and M5 tracks
# A macro flipped top to bottom sits 0.024 um lower, half an M4 pitch, so
# that its pins stay on M4 tracks.
proc put_macro {name x y orient} {
  upvar macro_of macro_of margin margin
  set x [expr {ceil(($margin + $x) / 0.432 - 1e-6) * 0.432}]
  set y [expr {$margin + $y - ($orient in {MX R180} ? 0.024 : 0.0)}]
  set inst [dict get $macro_of $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  return [expr {$x - $margin + [[$inst getMaster] getWidth] / 1000.0}]
}

# Release 1.6 (plan compact) has a macro plan of its own
if {$plan eq "compact"} {
  source flow/macros_compact.tcl
} elseif {$wide} {
  # Release 1.7 (plans wide_trial and wide): the line stores on fakeram7_256x256
  source flow/macros_wide.tcl
} else {
  # Place the macros as facing pairs, pin edges toward their channel
  # The macros' pins all lie on their west edge in R0, clock and controls at the
  # top; MY turns them east. Macros on the north edge are also flipped top to
  # bottom (MX, R180), so their clock and controls face the logic below them.
  set rw_w 33.25
  set rw_h 46.8
  set ls_w 16.72
  set ls_h 84.0
  set cb_h 21.6
  set rw_channel 28.0
  set ls_channel 15.0

  # Place luma windows south-west, chroma windows north-west
  set right [put_macro u_rw_y0 0 0 MY]
  put_macro u_rw_y1 [expr {$right + $rw_channel}] 0 R0
  set right [put_macro u_rw_c0 0 [expr {$height - $rw_h}] R180]
  put_macro u_rw_c1 [expr {$right + $rw_channel}] [expr {$height - $rw_h}] MX

  # Place the coefficient buffers north at x 100
  # Release 1.2 (FLOORPLAN_PLAN margin) stands them at x 122: their shared pin
  # channel then opens between the ingress, which writes them, and the inverse
  # transform, which reads them (specification, section Floorplan).
  # Release 1.6's trial (plan compact_trial) keeps release 1.2's macro plan.
  set cb_x [expr {$plan in {margin compact_trial} ? 122 : 100}]
  set right [put_macro u_cb0 $cb_x [expr {$height - $cb_h}] R180]
  put_macro u_cb1 [expr {$right + $ls_channel}] [expr {$height - $cb_h}] MX

  # Place the line stores along the south edge from x 100, five pairs
  set x 100.0
  set pair_x {}
  foreach {left right_name} {u_ls_yi u_ls_ci u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3} {
    lappend pair_x $x
    set edge [put_macro $left $x 0 MY]
    set x [put_macro $right_name [expr {$edge + $ls_channel}] 0 R0]
  }
  set ls_end $x

  # Place the MB buffers: rec to lf over the third pair, filtered tiles north-east
  put_macro u_mbb_r [lindex $pair_x 2] [expr {$height - $rw_h}] MX
  put_macro u_mbb_f [expr {$width - $rw_w - 0.432}] [expr {$height - $rw_h}] MX
  # The outline's gain over run 14's core (12.1 um in x, 2.16 um in y) goes to
  # the east column, where the loop filter (27,000 cells) and the egress sit
  # between the filter line stores, u_mbb_f and the pixel pins, and to the band
  # between the macro rows: the macros keep their x from the west edge.
  puts [format "floorplan: line stores end at x %.2f um, %.2f um left for the loop filter and egress" $ls_end [expr {$width - $ls_end}]]
}

# Cut rows around macros and drop rows in the pin channels
# Channels carry the macro pins up to the logic on M5 and M7; rows there would
# also be too short for taps.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 20
set channels {}
foreach inst [dict values $macro_of] {
  set box [$inst getBBox]
  set pin_east [expr {[$inst getOrient] in {MY R180}}]
  foreach other [dict values $macro_of] {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {$pin_east && [$obox yMin] == [$box yMin] && [$other getOrient] in {R0 MX}
        && [$obox xMin] > [$box xMax] && [$obox xMin] - [$box xMax] < 30 * $dbu} {
      lappend channels [list [$box xMax] [expr {max([$box yMin], [$obox yMin])}] \
                             [$obox xMin] [expr {min([$box yMax], [$obox yMax])}]]
    }
  }
}
set dropped 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
puts "floorplan: [llength $channels] pin channels, $dropped rows dropped in them"

# Insert taps every 25 um, and at each row end
# tapcell cuts the rows around macros again with its own 2 um halo, and that
# cut took the three rows that run under release 1.7's line stores (flow/
# macros_wide.tcl), though cut_rows above had kept them: a trial on the plan
# wide's floorplan lost them at a halo of 2 um and kept them at 1 um. The plan
# wide therefore gives tapcell a 1 um halo in y; cut_rows has already cleared
# 2 um around every macro, so no other row changes.
set tap_halo [expr {$plan eq "wide" ? {-halo_width_x 2 -halo_width_y 1} : {}}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R {*}$tap_halo
global_connect

# Plan wide: the rows under the line stores hold taps alone
# They stand for the outline's core (flow/macros_wide.tcl). Run 86 placed
# 980 logic cells there, 120 flops among them, 84 um south of the band where
# their units sit; a placement blockage over the strip keeps the placer out.
# It is soft: the taps stand under it, fixed, and a hard blockage fails the
# detailed placer's check on them (DPL-0033 on the first trial).
if {$plan eq "wide"} {
  set core [$block getCoreArea]
  set strip_x0 [$core xMax]
  set strip_y1 [$core yMax]
  foreach name [dict keys $macro_of] {
    if {![string match u_ls_* $name]} continue
    set box [[dict get $macro_of $name] getBBox]
    set strip_x0 [expr {min($strip_x0, [$box xMin])}]
    set strip_y1 [expr {min($strip_y1, [$box yMin])}]
  }
  set strip [odb::dbBlockage_create $block $strip_x0 [$core yMin] [$core xMax] $strip_y1]
  $strip setSoft
  puts [format "floorplan: placement blockage under the line stores, x %.3f to %.3f um, y %.3f to %.3f um" \
    [expr {$strip_x0 / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {$strip_y1 / double($dbu)}]]
}

# Place pins by edge, clear of the macros on M4
proc names_of {pattern} { lmap port [get_ports $pattern] { get_name $port } }
set band_lo [expr {$margin + $rw_h + 2}]
set band_hi [expr {$margin + $height - $rw_h - 2}]
set east_hi [expr {$margin + $height - $rw_h - 2}]
set xc [expr {$die_w / 2}]
set west [concat [names_of ent_*] [names_of axi_*]]
set east [names_of pix_*]
set ahb  [concat [names_of ahb_*] hclk hresetn]
set scan [names_of scan_*]
set_io_pin_constraint -pin_names $west -region left:${band_lo}-${band_hi}
set_io_pin_constraint -pin_names $east -region right:${margin}-${east_hi}
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$xc - 3}]-[expr {$xc + 3}]
set_io_pin_constraint -pin_names $ahb -region top:[expr {$xc - 80}]-[expr {$xc - 6}]
set_io_pin_constraint -pin_names $scan -region top:[expr {$xc + 6}]-[expr {$xc + 80}]
if {$plan eq "margin"} {
  # Release 1.2 keeps release 1.1's pins: shapes and places from its
  # outline-and-pins view
  source flow/pins_copy.tcl
  copy_pins views/eco1/recon_pins.def
} elseif {$wide} {
  # Release 1.7 takes release 1.5's slot and keeps its pins, layers, shapes
  # and places, unmoved
  source flow/pins_copy.tcl
  copy_pins views/eco2/recon_pins.def
} elseif {$compact} {
  # Release 1.6 keeps release 1.5's pins, layers, shapes and order; the east
  # and north pins move with the narrower die (flow/pins_compact.tcl)
  source flow/pins_copy.tcl
  source flow/pins_compact.tcl
  copy_pins views/eco2/recon_pins.def compact_pin_move
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# Save the floorplan
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: done"
