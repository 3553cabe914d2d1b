#!/usr/bin/env bash
# The project's test command (make test), which CI runs.
# Scope: the reference model, the function groups of sign-off at both levels,
# the four-state reset check and its random-start run, each level through
# placement with its early sign-off, the floorplan and scan-target check, and
# the equivalence with the RTL of each level's placed netlist and of the top's
# synthesis netlist. The builds to GDS, the checks of the final layouts and the
# checks' bad inputs belong to make signoff.
#
# Each step prints PASS, FAIL or MISS with its time; logs go to
# build/ci/NAME.log. The exit status is 1 when any step failed.
#
# Schedule on CI's four cores. The top's mutants check is the longest step
# (about 1,000 s): it starts first, with all cores but one (-j 3 on four). Every
# other step runs at a lower priority (nice 10), so that it takes the cores
# that the mutants check leaves idle in its single-threaded parts:
#   lane 1  top-mutants
#   lane 2  top-function (lock, design, bench, coverage), then slice-function
#   lane 3  model-test, reset-x, reset-random, then the layout steps in their order; the
#           slice's early sign-off runs beside the slice views and the top's
#           placement
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
results=build/ci/results.txt
rm -f "$results"
start_all=$SECONDS

# Listed misses: a step that fails for a known reason of the design, one a line
# in tests/misses.txt as "STEP reason". Such a step still runs and prints MISS
# with its reason, and does not fail the run. A listed step that passes fails
# the run, so that the list is kept up to date.
listed_reason() {
  grep -E "^$1[[:space:]]" tests/misses.txt 2>/dev/null | sed -E "s/^$1[[:space:]]+//"
}

# One step: a name and a command; its output goes to build/ci/NAME.log, and
# its outcome to build/ci/results.txt, so that steps in the background count
step() {
  local name="$1"
  shift
  local start=$SECONDS
  local reason
  reason="$(listed_reason "$name")"
  if "$@" > "build/ci/$name.log" 2>&1; then
    if [ -n "$reason" ]; then
      echo "FAIL $name ($((SECONDS - start)) s): passes but is listed in tests/misses.txt"
      echo "FAIL $name" >> "$results"
    else
      echo "PASS $name ($((SECONDS - start)) s)"
      echo "PASS $name" >> "$results"
    fi
  elif [ -n "$reason" ]; then
    echo "MISS $name ($((SECONDS - start)) s), listed: $reason"
    tail -n 10 "build/ci/$name.log" | sed 's/^/    /'
    echo "MISS $name" >> "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
    echo "FAIL $name" >> "$results"
  fi
}

# A step in the background; its lines are printed once it has ended
background_pids=""
background_names=""
step_in_background() {
  local name="$1"
  step "$@" > "build/ci/$name.out" 2>&1 &
  background_pids="$background_pids $!"
  background_names="$background_names $name"
}

# Lower priority for every step but the top's mutants check
low="nice -n 10"

# Lane 1: the top's mutants check, with all cores but one (three on CI's four)
mutant_jobs=$(( $(nproc) - 1 ))
if [ "$mutant_jobs" -lt 1 ]; then
  mutant_jobs=1
fi
step_in_background top-mutants signoff run signoff/atc_top.toml \
  --only mutants -j "$mutant_jobs" --out build/ci/top_mutants

# Lane 2: the top's other function checks, then the slice's. The slice is
# tested where it stands by the top's bench, so its own run leaves out bench,
# whose twelve runs the top's step already makes.
function_lane() {
  step top-function $low signoff run signoff/atc_top.toml \
    --only lock,design,bench,coverage -j 1 --out build/ci/top_function
  step slice-function $low signoff run signoff/atc_slice.toml \
    --only lock,design,coverage,mutants -j 1 --out build/ci/slice_function
}
function_lane > build/ci/function-lane.out 2>&1 &
background_pids="$background_pids $!"
background_names="$background_names function-lane"

# Lane 3: reference model and four-state reset check of the RTL
step model-test $low make model-test
step reset-x $low make check-reset-x

# The same bench from random register values
step reset-random $low make reset-random

# Slice through placement
step slice-place $low make slice-place

# The slice's checks of its placement: floorplan and scan targets and
# equivalence of the placed netlist. Both are make targets, and so run before
# the next make call, since two make calls at once would both rewrite the
# stamps of the slice's stages.
step slice-floorplan-targets $low make check-floorplan-slice
step slice-eqcheck-place $low make eqcheck-slice-place

# Early sign-off of the placed DEF, which reads the DEF alone, beside the
# slice views and the top's placement
step_in_background slice-early $low signoff run signoff/atc_slice.toml \
  --early build/flow_slice/atc_slice_3_place.def --out build/ci/slice_early

# The top is placed on the slice's abstract and timing views, which are
# written from the slice's final layout; the slice's later stages run here
# for that alone
step slice-views $low make slice-views

# Top through placement: floorplan and scan targets, early sign-off of the
# placed DEF, equivalence of the netlist that placement starts from and of the
# placed netlist. The synthesis proof takes seconds and tells a fault of
# synthesis from one of the top's placement hooks.
step top-place $low make top-place
step top-floorplan-targets $low make check-floorplan-top
step top-early $low signoff run signoff/atc_top.toml \
  --early build/flow_top/atc_top_place.def --out build/ci/top_early
step top-eqcheck-synth $low make eqcheck-top-views
step top-eqcheck-place $low make eqcheck-top-place

# Background lanes: wait for them and print their lines
for pid in $background_pids; do
  wait "$pid"
done
for name in $background_names; do
  cat "build/ci/$name.out"
done

# Every step of the list has an outcome
for name in model-test top-mutants top-function slice-function reset-x reset-random slice-place \
  slice-floorplan-targets slice-eqcheck-place slice-early slice-views top-place \
  top-floorplan-targets top-early top-eqcheck-synth top-eqcheck-place; do
  if ! grep -q " $name\$" "$results"; then
    echo "FAIL $name: it ended without an outcome"
    echo "FAIL $name" >> "$results"
  fi
done

# Count
passed=$(grep -c '^PASS' "$results")
missed=$(grep -c '^MISS' "$results")
failed=$(grep -c '^FAIL' "$results")
failures=$(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')
echo "failed steps: ${failures:-none}"
echo "test command: $((SECONDS - start_all)) s"
echo "$passed passed, $missed listed misses, $failed failed"
test "$failed" -eq 0
