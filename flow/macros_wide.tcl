# Macro plan of release 1.7, the wide derivative
# Sourced by flow/floorplan.tcl for plans wide_trial and wide, after the rows
# are built, with put_macro, macro_of, width and height set. The die is
# release 1.5's slot; the ten line stores are fakeram7_256x256, 33.25 x 84 um,
# twice release 1.6's width ("Eidsvoll-RECON specification", section Release
# 1.7 wide derivative). Each macro stands where its data flow puts it; the
# sizes come from the macros' masters.
#
#   data flow          writer            macro            reader
#   reference pixels   u_refetch (AXI4)  u_rw_*           u_mc
#   coefficients       u_ingress         u_cb0, u_cb1     u_dq, u_itx
#   intra rows         u_rec             u_ls_yi, u_ls_ci u_rec
#   reconstructed MB   u_rec             u_mbb_r          u_lf
#   filter rows        u_lf              u_ls_yf*, cf*    u_lf
#   filtered tiles     u_lf              u_mbb_f          u_egress (pixel link)

# Width and height of a macro in um, from its master
proc macro_dims {name} {
  upvar macro_of macro_of
  set master [[dict get $macro_of $name] getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}
lassign [macro_dims u_rw_y0] rw_w rw_h
lassign [macro_dims u_ls_yi] ls_w ls_h
lassign [macro_dims u_cb0] cb_w cb_h
lassign [macro_dims u_mbb_r] mbb_w mbb_h
if {abs($ls_w - 33.25) > 0.001 || abs($ls_h - 84.0) > 0.001} {
  error [format "macros_wide: the line stores are %.2f x %.2f um, not fakeram7_256x256's 33.25 x 84" $ls_w $ls_h]
}

# Plans: wide_trial is the plan's first floorplan as written, kept so that its
# trial can be run again; wide is the floorplan of release 1.7.

# Pin channels: the macros' pins lie on one edge (west in R0, east in MY), so
# macros stand in facing pairs around a channel without rows. A pair of
# reference windows faces 2 x 521 pins into 28 um, as in release 1.5; the
# coefficient buffers 2 x 138 pins into 15 um.
set rw_channel 28.0
set cb_channel 15.0
set grid 0.432

# West column: the reference windows, luma south-west and chroma north-west
# The AXI4 read data enter on the west edge, u_refetch writes the windows and
# u_mc reads them in the band between the two pairs. North macros are flipped
# top to bottom (MX, R180) so that their clock and controls face the band.
set right [put_macro u_rw_y0 0 0 MY]
set rw_east [put_macro u_rw_y1 [expr {$right + $rw_channel}] 0 R0]
set right [put_macro u_rw_c0 0 [expr {$height - $rw_h}] R180]
put_macro u_rw_c1 [expr {$right + $rw_channel}] [expr {$height - $rw_h}] MX

# South row: the ten line stores, five facing pairs (MY, R0) from u_rw_y1's
# pinless east edge to the core's east edge
# Ten stores take 332.5 um of the 349.5 um east of u_rw_y1, which leaves
# 17.0 um for five pin channels. On the 0.432 um grid a macro's origin is a
# whole number of steps, and a store is 33.25 um, 76.97 steps: stores that
# meet at their pinless edges stand 0.014 um apart, under the 0.024 um
# spacing of M1 to M4, which their LEF obstructs to the edge (plan
# wide_trial, run as the plan's first floorplan: 20 spacing markers on M1 to
# M4, one set at each pinless meeting). The plan wide puts one step more
# there, 0.446 um. The free steps go to the channels evenly, the west
# channels taking any step fewer: the pair (YI, CI) had the least demand in
# its channel on the trial's global route. On the grid the channels are
# 2.606 um (YI, CI) and 3.038 um: 166 and 194 tracks of M3, M5 and M7 for the
# 1,046 pins of a pair. The routed trial took 112 to 163 of a pair's nets
# through its channel's mouth and the rest north over the stores on M5 and
# M7, which their LEF leaves free, with no router marker at any pin.
# u_ls_yi and u_ls_ci, the intra rows, stand first, under u_rec and next to
# u_mc's band; the eight filter stores follow under u_lf, in the order that
# u_lf's edge units walk them.
set ls_pairs {u_ls_yi u_ls_ci u_ls_yf0 u_ls_yf1 u_ls_yf2 u_ls_yf3 u_ls_cf0 u_ls_cf1 u_ls_cf2 u_ls_cf3}
# The plan wide stands the stores 2.97 um (eleven rows) above the core's
# lower edge, so that rows run under them: the rows then span release 1.5's
# core, from y 2.16 um, as the frozen outline asks. cut_rows with its 2 um
# halo kept no row under a store whose foot stood at y 4.94 um on the die or
# lower, and two rows from y 4.99 um (a trial on run 83's floorplan, the
# stores moved in steps); at 2.97 um the foot is at y 5.15 um and three rows,
# y 2.16 to 2.97 um, stay. Standing on the edge (plan wide_trial, and the
# plan wide of run 83), every row under the south row of macros was cut and
# the rows began at y 49.14 um.
set ls_y [expr {$plan eq "wide_trial" ? 0.0 : 11 * 0.27}]
set ls_step [expr {ceil($ls_w / $grid - 1e-6) * $grid}]
set pinless_gap [expr {$plan eq "wide_trial" ? 0.0 : $grid}]
set x0 [expr {ceil(($rw_east + 2.16) / $grid - 1e-6) * $grid - 2.16 + $pinless_gap}]
set free_steps [expr {int(floor(($width - ($x0 + 9 * $ls_step + 4 * $pinless_gap + $ls_w)) / $grid + 1e-6))}]
if {$free_steps < 5} { error "macros_wide: $free_steps grid steps left for five line-store channels" }
set x $x0
set pair_x {}
set ls_channels {}
for {set pair 0} {$pair < 5} {incr pair} {
  set steps [expr {$free_steps / (5 - $pair)}]
  incr free_steps -$steps
  lassign [lrange $ls_pairs [expr {2 * $pair}] [expr {2 * $pair + 1}]] left right_name
  lappend pair_x $x
  set edge [put_macro $left $x $ls_y MY]
  set x_right [expr {$x + $ls_step + $steps * $grid}]
  lappend ls_channels [format "%s/%s %.3f" $left $right_name [expr {$x_right - $edge}]]
  set x [expr {[put_macro $right_name $x_right $ls_y R0] + $ls_step - $ls_w + $pinless_gap}]
}
set ls_end [expr {$x - $pinless_gap - $ls_step + $ls_w}]
if {$ls_end > $width + 1e-6} { error [format "macros_wide: line stores end at x %.3f um, past the core's %.3f um" $ls_end $width] }

# North row: the coefficient buffers at x 122, their shared pin channel
# between u_ingress (west), which writes them, and u_itx (east), which reads
# them
set right [put_macro u_cb0 122 [expr {$height - $cb_h}] R180]
put_macro u_cb1 [expr {$right + $cb_channel}] [expr {$height - $cb_h}] MX

# North row: u_mbb_r over the third pair of line stores, between u_rec, which
# writes it, and u_lf, which reads it; u_mbb_f in the north-east corner,
# between u_lf, which writes it, and u_egress beside the pixel pins (its
# 46.8 um leave the pixel pins at y 103.5 to 128.3 um on the east edge free)
put_macro u_mbb_r [lindex $pair_x 2] [expr {$height - $mbb_h}] MX
put_macro u_mbb_f [expr {$width - $mbb_w - $grid}] [expr {$height - $mbb_h}] MX
puts [format "macros_wide: line stores x %.3f to %.3f um, channels %s" $x0 $ls_end [join $ls_channels {, }]]
