# Libraries and constraints for every stage
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    $::env(BUILD)
# Release 1.2 names flow/recon.margin.sdc in SDC_FIRST: it sets the SRAM
# derate that the mode files read.
set sdc_first [expr {[info exists ::env(SDC_FIRST)] ? $::env(SDC_FIRST) : ""}]
set sdc_func [concat $sdc_first [list flow/recon.func.sdc flow/recon.crossings.sdc]]
set sdc_shift [concat $sdc_first [list flow/recon.shift.sdc flow/recon.crossings.sdc]]
set vts      {R L SL}
set macros   {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
# Release 1.7 (plans wide_trial and wide) puts the ten line stores on
# fakeram7_256x256 in place of fakeram_256x128 (flow/recon.wide.sdc names the
# masters for the SRAM derate)
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) in {wide_trial wide}} { set macros {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64} }

# Read constraint files, stopping at any name that matches nothing
proc read_constraints {files} {
  foreach file $files {
    sta::with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    if {[regexp {STA-03(49|51|54|61|63|66)[^\n]*} $text unmatched]} {
      error "$file names something that does not exist: $unmatched"
    }
  }
}

# Read LEF when starting from a netlist
if {![info exists ::read_lef_now]} { set ::read_lef_now 0 }
if {$::read_lef_now} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macros { read_lef $platform/lef/$macro.lef }
}

# Read the slow and fast corners, or those that a stage names
# The SRAMs have one typical view, read in every corner and derated by the SDC.
if {![info exists ::corners]} { set ::corners {ss SS ff FF} }
define_corners {*}[dict keys $::corners]
foreach {corner tag} $::corners {
  foreach vt $vts {
    foreach {kind date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_$date
    }
  }
  foreach macro $macros { read_liberty -corner $corner $lib_dir/$macro.lib }
}

# Bar cells with no scan twin, and slivers
# The HB delay cells stay barred too: freed, repair took them for buffers on
# setup paths (run 7, -629 ps).
set_dont_use {DFFHQx4* DFFLQ* DFFLQN* SDFL* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}
