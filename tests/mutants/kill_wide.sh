#!/bin/sh
# Show that a unit bench kills a sign-off mutant of release 1.7
# Usage: tests/mutants/kill_wide.sh ID, run from the repository root. ID is
# the mutant's number in the draw of signoff/recon_wide.toml. As
# tests/mutants/kill.sh does for releases 1.0 to 1.6, the script applies the
# mutant's change to a copy of release 1.7's patched RTL (SRC, by default
# build/recon_wide/rtl, which make wide-source writes), runs the unit bench of
# tests/unit/ctl/run_wide.sh on the clean RTL (it must pass) and on the copy
# (it must fail). OUT names the build folder. Release 1.7's draw leaves four
# survivors: 7, 96 and 26 in code that release 1.7 left as release 1.6 had
# it, and 93 in the read word's load (the read word mend of eco/compact/rtl).
set -u
id=${1:?usage: kill_wide.sh ID}
out=${OUT:-build/mutants-wide}/$id
src=${SRC:-build/recon_wide/rtl}
runner=tests/unit/ctl/run_wide.sh

# Look up the change: file, line, text on that line, its replacement, bench
case $id in
  7)
    # u_clkrst.u_icg_mc.enable stuck at 1 (release 1.0's mutant 7)
    file=recon_clkrst.sv; line=80; old="enable_mc | core_rst"; new="1'b1"; bench=clock ;;
  96)
    # u_port_r.tail_q inverted in '~tail_q' (release 1.0's mutant 95)
    file=recon_port_rx.sv; line=84; old="~tail_q"; new="tail_q"; bench=port ;;
  93)
    # '~read_ack_q' inverted where u_ahb.u_core.read_data_q loads: the word
    # then loads while the acknowledge is up, not where it rises
    file=recon_ahb_core.sv; line=110; old="~read_ack_q"; new="read_ack_q"; bench=read_word ;;
  26)
    # u_cb1.u_icg.enable stuck at 1 (release 1.6's mutant 25): the macro is clocked every cycle
    file=recon_sram_128x64.sv; line=29; old="ce | ce_q"; new="1'b1"; bench=sram_gate ;;
  swap)
    # An equal change in the same line, for the script's own bad case: no bench can kill it
    file=recon_sram_128x64.sv; line=29; old="ce | ce_q"; new="ce_q | ce"; bench=sram_gate ;;
  *)
    echo "kill $id: no such mutant of release 1.7 in this script"; exit 1 ;;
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
