# Equivalence of the synthesized, placed and final netlists with the RTL, by eqcheck
#
#   make eqcheck-slice          slice synthesis netlist
#   make eqcheck-slice-place    slice placed netlist, scan chains stitched
#   make eqcheck-slice-final    slice final routed netlist
#   make eqcheck-top            top synthesis netlist of CI, slices as black boxes
#   make eqcheck-top-views      top synthesis netlist on the slice views
#   make eqcheck-top-place      top placed netlist, slices as black boxes
#   make eqcheck-top-final      top final routed netlist, slices as black boxes
#   make eqcheck-bad            each check on a copy with one gate changed, and each guard
#                               of check.py on a bad input; passes when all fail
#
# The targets need the variables of tools/slice.mk and tools/top.mk, which the
# top-level Makefile includes. They are read in recipes only, since this file
# is read first; the layout results, which are prerequisites, are named below.
# Each check runs eqcheck on EQCHECK_THREADS threads; only its exit 0 passes.

EQCHECK_DIR       = build/eqcheck

# Layout results, named here because prerequisites are expanded when this file
# is read, before tools/slice.mk and tools/top.mk; each recipe checks that they
# equal SLICE_RES and TOP_RESULTS
EQCHECK_SLICE_RES = build/flow_slice/results/asap7/atc_slice/base
EQCHECK_TOP_RES   = build/flow_top/results/asap7/atc_top/base
EQCHECK_SAME_RES  = test "$(EQCHECK_SLICE_RES)" = "$(SLICE_RES)" && test "$(EQCHECK_TOP_RES)" = "$(TOP_RESULTS)"
EQCHECK_BAD_DIR   = $(EQCHECK_DIR)/bad
EQCHECK_THREADS  ?= 3
EQCHECK_BUDGET_S ?= 1800
EQCHECK_LAYPNR   ?= /usr/local/bin/laypnr

EQCHECK_RUN = python3 tools/eqcheck/check.py --threads $(EQCHECK_THREADS) --budget-s $(EQCHECK_BUDGET_S)
EQCHECK_BAD_GATE = python3 tests/cases/bad_gate.py

# Failing cases invert the driver of an output port (port). An inner XOR2 made
# XNOR2 (xor) in the slice synthesis netlist ended as no answer, exit 2, after
# 638 s of a 900 s budget, and after 821 s with the reset rst_n=0 named: no
# relation between the registers was found. Exit 2 fails a check, so such a
# fault cannot pass, but it gives no trace.
EQCHECK_FAULT ?= port

# Slice: one clock; the SRAMs compared at their pins
EQCHECK_SLICE = --top atc_slice --rtl $(SLICE_RTL) --lib $(SLICE_SYN_LIBS) $(SLICE_MACRO_LIBS) --clock clk

# Layout netlists: scan flops act as plain flops with scan_en at 0, and the
# scan outputs, which the stitched chains drive, are off both designs
EQCHECK_SCAN = --constant scan_en=0 --remove-port scan_out

# Netlist of a layout and its copy without scan_out, by laypnr
EQCHECK_WRITE = $(EQCHECK_LAYPNR) -exit tools/eqcheck/write_netlist.tcl

EQCHECK_PLACE_DIR = $(EQCHECK_DIR)/slice_place
EQCHECK_PLACE_NETLIST = $(EQCHECK_PLACE_DIR)/atc_slice_3_place.v
EQCHECK_PLACE_COPY = $(EQCHECK_PLACE_DIR)/atc_slice_3_place_no_scan_out.v

EQCHECK_FINAL_DIR = $(EQCHECK_DIR)/slice_final
EQCHECK_FINAL_NETLIST = $(EQCHECK_FINAL_DIR)/atc_slice_6_final.v
EQCHECK_FINAL_COPY = $(EQCHECK_FINAL_DIR)/atc_slice_6_final_no_scan_out.v

EQCHECK_TOP_PLACE_DIR = $(EQCHECK_DIR)/top_place
EQCHECK_TOP_PLACE_NETLIST = $(EQCHECK_TOP_PLACE_DIR)/atc_top_3_place.v
EQCHECK_TOP_PLACE_COPY = $(EQCHECK_TOP_PLACE_DIR)/atc_top_3_place_no_scan_out.v

EQCHECK_TOP_FINAL_DIR = $(EQCHECK_DIR)/top_final
EQCHECK_TOP_FINAL_NETLIST = $(EQCHECK_TOP_FINAL_DIR)/atc_top_6_final.v
EQCHECK_TOP_FINAL_COPY = $(EQCHECK_TOP_FINAL_DIR)/atc_top_6_final_no_scan_out.v

# Top: two clocks; the slices compared at their pins
EQCHECK_TOP = --top atc_top --rtl $(TOP_RTL) rtl/atc_slice.sv --blackbox atc_slice \
              --lib $(TOP_LIBS) --clock clk msg_clk

# ------------------------------------------------------------------------------
# Slice synthesis netlist

