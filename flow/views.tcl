# Timing model for one corner
# VIEW_CORNER is ss, tt or ff; VIEW_DB is the routed database. One corner a
# session: with several loaded, the fast view takes the slow clock-to-output.
set ::corners [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_DB)
set views $build/views
set check $build/views_check
file mkdir $check
read_spef -corner $corner $views/recon_$corner.spef

# Read the written functional constraints without the ports' driving cells
# write_timing_model counts the clock port's driving cell into every arc; the
# chip's own drivers take their place.
set ::driving_cells_left 0
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} { incr ::driving_cells_left }
read_constraints $views/recon_func_$corner.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {$::driving_cells_left == 0} { error "views: the constraints set no driving cell to leave out" }
puts "views: left out $::driving_cells_left set_driving_cell commands"

# Write the model without the tool's stamp
write_timing_model -library_name recon_$corner -cell_name recon $views/recon_$corner.lib
source flow/views_stamp.tcl
drop_tool_stamp $views/recon_$corner.lib
puts "views: wrote $views/recon_$corner.lib"

# Report the compared ports' paths for flow/views_compare.py
# The model's setup and hold arcs carry the SDC's derates, its clock-to-output
# arcs none; those paths are reported with the derates unset and no load
# beyond the port's own wire, the model's first load index. An output gets
# its ten worst paths, since the model's arc is the earliest or latest arrival
# and the timer ranks paths by slack, which the reconvergence credit moves.
set inputs {ent_valid ent_data[0] axi_rvalid axi_rdata[0] pix_ready ahb_hsel ahb_hwdata[0]}
set outputs {ent_ready axi_arvalid axi_araddr[5] pix_valid pix_data[0] ahb_hreadyout ahb_hrdata[0]}
set report $check/ports_$corner.rpt
file delete $report
foreach port $inputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      set out [open $report a]
      puts $out "## input $port $edge $side"
      close $out
      report_checks -${edge}_from [get_ports $port] -path_delay $side -format full -digits 4 >> $report
    }
  }
}
unset_timing_derate
set_load 0 [get_ports $outputs]
foreach port $outputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      set out [open $report a]
      puts $out "## output $port $edge $side"
      close $out
      report_checks -${edge}_to [get_ports $port] -path_delay $side -endpoint_path_count 10 -group_path_count 10 -format full -digits 4 >> $report
    }
  }
}
puts "views: wrote $report"
