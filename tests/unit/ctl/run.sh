#!/bin/sh
# Control-plane unit benches: sequencer with egress, register file, receiving port, clock gates
# Run from the repository root. Arguments pick benches (default: all). RTL names
# the source folder and OUT the build folder, so that a changed copy of the RTL
# can be run through the same benches.
set -e
rtl=${RTL:-rtl}
out=${OUT:-build/ctl/unit}
benches=${*:-seq ahb port clock}
mkdir -p $out
flags="--binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style"
failed=0

for bench in $benches; do
  case $bench in
    seq)
      echo "building seq_tb"
      verilator $flags --top-module seq_tb -Mdir $out/seq -o seq_tb \
        $rtl/recon_pkg.sv $rtl/recon_icg.sv $rtl/recon_seq.sv $rtl/recon_egress.sv \
        $rtl/models/fakeram7_64x256.sv tests/unit/ctl/kit_cells.sv tests/unit/ctl/seq_tb.sv > $out/seq.log 2>&1

      # Run each frame shape with its own seed
      for run in "+seed=1" "+seed=2 +cols=0 +rows=0 +frames=3" "+seed=3 +cols=6 +rows=1" "+seed=4 +cols=0 +rows=4" "+seed=5 +cols=15 +rows=3"; do
        echo "seq_tb $run"
        $out/seq/seq_tb $run | grep -E "^(frame|cycles|FAIL|SEQ)" || true
        $out/seq/seq_tb $run | grep -q "SEQ TEST PASS" || failed=1
      done
      ;;

    ahb)
      echo "building ahb_tb"
      verilator $flags --top-module ahb_tb -Mdir $out/ahb -o ahb_tb \
        $rtl/recon_icg.sv $rtl/recon_sync.sv $rtl/recon_clkrst.sv $rtl/recon_ahb.sv $rtl/recon_ahb_core.sv \
        tests/unit/ctl/kit_cells.sv tests/unit/ctl/ahb_tb.sv > $out/ahb.log 2>&1
      echo "ahb_tb"
      $out/ahb/ahb_tb | grep -E "^(ok|FAIL|AHB)" || true
      $out/ahb/ahb_tb | grep -q "AHB TEST PASS" || failed=1
      ;;

    port)
      echo "building port_tb"
      verilator $flags --top-module port_tb -Mdir $out/port -o port_tb \
        $rtl/recon_icg.sv $rtl/recon_port_rx.sv tests/unit/ctl/kit_cells.sv tests/unit/ctl/port_tb.sv > $out/port.log 2>&1
      for seed in 1 2; do
        echo "port_tb +seed=$seed"
        $out/port/port_tb +seed=$seed | grep -E "^(random|full|FAIL|PORT)" || true
        $out/port/port_tb +seed=$seed | grep -q "PORT TEST PASS" || failed=1
      done
      ;;

    clock)
      # Build the top-level bench with the gate check bound into the clock unit
      echo "building the top-level bench with gate_check"
      files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl/#g")
      verilator $flags -Wno-UNOPTFLAT -O1 -j 4 --x-initial unique --x-assign unique --top-module recon_tb \
        -Mdir $out/clock -o clock_tb \
        $rtl/models/fakeram7_128x64.sv $rtl/models/fakeram7_64x256.sv $rtl/models/fakeram_256x128.sv \
        tests/unit/ctl/kit_cells.sv $files tests/unit/ctl/gate_check.sv \
        tb/recon_tb.sv tb/recon_tb_axi.sv tb/recon_tb_ahb.sv > $out/clock.log 2>&1

      # Check the gates cycle by cycle while inter MBs run, then through the idle run,
      # where every gate must stay shut for 4,000 of its 5,000 idle cycles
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
