#!/bin/sh
# Unit bench of release 1.4's SRAM clock gates (recon_sram_128x64, recon_sram_64x256, recon_sram_256x128)
# Run from the repository root. RTL names the source folder, by default the
# patched copy that make lowpower-source writes; OUT names the build folder.
# The verdict lines are run.sh's, so tests/mutants/kill.sh reads both alike.
# The bench runs in poppy, not Verilator: the macro model's rule (read data
# unknown after an edge with ce low) is an X, which two states cannot show.
set -e
rtl=${RTL:-build/recon_lowpower/rtl}
out=${OUT:-build/unit-lowpower}
benches=${*:-sram_gate}
sim4=${SIM4_RUN:-poppy sim --seed 1 -nospecify}
mkdir -p $out
failed=0

# Releases 1.0 to 1.3 clock the macros freely: the bench is for the patched copy only
if ! grep -q ce_q $rtl/recon_sram_128x64.sv 2>/dev/null; then
  echo "run_lowpower: $rtl/recon_sram_128x64.sv has no ce_q; run make lowpower-source or set RTL"
  exit 2
fi

for bench in $benches; do
  case $bench in
    sram_gate)
      files="$rtl/recon_icg.sv $rtl/recon_sram_128x64.sv $rtl/recon_sram_64x256.sv $rtl/recon_sram_256x128.sv
        $rtl/models/fakeram7_128x64.sv $rtl/models/fakeram7_64x256.sv $rtl/models/fakeram_256x128.sv
        tests/unit/ctl/kit_cells.sv tests/unit/ctl/sram_gate_tb.sv"
      # Elaborate once, so that a broken source stops the run before any verdict
      echo "building sram_gate_tb from $rtl"
      if ! $sim4 --lint-only --timescale 1ns/1ps --top sram_gate_tb $files > $out/sram_gate.log 2>&1; then
        tail -20 $out/sram_gate.log
        echo "run_lowpower: build of sram_gate_tb failed, log $out/sram_gate.log"
        exit 2
      fi

      # Each seed draws its own data and random accesses
      for seed in 1 2 3; do
        echo "sram_gate_tb +seed=$seed"
        $sim4 --threads 1 --timescale 1ns/1ps --top sram_gate_tb $files +seed=$seed > $out/sram_gate_seed$seed.log 2>&1 || true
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
