#!/bin/bash
# Judges the log of a read-back session: it passes only when the session
# reached "== read-back done" and printed no error or warning after the line
# "== hand-off views", where the hand-off's own files are read.
#   check_log.sh LOG
set -u
log=$1

# The session ran to its end
if ! grep -q '^== read-back done' "$log"; then
  echo "FAIL $log: the read-back did not finish"
  exit 1
fi

# Messages after the kit's files are read
after=$(sed -n '/^== hand-off views/,$p' "$log")
if [ -z "$after" ]; then
  echo "FAIL $log: no line '== hand-off views'"
  exit 1
fi
problems=$(echo "$after" | grep -i -E '^\[(WARNING|ERROR)|^(Warning|Error)' || true)
if [ -n "$problems" ]; then
  echo "FAIL $log:"
  echo "$problems" | head -10
  exit 1
fi

grep '^read-back:' "$log"
echo "PASS $log"
