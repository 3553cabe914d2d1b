#!/bin/bash
# Writes the hand-off manifest to stdout: each view with its size, SHA-256 and
# the run and commit that built it, each read-back's result, the views'
# clock-to-output, the sessions that wrote the timing views, the pin maps by
# edge, and the set-up files if the set-up target made them.
#   manifest.sh DIR VIEW...   (views relative to DIR)
# HANDOFF_RUN, HANDOFF_COMMIT, SLICE_FINAL and TOP_FINAL describe the run.
set -eu
dir=$1
shift

# Run
echo "# Hand-off views of atc_slice and atc_top; written by make handoff"
echo "# manifest run $HANDOFF_RUN, commit $HANDOFF_COMMIT"
echo "# atc_slice final layout: $SLICE_FINAL"
echo "# atc_top final layout: $TOP_FINAL"
echo

# Views
echo "== views"
printf '%-26s %12s  %-64s  %s\n' file bytes sha256 built-by
for view in "$@"; do
  path=$dir/$view
  if [ ! -s "$path" ]; then
    echo "manifest.sh: $path is missing or empty" >&2
    exit 1
  fi
  size=$(stat -c %s "$path")
  sum=$(sha256sum "$path" | cut -d' ' -f1)
  built="not recorded"
  if [ -f "$path.built" ]; then
    built=$(cat "$path.built")
  fi
  printf '%-26s %12s  %-64s  %s\n' "$view" "$size" "$sum" "$built"
done
echo

# Read-backs
echo "== read-backs"
for result in "$dir"/readback/*.txt; do
  echo "$(basename "$result" .txt):"
  sed 's/^/  /' "$result"
done
echo

# Clock-to-output
echo "== clock-to-output"
grep -v '^#' "$dir/clock_to_output.txt" | sed "s|$dir/||"
echo

# Sessions of the timing views
echo "== view sessions"
grep -v '^#' "$dir/view_sessions.txt" | sed "s|$dir/||"
echo

# Pin maps by edge
echo "== pin maps"
for map in "$dir"/pins/*.txt; do
  printf '%-26s %12s  %s\n' "pins/$(basename "$map")" "$(stat -c %s "$map")" "$(sha256sum "$map" | cut -d' ' -f1)"
  grep '^# [a-z]*: [0-9]* pins' "$map" | sed 's/^# /  /'
done
echo

# Set-up files for the next blocks
echo "== setup"
if [ -d "$dir/setup" ]; then
  for file in "$dir"/setup/*; do
    printf '%-26s %12s  %s\n' "setup/$(basename "$file")" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
else
  echo "none: no set-up target is named (HANDOFF_SETUP_TARGET)"
fi
