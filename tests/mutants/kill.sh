#!/bin/sh
# Show that a unit bench kills a sign-off mutant
# Usage: tests/mutants/kill.sh ID, run from the repository root. The script
# applies the mutant's change to a copy of the RTL, as the sign-off mutant
# report gives it, runs the unit bench on the clean RTL (it must pass) and on
# the copy (it must fail). OUT names the build folder. RELEASE picks the
# sign-off configuration whose mutant numbers ID follows (1.0 by default,
# 1.1 for signoff/recon_eco1.toml, 1.4 for signoff/recon_lowpower.toml, 1.5
# for signoff/recon_fast.toml and 1.6 for signoff/recon_compact.toml, whose
# draw on the mended RTL is its own: 7, 94 and 97 run on
# tests/unit/ctl/run_compact.sh) and SRC its source folder (rtl by default, the patched copy build/recon_eco1/rtl for
# 1.1, build/recon_lowpower/rtl for 1.4, build/recon_fast/rtl for 1.5,
# build/recon_compact/rtl for 1.6).
set -u
id=${1:?usage: kill.sh ID}
out=${OUT:-build/mutants}/$id
release=${RELEASE:-1.0}
src=${SRC:-rtl}
runner=tests/unit/ctl/run.sh

# Look up the change: file, line, text on that line, its replacement, bench
case $release/$id in
  1.0/7)
    # u_clkrst.u_icg_mc.enable stuck at 1
    file=recon_clkrst.sv; line=80; old="enable_mc | core_rst"; new="1'b1"; bench=clock ;;
  1.0/95)
    # u_port_r.tail_q inverted in '~tail_q'
    file=recon_port_rx.sv; line=79; old="~tail_q"; new="tail_q"; bench=port ;;
  1.0/swap)
    # An equal change, for the script's own bad case: no bench can kill it
    file=recon_port_rx.sv; line=79; old="~tail_q"; new="~(tail_q)"; bench=port ;;
  1.1/23)
    # u_ahb.u_core.attr_ack_q inverted in '~attr_ack_q', in the logic of u_ahb.u_core.attr_valid_q
    file=recon_ahb_core.sv; line=113; old="~attr_ack_q"; new="attr_ack_q"; bench=ahb_core
    runner=tests/unit/ctl/run_eco1.sh ;;
  1.1/swap)
    # An equal change in the same line, for the script's own bad case
    file=recon_ahb_core.sv; line=113; old="~attr_ack_q"; new="~(attr_ack_q)"; bench=ahb_core
    runner=tests/unit/ctl/run_eco1.sh ;;
  1.6/7)
    # u_clkrst.u_icg_mc.enable stuck at 1 (release 1.0's mutant 7), in release 1.6's draw on the mended RTL
    file=recon_clkrst.sv; line=80; old="enable_mc | core_rst"; new="1'b1"; bench=clock
    runner=tests/unit/ctl/run_compact.sh ;;
  1.6/94)
    # '~read_ack_q' inverted where u_ahb.u_core.read_data_q loads: the word
    # then loads while the acknowledge is up, not where it rises
    file=recon_ahb_core.sv; line=110; old="~read_ack_q"; new="read_ack_q"; bench=read_word
    runner=tests/unit/ctl/run_compact.sh ;;
  1.6/97)
    # u_port_r.tail_q inverted in '~tail_q' (release 1.0's mutant 95, moved by the mends)
    file=recon_port_rx.sv; line=84; old="~tail_q"; new="tail_q"; bench=port
    runner=tests/unit/ctl/run_compact.sh ;;
  1.4/25|1.5/25|1.6/25)
    # u_cb1.u_icg.enable stuck at 1: the macro is clocked every cycle, as in release 1.3
    file=recon_sram_128x64.sv; line=29; old="ce | ce_q"; new="1'b1"; bench=sram_gate
    runner=tests/unit/ctl/run_lowpower.sh ;;
  1.4/swap|1.5/swap|1.6/swap)
    # An equal change in the same line, for the script's own bad case
    file=recon_sram_128x64.sv; line=29; old="ce | ce_q"; new="ce_q | ce"; bench=sram_gate
    runner=tests/unit/ctl/run_lowpower.sh ;;
  *)
    echo "kill $id: no such mutant in this script"; exit 1 ;;
esac

# Copy the RTL and apply the change on its line alone
rm -rf $out
mkdir -p $out
cp -r $src $out/rtl
found=$(sed -n "${line}p" $src/$file | grep -F -o -- "$old" | wc -l)
if [ "$found" -ne 1 ]; then
  echo "kill $id: $src/$file:$line holds '$old' $found times, not once; the RTL has moved"
  exit 1
fi
OLD="$old" NEW="$new" awk -v n=$line 'NR == n { i = index($0, ENVIRON["OLD"]);
  $0 = substr($0, 1, i - 1) ENVIRON["NEW"] substr($0, i + length(ENVIRON["OLD"])) } { print }' \
  $src/$file > $out/rtl/$file
echo "kill $id: $src/$file:$line '$old' -> '$new'"
if diff $src/$file $out/rtl/$file; then
  echo "kill $id: the copy equals the RTL; the change was not applied"
  exit 1
fi

# Run the bench on the clean RTL, then on the copy
echo "kill $id: bench $bench on the clean RTL"
if ! RTL=$src OUT=$out/clean sh $runner $bench > $out/clean.log 2>&1; then
  tail -20 $out/clean.log
  echo "kill $id: FAIL, bench $bench fails on the clean RTL"
  exit 1
fi
echo "kill $id: bench $bench on the mutant"
if RTL=$out/rtl OUT=$out/mutant sh $runner $bench > $out/mutant.log 2>&1; then
  tail -20 $out/mutant.log
  echo "kill $id: FAIL, bench $bench passes on the mutant: not killed"
  exit 1
fi

# Count only a bench that ran to its verdict, not a build that broke
if ! grep -q "^CTL UNIT TESTS FAIL" $out/mutant.log; then
  tail -20 $out/mutant.log
  echo "kill $id: FAIL, bench $bench did not run on the mutant"
  exit 1
fi
grep -E "FAIL" $out/mutant.log | head -5
echo "kill $id: PASS, bench $bench passes on the clean RTL and fails on the mutant"
