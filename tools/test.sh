#!/usr/bin/env bash
# The project's test command (make test), which CI runs.
# Scope: the reference model, the function groups of sign-off at both levels,
# the four-state reset check and its random-start run, each level through
# placement with its early sign-off, the floorplan and scan-target check, and the equivalence of the
# netlists that placement reads and writes. The builds to GDS, the checks of
# the final layouts and the checks' bad inputs belong to make signoff.
#
# Each step prints PASS, FAIL or MISS with its time; logs go to
# build/ci/NAME.log. The two function sign-offs run beside the layout steps,
# since most of their time is single-threaded proofs. The exit status is 1
# when any step failed.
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

# Reference model
step model-test make model-test

# Function sign-off: lock, design files, bench, coverage and mutants of the
# top. The slice is tested where it stands by the same bench, so its own run
# leaves out bench, whose twelve runs the top's step already makes.
step_in_background top-function signoff run signoff/atc_top.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/top_function
step_in_background slice-function signoff run signoff/atc_slice.toml \
  --only lock,design,coverage,mutants --out build/ci/slice_function

# Four-state reset check of the RTL
step reset-x make check-reset-x

# The same bench from random register values
step reset-random make reset-random

# Slice through placement: floorplan and scan targets, equivalence of the
# placed netlist, early sign-off of the placed DEF
step slice-place make slice-place
step slice-floorplan-targets make check-floorplan-slice
step slice-eqcheck-place make eqcheck-slice-place
step slice-early signoff run signoff/atc_slice.toml \
  --early build/flow_slice/atc_slice_3_place.def --out build/ci/slice_early

# The top is placed on the slice's abstract and timing views, which are
# written from the slice's final layout; the slice's later stages run here
# for that alone
step slice-views make slice-views

# Top through placement: floorplan and scan targets, early sign-off of the
# placed DEF, equivalence of the netlist that placement starts from
step top-place make top-place
step top-floorplan-targets make check-floorplan-top
step top-early signoff run signoff/atc_top.toml \
  --early build/flow_top/atc_top_place.def --out build/ci/top_early
step top-eqcheck-synth make eqcheck-top-views

# Function sign-offs: wait for them and print their lines
for pid in $background_pids; do
  wait "$pid"
done
for name in $background_names; do
  cat "build/ci/$name.out"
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
