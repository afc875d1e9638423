# Parasitics for the hand-off views, extracted as sign-off extracts
# Runs on the DEF in the open layout tool (OPENROAD_RUN), with the platform's
# rules and the via resistances of its setRC.tcl. The router's own extraction
# gave the clk reference register a mean latency 9.5 ps shorter at SS on
# run 14, and the written constraints would then have moved the port delays.
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(BUILD)/views
file mkdir $views

# Read the kit's LEF and the finished DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} { read_lef $platform/lef/$macro.lef }
# Release 1.7 (plans wide_trial and wide, as flow/setup.tcl) puts the line
# stores on fakeram7_256x256
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) in {wide_trial wide}} { read_lef $platform/lef/fakeram7_256x256.lef }
read_def $::env(VIEW_DEF)

# Give the vias their resistance
# setRC.tcl is in the Liberty's units, so one Liberty file is read first.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl

# Extract once and write a file for each corner
# The rules hold one process model, so the three files are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/recon_ss.spef
foreach corner {tt ff} { file copy -force $views/recon_ss.spef $views/recon_$corner.spef }
puts "views_spef: wrote $views/recon_ss.spef, recon_tt.spef and recon_ff.spef"
