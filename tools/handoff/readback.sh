#!/bin/bash
# Reads one hand-off view back with the tool that consumes it, and judges the
# session: exit 0 and "PASS" only when the tool exits 0 and its log passes
# tools/handoff/check_log.sh (no warning or error once the view is read).
#
#   readback.sh lef-lib LOG TECH_LEF LEF LIB CELL     OpenROAD: abstract and timing view
#   readback.sh netlist LOG "LIBS" NETLIST TOP SPEF   OpenSTA: netlist linked, SPEF read
#   readback.sh sdc     LOG "LIBS" NETLIST TOP SDC    OpenSTA: SDC read on the linked netlist
#   readback.sh gds     LOG GDS TOP LEF "EMPTY_OK"    KLayout: layout loaded
#
# OPENROAD, STA and PYTHON_EXE name the programs.
set -u
here=$(dirname "$0")
kind=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

# One session of the consuming tool
case $kind in
  lef-lib)
    TECH_LEF=$1 LEF=$2 LIB=$3 CELL=$4 \
      ${OPENROAD:-openroad} -no_splash -no_init -threads 1 -exit "$here/read_lef_lib.tcl" > "$log" 2>&1
    status=$?
    ;;
  netlist)
    LIB_FILES=$1 NETLIST=$2 TOP=$3 SPEF=$4 \
      ${STA:-sta} -no_splash -no_init -threads 1 -exit "$here/read_netlist.tcl" > "$log" 2>&1
    status=$?
    ;;
  sdc)
    LIB_FILES=$1 NETLIST=$2 TOP=$3 SDC=$4 \
      ${STA:-sta} -no_splash -no_init -threads 1 -exit "$here/read_sdc.tcl" > "$log" 2>&1
    status=$?
    ;;
  gds)
    # KLayout's reader prints no marker lines, so its own exit and PASS line decide
    ${PYTHON_EXE:-python3} "$here/read_gds.py" --gds "$1" --top "$2" --lef "$3" --empty-ok $4 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
      grep '^read-back:\|^PASS' "$log"
      exit 0
    fi
    echo "FAIL $log (exit $status):"
    grep -v '^read-back:' "$log" | tail -3
    exit 1
    ;;
  *)
    echo "readback.sh: unknown kind $kind"
    exit 2
    ;;
esac

# The tool's exit, then its log
if [ $status -ne 0 ]; then
  echo "FAIL $log (exit $status):"
  grep -i -E '^\[?(error|warning)' "$log" | tail -3
  exit 1
fi
bash "$here/check_log.sh" "$log"
