# Synthesis of recon
set out     $::env(SYNTH_DIR)
set top     $::env(SYNTH_TOP)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Read SS libraries, RVT first for units, macros last
# SLVT took the clock estimate from 46 ps short to 12 at 9% of cells.
set vts {RVT LVT SLVT}
foreach vt $vts {
  foreach {kind date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin and scan cells
# DFFHQx4 and DFFLQx4 have Q and no SDFH twin; falling-edge and set/reset flops
# have none either. Scan flops come in by the layout's own swap.
set_dont_use {DFFHQx4* DFFLQ* DFFLQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
# Constant, equal and complementary registers stay, so that equivalence and
# the sign-off register check pair every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read sources
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Read the functional constraints and the crossings
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir /opt/signoff $sdc }

# Build for the clock of the SDC: effort medium, or SYNTH_EFFORT (release 1.5
# takes high: at 900 ps its estimate misses by 11 ps with 86,736 cells, against
# medium's 19 ps with 90,306)
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
write_netlist $out/recon.v
puts "synthesis: netlist $out/recon.v"
