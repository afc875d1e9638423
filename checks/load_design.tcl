# Design loading for the checks
# Reads the kit's LEF and one DEF; with a corner, its Liberty files too.
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
# Release 1.7 (plans wide_trial and wide, as flow/setup.tcl) puts the line
# stores on fakeram7_256x256
if {[info exists ::env(FLOORPLAN_PLAN)] && $::env(FLOORPLAN_PLAN) in {wide_trial wide}} { set macros {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64} }

# Stop with a failure when a check cannot run
proc cannot_run {text} {
  puts "FAIL cannot run: $text"
  exit 2
}

# Read LEF and DEF
proc load_def {def_path} {
  global platform macros
  if {![file readable $def_path]} { cannot_run "no DEF $def_path" }
  puts "load: LEF of the kit and macros"
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macros { read_lef $platform/lef/$macro.lef }
  puts "load: DEF $def_path"
  read_def $def_path
  if {[ord::get_db_block] eq "NULL"} { cannot_run "DEF $def_path gave no block" }
}

# Read Liberty of one corner: SS, TT or FF
# The SRAMs have one typical view, read at every corner.
proc load_liberty {corner} {
  global platform macros
  set lib_dir $platform/lib/NLDM
  puts "load: Liberty at $corner"
  foreach vt {RVT LVT SLVT} {
    foreach {kind date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date
    }
  }
  foreach macro $macros { read_liberty $lib_dir/$macro.lib }
}

# Return a setting from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Read, extract or estimate parasitics; return where they came from
proc load_parasitics {spef} {
  global platform
  if {$spef ne ""} {
    if {![file readable $spef]} { cannot_run "no SPEF $spef" }
    read_spef $spef
    return "SPEF $spef"
  }
  source $platform/setRC.tcl
  if {[is_routed]} {
    # The timer sees an extraction only once it is written and read back
    # (LPN-0014); before this, the checks timed a routed DEF without wires.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set channel [file tempfile spef_path recon_extract.spef]
    close $channel
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    return "extracted from the routed DEF"
  }
  estimate_parasitics -placement
  return "estimated from placement; the DEF is not routed"
}

# Return whether the DEF has routed signal nets
proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# Read the functional constraints; a routed design's clocks propagate
proc load_constraints {} {
  set ::clock_tree_built [is_routed]
  foreach sdc [setting CHECK_SDC "flow/recon.func.sdc flow/recon.crossings.sdc"] {
    if {![file readable $sdc]} { cannot_run "no constraints $sdc" }
    read_sdc $sdc
  }
}
