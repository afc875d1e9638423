#!/bin/sh
# Control-plane unit benches on release 1.6's patched copy (make compact-source)
# Run from the repository root. Arguments pick benches: clock, port and
# read_word (default: all three). The benches are those of
# tests/unit/ctl/run_wide.sh, run on release 1.6's source folder, bench folder,
# file list and macro models; release 1.6's SRAM gate bench is
# tests/unit/ctl/run_lowpower.sh's. RTL, TB and OUT as in run_wide.sh.
rtl=${RTL:-build/recon_compact/rtl}
RTL=$rtl TB=${TB:-build/recon_compact/tb} OUT=${OUT:-build/unit-compact} DESIGN=eco/compact/design.json \
  MODELS="$rtl/models/fakeram7_128x64.sv $rtl/models/fakeram7_64x256.sv $rtl/models/fakeram_256x128.sv" \
  exec sh tests/unit/ctl/run_wide.sh ${*:-clock port read_word}
