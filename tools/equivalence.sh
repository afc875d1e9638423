#!/bin/sh
# Prove the placed netlist equal to the RTL with eqcheck
# Inputs: BUILD, RTL_FILES, FLOW_HOME, THREADS, and EQ_SYNTH_DIR where the
# synthesis stands in another folder. Passes only on eqcheck's exit 0.
set -e
here=$(pwd)
work=$(realpath -m "$BUILD/equivalence")
rm -rf "$work"
mkdir -p "$work/in"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in RVT LVT SLVT; do
  for file in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $lib/asap7sc7p5t_$file"
  done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram7_128x64; do libs="$libs $lib/$macro.lib"; done
# Release 1.7 (plans wide_trial and wide, as flow/setup.tcl) puts the line
# stores on fakeram7_256x256
case "${FLOORPLAN_PLAN:-}" in wide_trial|wide) libs="$libs $lib/fakeram7_256x256.lib" ;; esac

# Write the reference from the RTL, scan outputs removed
echo "eqcheck: reference"
lib_flags=$(for file in $libs; do printf -- '--lib %s ' "$file"; done)
gatesyn ref --top recon $lib_flags --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $RTL_FILES

# Write the placed netlist, scan outputs removed
echo "eqcheck: placed netlist"
EQ_DB=$BUILD/4_place.odb EQ_NETLIST=$work/in/net.v laypnr -threads "$THREADS" -exit tools/eq_netlist.tcl > "$work/netlist.log" 2>&1
# Release 1.6 lays out release 1.5's netlist: EQ_SYNTH_DIR names its synthesis
cp -r "${EQ_SYNTH_DIR:-$BUILD/synth}/stages" "$work/in/stages"

# Write the job
# The RTL reads past the ends of some arrays (x in simulation), so an x of
# the reference may take any value. Without the reset the search finds no
# relation between the registers in 30 minutes.
quoted=$(for file in $libs; do printf "'%s', " "$file"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'recon'
verilog_design2_top: 'recon'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 8
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
budget_wall_s: 1800
threads: $THREADS
report_json: 'report.json'
JOB

# Prove
echo "eqcheck: proving"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
cd "$here"
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAILED (exit $status), log $work/eqcheck.log"
  exit 1
fi
touch "$work/pass"
echo "eqcheck: PASSED"
