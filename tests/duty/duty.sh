#!/bin/bash
# SRAM access and clock duty of one release, on the bench's workload and idle runs
# Usage: tests/duty/duty.sh 1.3|1.4
# Writes build/duty/<release>/duty_<test>.txt. Each test runs twice, as in
# checks/idle_power.py: the first run prints the bench's window figures, the
# second counts inside that window. Windows: idle, idle_from_ns to
# idle_to_ns; workload, workload_start_ns to workload_end_ns (the whole
# window, not idle_power's 2 us dump slice).
# DUTY_DESIGN, DUTY_HARNESS and DUTY_OUT replace the design file, the harness
# and the output folder, so that a bad input can be shown to fail.
set -u
cd "$(dirname "$0")/../.."

release=${1:-}
case "$release" in
  1.3) design=eco/eco2/design.json ;;
  1.4) design=eco/lowpower/design.json ;;
  *) echo "FAIL duty: usage: tests/duty/duty.sh 1.3|1.4"; exit 2 ;;
esac
design=${DUTY_DESIGN:-$design}
harness=${DUTY_HARNESS:-tests/duty/duty_harness.sv}
out=${DUTY_OUT:-build/duty/$release}
threads=4
mkdir -p "$out"

fail() { echo "FAIL duty $release: $*"; exit 1; }

# Build: the models, the two kit cells the RTL instantiates, the design, the bench, the harness
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design") \
  || fail "cannot read the file lists of $design"
# The cells come from checks/kit_sequential.sv without its comments, as
# checks/cell_models.py takes them: one comment reads as a Verilator pragma.
awk '/^module (DFFASRHQNx1|ICGx1)_ASAP7_75t_R /,/^endmodule/' checks/kit_sequential.sv > "$out/cells.sv"
[ "$(grep -c '^module' "$out/cells.sv")" -eq 2 ] || fail "checks/kit_sequential.sv lacks DFFASRHQNx1 or ICGx1"
echo "duty $release: building with Verilator, log $out/build.log"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 -j $threads --build-jobs $threads \
  --top-module duty_harness -Mdir "$out/obj" -o duty \
  rtl/models/*.sv "$out/cells.sv" $files "$harness" > "$out/build.log" 2>&1 \
  || { tail -5 "$out/build.log"; fail "Verilator build failed, log $out/build.log"; }

# figure LOG NAME: the value of one FIGURE line, or nothing
figure() { awk -v key="$2" '$1 == "FIGURE" && $2 == key { print $3 }' "$1" | tail -1; }

for test in workload idle; do
  case "$test" in
    workload) from_key=workload_start_ns; to_key=workload_end_ns ;;
    idle) from_key=idle_from_ns; to_key=idle_to_ns ;;
  esac

  # First run: the window
  log=$out/${test}_window.log
  echo "duty $release: +test=$test for the window, log $log"
  "$out/obj/duty" +test=$test +period_ns=1 > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" || fail "the $test run printed no BENCH PASS, log $log"
  from=$(figure "$log" $from_key)
  to=$(figure "$log" $to_key)
  [ -n "$from" ] || fail "the $test run printed no FIGURE $from_key, log $log"
  [ -n "$to" ] || fail "the $test run printed no FIGURE $to_key, log $log"

  # Second run: the counts inside the window; the bench must give the same window again
  log=$out/${test}_count.log
  echo "duty $release: +test=$test counting from $from to $to ns, log $log"
  "$out/obj/duty" +test=$test +period_ns=1 +from_ns=$from +to_ns=$to > "$log" 2>&1
  grep -q "^BENCH PASS" "$log" || fail "the counting $test run printed no BENCH PASS, log $log"
  [ "$(figure "$log" $from_key) $(figure "$log" $to_key)" = "$from $to" ] \
    || fail "the counting $test run moved its window from $from to $to ns, log $log"
  [ "$(grep -c '^DUTY u_' "$log")" -eq 18 ] || fail "the $test run printed $(grep -c '^DUTY u_' "$log") wrapper lines, not 18, log $log"
  grep -q '^DUTY mean ' "$log" || fail "the $test run printed no mean, log $log"
  zero=$(awk '$1 == "DUTY" && / counts / && $11 == 0 { print $2 }' "$log")
  [ -z "$zero" ] || fail "zero cycles counted for $(echo $zero) in the $test window, log $log"

  result=$out/duty_$test.txt
  { echo "release $release, design $design, +test=$test +period_ns=1, clk 1.000 ns"
    echo "window $from_key $from to $to_key $to ns"
    grep '^DUTY ' "$log"; } > "$result"
  echo "duty $release: $test written to $result"

  # Release 1.4 gates the clock only, so its ce counts must equal release 1.3's, cycle for cycle
  other=build/duty/1.3/duty_$test.txt
  if [ "$release" = 1.4 ] && [ -f "$other" ]; then
    if diff <(awk '/ counts /{ print $2, $11, $13 }' "$other") <(awk '/ counts /{ print $2, $11, $13 }' "$result") > "$out/${test}_vs_1.3.diff"; then
      echo "duty 1.4: $test ce counts equal release 1.3's for all 18 wrappers"
    else
      fail "$test ce counts differ from release 1.3's, see $out/${test}_vs_1.3.diff"
    fi
  fi
done
echo "PASS duty $release: workload and idle written to $out"
