#!/bin/sh
# CI steps in groups that run side by side, with a pass and fail count
# A step that fails is a listed miss when signoff/pending has a row whose key is
# the step's name; CI then goes on, counts it as failed and still exits 0. Any
# other failure fails CI.
#
# A group's steps run one after another. Groups run side by side, CI_JOBS at a
# time; a group with a group after its name in GROUPS starts when that group
# has ended. Steps that build the same folder stay in one group, or in groups
# that wait for each other:
# - the patched copies of releases 1.1 to 1.6 are one chain, each copied from
#   the one before, and every later step that reads one waits for the chain;
# - every make target on release 1.6's placement runs make fast-synth's
#   recipe first, which writes and then moves or removes one file in
#   build/recon_fast/synth; five such makes at once failed 4 times in 25, so
#   those steps stay in one group.
cd "$(dirname "$0")/.."

# Groups at once, and cores for each sign-off run: pinned, since the machine
# is shared. The layout keeps its own pinned thread count (COMPACT_THREADS).
CI_JOBS=${CI_JOBS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-3}

# Each step's log is build/ci/NAME.log, its verdict and seconds build/ci/NAME.result
mkdir -p build/ci
rm -f build/ci/*.result build/ci/*.group build/ci/*.steps

step() {
  name=$1
  shift
  echo "$name" >> "build/ci/$ci_group.steps"
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    verdict=PASS
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    verdict=LISTED
  else
    verdict=FAIL
  fi
  seconds=$(( $(date +%s) - start ))
  echo "$verdict $seconds" > "build/ci/$name.result"
  case $verdict in
    PASS) echo "ci: $name: PASS in $seconds s" ;;
    LISTED) echo "ci: $name: FAIL in $seconds s, listed in signoff/pending" ;;
    FAIL) echo "ci: $name: FAIL in $seconds s" ;;
  esac
}

# ---------------------------------------------------------------------------
# The groups. Add a release's steps as a group function here and a line in
# GROUPS below.

# The patched copies of releases 1.1 to 1.6, each from the one before
group_sources() {
  step eco1-source make eco1-source
  step eco2-source make eco2-source
  step lowpower-source make lowpower-source
  step fast-source make fast-source
  step compact-source make compact-source
  step wide-source make wide-source
}

# The model's tests, the unit benches and their kills of release 1.0's mutants
group_units() {
  step model python3 -m unittest discover -s model/tests
  step units make unit-tests
  step mutant-kills make mutant-kills
}

# Sign-off's function groups on the sources
group_function() {
  step signoff-function signoff run signoff/recon.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_CORES" --out build/signoff-quick
}

# Release 1.1's patched copy: the lock and its design, and the mutant kill.
# Release 1.2's configuration: the lock and its design (release 1.1's copy).
# Release 1.3's patched copy: the lock and its design.
# The benches of releases 1.1 and 1.3 give way to release 1.4's, which is
# release 1.3's bench, unchanged, on release 1.4's RTL: release 1.1's patches
# and bench are locked and unchanged, and make signoff-1.1, signoff-1.2 and
# signoff-1.3 run those benches in full.
group_eco() {
  step eco1-function signoff run signoff/recon_eco1.toml --only lock,design -j "$SIGNOFF_CORES" --out build/signoff-eco1-ci
  step eco1-mutant-kills make eco1-mutant-kills
  step margin-function signoff run signoff/recon_margin.toml --only lock,design -j "$SIGNOFF_CORES" --out build/signoff-margin-ci
  step eco2-function signoff run signoff/recon_eco2.toml --only lock,design -j "$SIGNOFF_CORES" --out build/signoff-eco2-ci
}

# Release 1.4's patched copy: the lock, its design and its bench, the faults
# that it copies from release 1.3, and the unit-bench kill of its survivor
group_lowpower() {
  step lowpower-faults make check-lowpower-faults
  step lowpower-function signoff run signoff/recon_lowpower.toml --only lock,design,bench -j "$SIGNOFF_CORES" --out build/signoff-lowpower-ci
  step lowpower-mutant-kills make lowpower-mutant-kills
}

# Release 1.5's patched copy: the lock, its design and its bench at clk
# 0.9 ns, the faults that it copies from release 1.4, and the unit-bench kill
# of its survivor
group_fast() {
  step fast-faults make check-fast-faults
  step fast-function signoff run signoff/recon_fast.toml --only lock,design,bench -j "$SIGNOFF_CORES" --out build/signoff-fast-ci
  step fast-mutant-kills make fast-mutant-kills
}

# Release 1.6's patched copy: the lock, its design and its bench at clk
# 0.9 ns, the faults that it copies from release 1.5, and the unit-bench kill
# of its survivor
group_compact() {
  step compact-faults make check-compact-faults
  step compact-function signoff run signoff/recon_compact.toml --only lock,design,bench -j "$SIGNOFF_CORES" --out build/signoff-compact-ci
  step compact-mutant-kills make compact-mutant-kills
}

# Release 1.7's patched copy: the lock, its design and its bench at clk
# 0.9 ns (the wide runs among them), the faults that it copies from release
# 1.6 and its own, the unit-bench kills of its survivors, and the LEF
# footprint check on its bad inputs
group_wide() {
  step wide-faults make check-wide-faults
  step wide-function signoff run signoff/recon_wide.toml --only lock,design,bench -j "$SIGNOFF_CORES" --out build/signoff-wide-ci
  step wide-mutant-kills make wide-mutant-kills
  step wide-lef-bad make check-wide-lef-bad
}

# Release 1.7 laid out to placement (its own netlist in release 1.5's slot),
# and its checks (the fabric reset's timing on the placement, with its bad
# cases): each make target here re-runs make wide-synth's recipe and
# the stages to placement, so they run one after another
group_layout() {
  step wide-place make wide-place
  step wide-early make wide-early
  step wide-equivalence make wide-equivalence
  step wide-flow-check make wide-flow-check
  step wide-flow-check-bad make wide-flow-check-bad
  step wide-restitch-bad make wide-restitch-bad
  step wide-power-sources make wide-check-power-sources
  step wide-fabric-reset make check-wide-fabric-reset WIDE_FABRIC_DEF=build/recon_wide/4_place.def
  step wide-fabric-reset-bad make check-wide-fabric-reset-bad WIDE_FABRIC_DEF=build/recon_wide/4_place.def
}

# Groups in the order that they take free places, the longest first: NAME,
# then the group that must end before it starts (- for none), listed above it.
# A new release adds its patched copy at the end of group_sources, a group
# function above for its sign-off steps, and a line here (NAME sources).
# Release 1.7's placement, early check and floorplan check stand in
# group_layout, one after another, since make wide-synth's recipe writes and
# moves its files as make fast-synth's does.
GROUPS='
sources   -
layout    sources
function  -
wide      sources
compact   sources
fast      sources
lowpower  sources
eco       sources
units     -
'
# ---------------------------------------------------------------------------

# Every group waits for a group listed above it, or for none
order=
for group in $(echo "$GROUPS" | awk 'NF { print $1 }'); do
  after=$(echo "$GROUPS" | awk -v g="$group" '$1 == g { print $2 }')
  case " - $order " in
    *" $after "*) order="$order $group" ;;
    *) echo "ci: group $group waits for $after, which is not listed above it in GROUPS"; exit 1 ;;
  esac
done

# Run one group in the background; build/ci/NAME.group marks its end
run_group() {
  (
    ci_group=$1
    group_start=$(date +%s)
    if command -v "group_$1" > /dev/null; then
      "group_$1"
    else
      step "group-$1" sh -c "echo 'tests/ci.sh has no function group_$1'; exit 1"
    fi
    echo "ci: group $1 ended in $(( $(date +%s) - group_start )) s"
    : > "build/ci/$1.group"
  ) &
}

# Start each group when its group before has ended and a place is free
ci_start=$(date +%s)
pending=$(echo "$GROUPS" | awk 'NF { print $1 ":" $2 }')
started=0
while :; do
  ended=$(ls build/ci/*.group 2>/dev/null | wc -l)
  left=
  for entry in $pending; do
    group=${entry%%:*}
    after=${entry#*:}
    if [ $(( started - ended )) -lt "$CI_JOBS" ] && { [ "$after" = - ] || [ -f "build/ci/$after.group" ]; }; then
      run_group "$group"
      started=$((started + 1))
    else
      left="$left $entry"
    fi
  done
  pending=$left
  [ -z "$pending" ] && break
  sleep 1
done
wait

# Tails of the failed steps' logs, then the count, in the groups' order
passed=0
failed=0
unlisted=0
for name in $(for group in $order; do cat "build/ci/$group.steps"; done); do
  # A step that left no verdict counts as an unlisted failure
  verdict=FAIL
  read verdict seconds < "build/ci/$name.result"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ "$verdict" != LISTED ] && unlisted=$((unlisted + 1))
    echo "ci: $name: FAIL$([ "$verdict" = LISTED ] && echo ', listed in signoff/pending'), the end of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed in $(( $(date +%s) - ci_start )) s, $CI_JOBS groups at once"
test "$unlisted" -eq 0