.PHONY: eqcheck-slice eqcheck-slice-bad
eqcheck-slice: slice-synth
	$(EQCHECK_RUN) $(EQCHECK_SLICE) --work $(EQCHECK_DIR)/slice \
	  --netlist $(SLICE_SYN)/atc_slice.v --stages $(SLICE_SYN)/stages

eqcheck-slice-bad: slice-synth
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(SLICE_SYN)/atc_slice.v $(EQCHECK_BAD_DIR)/atc_slice.v
	$(EQCHECK_RUN) $(EQCHECK_SLICE) --work $(EQCHECK_DIR)/slice_bad --expect different \
	  --netlist $(EQCHECK_BAD_DIR)/atc_slice.v --stages $(SLICE_SYN)/stages

# ------------------------------------------------------------------------------
# Slice placed netlist, written from the layout

$(EQCHECK_PLACE_COPY): $(EQCHECK_SLICE_RES)/3_place.odb tools/eqcheck/write_netlist.tcl
	$(EQCHECK_SAME_RES)
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST=$(EQCHECK_PLACE_NETLIST) NETLIST_COPY=$@ REMOVE_PORTS=scan_out \
	  $(EQCHECK_WRITE) > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

.PHONY: eqcheck-slice-place eqcheck-slice-place-bad
eqcheck-slice-place: $(EQCHECK_PLACE_COPY)
	$(EQCHECK_RUN) $(EQCHECK_SLICE) $(EQCHECK_SCAN) --work $(EQCHECK_PLACE_DIR)/check \
	  --netlist $(EQCHECK_PLACE_COPY)

eqcheck-slice-place-bad: $(EQCHECK_PLACE_COPY)
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(EQCHECK_PLACE_COPY) $(EQCHECK_BAD_DIR)/atc_slice_3_place.v
	$(EQCHECK_RUN) $(EQCHECK_SLICE) $(EQCHECK_SCAN) --work $(EQCHECK_PLACE_DIR)/check_bad \
	  --expect different --netlist $(EQCHECK_BAD_DIR)/atc_slice_3_place.v

# ------------------------------------------------------------------------------
# Slice final netlist: routed, clock tree and hold buffers in, scan stitched

$(EQCHECK_FINAL_COPY): $(EQCHECK_SLICE_RES)/6_final.odb tools/eqcheck/write_netlist.tcl
	$(EQCHECK_SAME_RES)
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST=$(EQCHECK_FINAL_NETLIST) NETLIST_COPY=$@ REMOVE_PORTS=scan_out \
	  $(EQCHECK_WRITE) > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

.PHONY: eqcheck-slice-final eqcheck-slice-final-bad
eqcheck-slice-final: $(EQCHECK_FINAL_COPY)
	$(EQCHECK_RUN) $(EQCHECK_SLICE) $(EQCHECK_SCAN) --work $(EQCHECK_FINAL_DIR)/check \
	  --netlist $(EQCHECK_FINAL_COPY)

eqcheck-slice-final-bad: $(EQCHECK_FINAL_COPY)
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(EQCHECK_FINAL_COPY) $(EQCHECK_BAD_DIR)/atc_slice_6_final.v
	$(EQCHECK_RUN) $(EQCHECK_SLICE) $(EQCHECK_SCAN) --work $(EQCHECK_FINAL_DIR)/check_bad \
	  --expect different --netlist $(EQCHECK_BAD_DIR)/atc_slice_6_final.v

# ------------------------------------------------------------------------------
# Top synthesis netlists: CI's, with the slice as a black box by its RTL
# ports, and the one on the slice views

.PHONY: eqcheck-top eqcheck-top-bad eqcheck-top-views
eqcheck-top: top-synth-ci
	$(EQCHECK_RUN) $(EQCHECK_TOP) --work $(EQCHECK_DIR)/top \
	  --netlist $(TOP_CI_SYN)/atc_top.v --stages $(TOP_CI_SYN)/stages

eqcheck-top-bad: top-synth-ci
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(TOP_CI_SYN)/atc_top.v $(EQCHECK_BAD_DIR)/atc_top.v
	$(EQCHECK_RUN) $(EQCHECK_TOP) --work $(EQCHECK_DIR)/top_bad --expect different \
	  --netlist $(EQCHECK_BAD_DIR)/atc_top.v --stages $(TOP_CI_SYN)/stages

eqcheck-top-views: top-synth
	$(EQCHECK_RUN) $(EQCHECK_TOP) --work $(EQCHECK_DIR)/top_views \
	  --netlist $(TOP_SYN)/atc_top.v --stages $(TOP_SYN)/stages

# ------------------------------------------------------------------------------
# Top placed netlist: the top's hooks have swapped the scan flops, buffered the
# pass-through bus, moved the slices' rst_n to a root of its own, stitched the
# chains and taken the paired repeaters off the DMA wires. Settings as
# eqcheck-top-final. The file has no rule here: the top's placement is made by
# top-place in tools/top.mk.

