#!/bin/sh
# Control-plane unit benches on release 1.7's patched copy (make wide-source)
# Run from the repository root. Arguments pick benches (default: all). RTL
# names the source folder (build/recon_wide/rtl), TB the bench folder
# (build/recon_wide/tb) and OUT the build folder. DESIGN names the release's
# file list and MODELS its macro models, so that tests/unit/ctl/run_compact.sh
# runs the clock, port and read_word benches on release 1.6's copy. The
# verdict lines are run.sh's, so the kill scripts read them alike.
# - clock: release 1.7's top-level bench with gate_check bound into the clock
#   unit, runs inter and idle of tb/vectors, as run.sh's clock bench does on
#   release 1.0's RTL. The files are those of DESIGN (eco/wide/design.json).
# - port: run.sh's port bench on the copy's recon_port_rx.
# - sram_gate: sram_gate_wide_tb on the copy's three SRAM wrappers, in poppy
#   (the macro models' unknown read data needs four states).
# - read_word: ahb_read_word_tb on the copy's register file: the core's read
#   word changes only at the edge where the acknowledge rises.
set -e
rtl=${RTL:-build/recon_wide/rtl}
tb=${TB:-build/recon_wide/tb}
out=${OUT:-build/unit-wide}
benches=${*:-clock port sram_gate}
sim4=${SIM4_RUN:-poppy sim --seed 1 -nospecify}
design=${DESIGN:-eco/wide/design.json}
models=${MODELS:-"$rtl/models/fakeram7_128x64.sv $rtl/models/fakeram7_64x256.sv $rtl/models/fakeram7_256x256.sv"}
mkdir -p $out
flags="--binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style"
failed=0

# Each bench needs its release's copy: stop before any verdict if it is missing
if [ ! -f $rtl/recon_ahb_core.sv ] || [ ! -f $tb/recon_tb.sv ] || [ ! -f $design ]; then
  echo "run_wide: $rtl has no recon_ahb_core.sv, $tb no recon_tb.sv or $design is missing; run make wide-source or set RTL, TB and DESIGN"
  exit 2
fi

for bench in $benches; do
  case $bench in
    clock)
      echo "building the top-level bench of $design with gate_check"
      files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design \
        | sed "s#build/recon_[a-z0-9]*/rtl/#$rtl/#g")
      if ! verilator $flags -Wno-UNOPTFLAT -O1 -j 4 --x-initial unique --x-assign unique --top-module recon_tb \
        -Mdir $out/clock -o clock_tb \
        $models tests/unit/ctl/kit_cells.sv $files tests/unit/ctl/gate_check.sv \
        $tb/recon_tb.sv $tb/recon_tb_axi.sv $tb/recon_tb_ahb.sv > $out/clock.log 2>&1; then
        tail -20 $out/clock.log
        echo "run_wide: build of the clock bench failed, log $out/clock.log"
        exit 2
      fi

      # As run.sh: the gates cycle by cycle while inter MBs run, then the idle
      # run, where every gate must stay shut for 4,000 of its 5,000 idle cycles
      for run in inter idle; do
        minimum=0
        if [ $run = idle ]; then minimum=4000; fi
        echo "clock_tb +test=$run +gate_shut_min=$minimum"
        $out/clock/clock_tb +verilator+seed+1 +test=$run +period_ns=1 +gate_shut_min=$minimum > $out/clock_$run.log 2>&1 || true
        grep -E "^(gate|GATE|BENCH)" $out/clock_$run.log || true
        grep -q "^BENCH PASS" $out/clock_$run.log || failed=1
        grep -q "^GATE CHECK PASS" $out/clock_$run.log || failed=1
      done
      ;;

    port)
      RTL=$rtl OUT=$out sh tests/unit/ctl/run.sh port > $out/port_run.log 2>&1 || true
      grep -E "^(port_tb|random|full|FAIL|PORT)" $out/port_run.log || true
      grep -q "^CTL UNIT TESTS PASS" $out/port_run.log || failed=1
      ;;

    read_word)
      # The core's read word changes only where the acknowledge rises, while
      # PERF_CYCLES counts (ahb_read_word_tb)
      echo "building ahb_read_word_tb from $rtl"
      if ! verilator $flags --top-module ahb_read_word_tb -Mdir $out/read_word -o read_word_tb \
        $rtl/recon_icg.sv $rtl/recon_sync.sv $rtl/recon_clkrst.sv $rtl/recon_ahb.sv $rtl/recon_ahb_core.sv \
        tests/unit/ctl/kit_cells.sv tests/unit/ctl/ahb_read_word_tb.sv > $out/read_word.log 2>&1; then
        tail -20 $out/read_word.log
        echo "run_wide: build of ahb_read_word_tb failed, log $out/read_word.log"
        exit 2
      fi
      $out/read_word/read_word_tb > $out/read_word_run.log 2>&1 || true
      grep -E "^(read_word|FAIL|AHB)" $out/read_word_run.log | head -12 || true
      grep -q "^AHB READ WORD TEST PASS" $out/read_word_run.log || failed=1
      ;;

    sram_gate)
      # The bench drives release 1.7's three wrappers, 256x256 among them
      if [ ! -f $rtl/recon_sram_256x256.sv ]; then
        echo "run_wide: $rtl has no recon_sram_256x256.sv; bench sram_gate is for release 1.7's copy"
        exit 2
      fi
      files="$rtl/recon_icg.sv $rtl/recon_sram_128x64.sv $rtl/recon_sram_64x256.sv $rtl/recon_sram_256x256.sv
        $rtl/models/fakeram7_128x64.sv $rtl/models/fakeram7_64x256.sv $rtl/models/fakeram7_256x256.sv
        tests/unit/ctl/kit_cells.sv tests/unit/ctl/sram_gate_wide_tb.sv"
      # Elaborate once, so that a broken source stops the run before any verdict
      echo "building sram_gate_wide_tb from $rtl"
      if ! $sim4 --lint-only --timescale 1ns/1ps --top sram_gate_wide_tb $files > $out/sram_gate.log 2>&1; then
        tail -20 $out/sram_gate.log
        echo "run_wide: build of sram_gate_wide_tb failed, log $out/sram_gate.log"
        exit 2
      fi
      for seed in 1 2 3; do
        echo "sram_gate_wide_tb +seed=$seed"
        $sim4 --threads 1 --timescale 1ns/1ps --top sram_gate_wide_tb $files +seed=$seed > $out/sram_gate_seed$seed.log 2>&1 || true
        grep -E "^(sram_gate|cases|FAIL|SRAM GATE)" $out/sram_gate_seed$seed.log | head -12 || true
        grep -q "^SRAM GATE TEST PASS" $out/sram_gate_seed$seed.log || failed=1
      done
      ;;

    *)
      echo "unknown bench $bench"
      failed=1
      ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "CTL UNIT TESTS PASS"
else
  echo "CTL UNIT TESTS FAIL"
  exit 1
fi