$(EQCHECK_TOP_PLACE_COPY): $(EQCHECK_TOP_RES)/3_place.odb tools/eqcheck/write_netlist.tcl
	$(EQCHECK_SAME_RES)
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST=$(EQCHECK_TOP_PLACE_NETLIST) NETLIST_COPY=$@ REMOVE_PORTS=scan_out \
	  $(EQCHECK_WRITE) > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

.PHONY: eqcheck-top-place eqcheck-top-place-bad
eqcheck-top-place: $(EQCHECK_TOP_PLACE_COPY)
	$(EQCHECK_RUN) $(EQCHECK_TOP) $(EQCHECK_SCAN) --work $(EQCHECK_TOP_PLACE_DIR)/check \
	  --netlist $(EQCHECK_TOP_PLACE_COPY)

eqcheck-top-place-bad: $(EQCHECK_TOP_PLACE_COPY)
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(EQCHECK_TOP_PLACE_COPY) $(EQCHECK_BAD_DIR)/atc_top_3_place.v
	$(EQCHECK_RUN) $(EQCHECK_TOP) $(EQCHECK_SCAN) --work $(EQCHECK_TOP_PLACE_DIR)/check_bad \
	  --expect different --netlist $(EQCHECK_BAD_DIR)/atc_top_3_place.v

# ------------------------------------------------------------------------------
# Top final netlist: slices compared at their pins, the top's own chains
# stitched. scan_out has all 36 bits off both designs, since the reference
# takes off whole ports only: the eight slices' scan_out pins, which drive
# scan_out[31:0], are not compared here. The file has no rule here: the top's
# layout is made by top-final in tools/top.mk.

$(EQCHECK_TOP_FINAL_COPY): $(EQCHECK_TOP_RES)/6_final.odb tools/eqcheck/write_netlist.tcl
	$(EQCHECK_SAME_RES)
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST=$(EQCHECK_TOP_FINAL_NETLIST) NETLIST_COPY=$@ REMOVE_PORTS=scan_out \
	  $(EQCHECK_WRITE) > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

.PHONY: eqcheck-top-final eqcheck-top-final-bad
eqcheck-top-final: $(EQCHECK_TOP_FINAL_COPY)
	$(EQCHECK_RUN) $(EQCHECK_TOP) $(EQCHECK_SCAN) --work $(EQCHECK_TOP_FINAL_DIR)/check \
	  --netlist $(EQCHECK_TOP_FINAL_COPY)

eqcheck-top-final-bad: $(EQCHECK_TOP_FINAL_COPY)
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(EQCHECK_TOP_FINAL_COPY) $(EQCHECK_BAD_DIR)/atc_top_6_final.v
	$(EQCHECK_RUN) $(EQCHECK_TOP) $(EQCHECK_SCAN) --work $(EQCHECK_TOP_FINAL_DIR)/check_bad \
	  --expect different --netlist $(EQCHECK_BAD_DIR)/atc_top_6_final.v

# ------------------------------------------------------------------------------
# Failing cases of check.py's own guards, on the slice synthesis netlist:
# a netlist with an instance that eqcheck drops, and a port to remove that the
# design lacks. Each target passes when check.py fails for that reason.

.PHONY: eqcheck-drop-bad eqcheck-port-bad
eqcheck-drop-bad: slice-synth
	mkdir -p $(EQCHECK_BAD_DIR)
	$(EQCHECK_BAD_GATE) tap $(SLICE_SYN)/atc_slice.v $(EQCHECK_BAD_DIR)/atc_slice_tap.v
	! $(EQCHECK_RUN) $(EQCHECK_SLICE) --work $(EQCHECK_DIR)/drop_bad \
	  --netlist $(EQCHECK_BAD_DIR)/atc_slice_tap.v --stages $(SLICE_SYN)/stages
	grep "problem: eqcheck dropped instances" $(EQCHECK_DIR)/drop_bad/result.txt

eqcheck-port-bad: slice-synth
	mkdir -p $(EQCHECK_DIR)/port_bad
	! $(EQCHECK_RUN) $(EQCHECK_SLICE) --remove-port no_such_port --work $(EQCHECK_DIR)/port_bad \
	  --netlist $(SLICE_SYN)/atc_slice.v > $(EQCHECK_DIR)/port_bad/check.log 2>&1
	grep "remove-port names no output" $(EQCHECK_DIR)/port_bad/check.log

# ------------------------------------------------------------------------------
# All checks, and all failing cases

.PHONY: eqcheck eqcheck-bad
eqcheck: eqcheck-slice eqcheck-slice-place eqcheck-slice-final eqcheck-top eqcheck-top-place \
         eqcheck-top-final
eqcheck-bad: eqcheck-slice-bad eqcheck-slice-place-bad eqcheck-slice-final-bad eqcheck-top-bad \
             eqcheck-top-place-bad eqcheck-top-final-bad eqcheck-drop-bad eqcheck-port-bad
