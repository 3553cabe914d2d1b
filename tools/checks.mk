# Project checks of the targets that sign-off does not measure, run with laypnr,
# poppy and Python
#
#   make -f tools/checks.mk checks                  every check below, on the current layouts
#   make -f tools/checks.mk check-floorplan-slice   placed slice: utilization, SRAMs, pins, layers, scan chains
#   make -f tools/checks.mk check-floorplan-top     placed top: slices, channels, pins, layers, taps, chain ends
#   make -f tools/checks.mk check-vt                SLVT share of the slice, the top and the whole block
#   make -f tools/checks.mk check-reset-x           four-state reset simulation of atc_top
#   make -f tools/checks.mk reset-random            the same bench from random register values
#   make -f tools/checks.mk check-scan-slice        scan flush of the routed slice netlist
#   make -f tools/checks.mk check-scan-top          scan flush of the routed top with the slice netlists
#   make -f tools/checks.mk flat-timing             flat timing across the slice boundary, SS and FF, func and shift
#   make -f tools/checks.mk local-reset-timing      report: paths and tree of the slice's local_rst_n, SS and FF
#   make -f tools/checks.mk check-ir                static IR drop per level and rail, and the sum per rail
#   make -f tools/checks.mk check-cases             each check on its bad inputs, each of which must fail
#
# The layout checks read the DEFs that the slice and top make targets leave,
# and rebuild nothing. Until the slice views exist, the top's checks take the
# stand-in abstract by command line: TOP_SLICE_LEF=build/flow_top/abstract/atc_slice.lef

FLOW_HOME ?= /opt/orfs/flow
LAYPNR    ?= /usr/local/bin/laypnr
POPPY     ?= poppy

CHECKS_OUT = build/checks

# Kit LEFs: technology first, every threshold voltage, the SRAM
CHECK_KIT_DIR  = $(FLOW_HOME)/platforms/asap7/lef
CHECK_KIT_LEFS = $(CHECK_KIT_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(CHECK_KIT_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SRAM_LEF = $(CHECK_KIT_DIR)/fakeram_256x128.lef

# Layouts under check: the placed levels, and the latest slice for the SLVT count
CHECK_SLICE_DEF    ?= build/flow_slice/atc_slice_3_place.def
CHECK_TOP_DEF      ?= build/flow_top/atc_top_place.def
CHECK_SLICE_LEF    ?= $(or $(TOP_SLICE_LEF),build/flow_slice/views/atc_slice.lef)
CHECK_VT_SLICE_DEF ?= build/flow_slice/atc_slice_6_final.def
CHECK_VT_TOP_DEF   ?= $(CHECK_TOP_DEF)

# Run a check into its log, print what it found and keep its exit code
# $(call check_run,LOG,COMMAND)
check_run = $(2) > $(1) 2>&1; status=$$?; grep -v '^\[INFO\|generated-by' $(1); exit $$status

# ------------------------------------------------------------------------------
# Floorplan and scan targets

CHECK_SLICE_FLOORPLAN = CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_SRAM_LEF)" \
  $(LAYPNR) -threads 1 -exit checks/floorplan_slice.tcl
CHECK_TOP_FLOORPLAN = CHECK_LEFS="$(CHECK_KIT_LEFS) $(CHECK_SLICE_LEF)" \
  $(LAYPNR) -threads 1 -exit checks/floorplan_top.tcl

.PHONY: check-floorplan-slice check-floorplan-top
check-floorplan-slice:
	mkdir -p $(CHECKS_OUT)
	$(call check_run,$(CHECKS_OUT)/floorplan_slice.log,\
	  CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_CONFIG=flow/atc_slice/config.mk $(CHECK_SLICE_FLOORPLAN))

check-floorplan-top:
	mkdir -p $(CHECKS_OUT)
	$(call check_run,$(CHECKS_OUT)/floorplan_top.log,\
	  CHECK_DEF=$(CHECK_TOP_DEF) CHECK_CONFIG=flow/atc_top/config.mk $(CHECK_TOP_FLOORPLAN))

# ------------------------------------------------------------------------------
# SLVT share

CHECK_VT = python3 checks/vt_share.py \
  --lef $(filter-out %tech_1x_201209.lef,$(CHECK_KIT_LEFS)) $(CHECK_SRAM_LEF)

.PHONY: check-vt
check-vt:
	mkdir -p $(CHECKS_OUT)
	$(call check_run,$(CHECKS_OUT)/vt_share.log,\
	  $(CHECK_VT) $(CHECK_SLICE_LEF) --slice-def $(CHECK_VT_SLICE_DEF) --top-def $(CHECK_VT_TOP_DEF))

# ------------------------------------------------------------------------------
# Four-state reset simulation: RTL from an all-X start, the project's own
# SRAM and clock gate models, and its own bench

RESET_X_RTL   = rtl/atc_pkg.sv $(filter-out rtl/atc_pkg.sv,$(sort $(wildcard rtl/atc_*.sv)))
RESET_X_BENCH = tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/atc_top_xcheck_tb.sv
RESET_X_SIM   = $(POPPY) sim --threads 2 --timescale 1ns/1ps --top atc_top_xcheck_tb --seed 1

.PHONY: check-reset-x
# Three runs: both resets together, rst_n alone, and msg_rst_n alone after both
RESET_X_MODES = both core message

check-reset-x:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	for mode in $(RESET_X_MODES); do \
	  echo "== reset mode $$mode"; \
	  ( $(call check_run,$(CHECKS_OUT)/reset_x_$$mode.log,$(RESET_X_SIM) +reset=$$mode $(RESET_X_RTL) $(RESET_X_BENCH)) ) || status=1; \
	done; \
	exit $$status

# Random start (review finding F13): the same bench with every register of atc_top
# drawn at random in two states, the resets falling before any clock edge, and the
# outputs that rst_n gates at once checked from then on. Sign-off's Verilator runs
# start from zeros, so this is a run of its own. Four draws, each reset mode but message.
RESET_RANDOM_SEEDS = 1 2 3 4
RESET_RANDOM_MODES = both core
RESET_RANDOM_SIM   = $(POPPY) sim --threads 2 --timescale 1ns/1ps --top atc_top_xcheck_tb --seed 1 \
                     --two-state-module atc_top +fall_at_start

.PHONY: reset-random
reset-random:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	for seed in $(RESET_RANDOM_SEEDS); do \
	  for mode in $(RESET_RANDOM_MODES); do \
	    echo "== random start $$seed, reset mode $$mode"; \
	    ( $(call check_run,$(CHECKS_OUT)/reset_random_$${seed}_$$mode.log,$(RESET_RANDOM_SIM) --two-state=random:$$seed +reset=$$mode $(RESET_X_RTL) $(RESET_X_BENCH)) ) || status=1; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Scan flush of the routed netlists: chains traced in the netlist, then shifted
# in poppy with the kit's cell models (checks/scan_flush.py, tb/scan_flush_tb.sv)

CHECKS2_OUT        = build/checks2
SCAN_SLICE_NETLIST ?= build/flow_slice/results/asap7/atc_slice/base/6_final.v
SCAN_TOP_NETLIST   ?= build/flow_top/results/asap7/atc_top/base/6_final.v
SCAN_SIM           = $(POPPY) sim --threads 2 --timescale 1ns/1ps -nospecify --top scan_flush_tb --seed 1
SCAN_FLUSH         = python3 checks/scan_flush.py --sim "$(SCAN_SIM)"

.PHONY: check-scan-slice check-scan-top
check-scan-slice:
	mkdir -p $(CHECKS2_OUT)
	$(call check_run,$(CHECKS2_OUT)/scan_slice.log,\
	  $(SCAN_FLUSH) --top atc_slice --out $(CHECKS2_OUT)/scan_slice $(SCAN_SLICE_NETLIST))

check-scan-top:
	mkdir -p $(CHECKS2_OUT)
	$(call check_run,$(CHECKS2_OUT)/scan_top.log,\
	  $(SCAN_FLUSH) --top atc_top --out $(CHECKS2_OUT)/scan_top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))

# ------------------------------------------------------------------------------
# Flat timing across the slice boundary: the top's and the slice's routed
# netlists and SPEFs, one laypnr session a corner and mode, then the same
# paths through the slice's timing views (checks/flat_timing.tcl)

KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Kit libraries of a corner, every threshold voltage, and the SRAM's
# $(call kit_corner_libs,CORNER)
kit_corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(KIT_LIB_DIR)/fakeram_256x128.lib

FLAT_OUT           = $(CHECKS2_OUT)/flat
FLAT_TOP_RESULTS   ?= build/flow_top/results/asap7/atc_top/base
FLAT_SLICE_RESULTS ?= build/flow_slice/results/asap7/atc_slice/base
FLAT_SLICE_VIEWS   ?= build/flow_slice/views
FLAT_TOP_SPEF      ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SLICE_SPEF    ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_CORNERS       = SS FF
FLAT_MODES         = func shift

# Environment of one session
# $(call flat_env,SESSION,CORNER,MODE,OUT)
flat_env = FLAT_SESSION=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) \
  FLAT_LIBS="$(call kit_corner_libs,$(2))" FLAT_SDC=constraints/atc_top.sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_RESULTS)/6_final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_SLICE_LIB=$(FLAT_SLICE_VIEWS)/atc_slice_$(2).lib \
  FLAT_REPORT=$(4)/flat_timing_$(2)_$(3)$(if $(filter views,$(1)),_views).txt \
  FLAT_PATHS=$(4)/flat_paths_$(2)_$(3).tcl

# Flat and views sessions of one corner and mode; the items of both are
# printed, and the status is that of both
# $(call flat_run,CORNER,MODE,OUT)
flat_run = { rm -f $(3)/flat_timing_$(1)_$(2).txt $(3)/flat_timing_$(1)_$(2)_views.txt $(3)/flat_paths_$(1)_$(2).tcl; \
  $(call flat_env,flat,$(1),$(2),$(3)) $(LAYPNR) -threads 3 -exit checks/flat_timing.tcl \
    > $(3)/flat_$(1)_$(2).log 2>&1; flat_status=$$?; \
  $(call flat_env,views,$(1),$(2),$(3)) $(LAYPNR) -threads 3 -exit checks/flat_timing.tcl \
    > $(3)/views_$(1)_$(2).log 2>&1; views_status=$$?; \
  echo "flat timing $(1) $(2):"; \
  grep -h ' \(PASS\|FAIL\)$$' $(3)/flat_$(1)_$(2).log $(3)/views_$(1)_$(2).log; \
  [ $$flat_status -eq 0 ] && [ $$views_status -eq 0 ]; }

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_run,$(corner),$(mode),$(FLAT_OUT)) || status=1; )) \
	python3 checks/flat_timing_summary.py --dir $(FLAT_OUT) --out $(FLAT_OUT)/flat_timing_summary.txt \
	  $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode))) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Routed timing of the slice's local_rst_n register (checks/local_reset_timing.tcl),
# one corner a session, SS then FF, on the layout and parasitics of a slice
# sign-off run. A report: it judges no slack; sign-off's slack check does.
# The timer is openroad, the one that sign-off's slack check runs.

LRT_OUT         = $(CHECKS2_OUT)/local_reset
LRT_SIGNOFF_DIR ?= build/signoff/atc_slice
LRT_EXCERPT     ?= runs/local_reset_timing.txt
LRT_CORNERS     = SS FF
LRT_TIMER       ?= openroad

# Kit libraries of a corner as the slice's sign-off lists them: RVT and LVT, and the SRAM's
# $(call lrt_libs,CORNER)
lrt_libs = $(foreach vt,RVT LVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(KIT_LIB_DIR)/fakeram_256x128.lib

# One session; $(call lrt_run,CORNER)
lrt_run = LRT_CORNER=$(1) LRT_LIBS="$(call lrt_libs,$(1))" \
  LRT_ODB=$(LRT_SIGNOFF_DIR)/layout/final.odb LRT_SPEF=$(LRT_SIGNOFF_DIR)/parasitics/$(1).spef \
  LRT_SDC=$(CURDIR)/constraints/atc_slice.sdc LRT_ROOT=$(CURDIR) \
  LRT_REPORT=$(LRT_OUT)/local_reset_$(1).txt LRT_ENDPOINTS=$(LRT_OUT)/local_reset_$(1)_endpoints.tsv \
  LRT_PATHS=$(LRT_OUT)/local_reset_$(1)_paths.rpt \
  $(LRT_TIMER) -no_splash -no_init -threads 2 -exit $(CURDIR)/checks/local_reset_timing.tcl \
  > $(LRT_OUT)/local_reset_$(1).log 2>&1

# Both corners, then the excerpt: each corner's summary, sign-off's worst
# path of the same corner from its setup and hold reports, and the endpoints
# whose worst path in sign-off starts at local_rst_n against the report's
# (checks/local_reset_compare.py)
.PHONY: local-reset-timing
local-reset-timing:
	mkdir -p $(LRT_OUT)
	rm -f $(LRT_OUT)/local_reset_*
	@$(foreach corner,$(LRT_CORNERS),$(call lrt_run,$(corner)) || { tail -5 $(LRT_OUT)/local_reset_$(corner).log; exit 1; }; )
	@{ echo "# Routed timing of local_rst_n; written by make -f tools/checks.mk local-reset-timing (checks/local_reset_timing.tcl, checks/local_reset_compare.py)"; \
	  echo "# Layout and parasitics: $(LRT_SIGNOFF_DIR)"; \
	  for corner in $(LRT_CORNERS); do \
	    echo; cat $(LRT_OUT)/local_reset_$$corner.txt | sed '/^  nets of the tree:/,/^$$/d'; \
	    echo "Sign-off's worst paths, corner $$corner, mode func (its setup.rpt and hold.rpt)"; \
	    for check in setup hold; do \
	      report=$(LRT_SIGNOFF_DIR)/timing/func/$$corner/$$check.rpt; \
	      echo "  $$check: $$(grep -m1 'slack' $$report | awk '{print $$1}') ns," \
	        "$$(grep -m1 '^Startpoint' $$report | sed 's/ (.*//') ->" \
	        "$$(grep -m1 -A1 '^Endpoint' $$report | tr -s ' \n' ' ' | sed 's/ (.*//')"; \
	    done; \
	  done; echo; } > $(LRT_EXCERPT)
	python3 checks/local_reset_compare.py $(LRT_SIGNOFF_DIR) $(LRT_OUT) $(LRT_CORNERS) >> $(LRT_EXCERPT)
	cat $(LRT_EXCERPT)

# ------------------------------------------------------------------------------
# Static IR drop of each level on each rail, and their sum against the
# requirement (checks/ir_drop.tcl, checks/ir_sum.py); slice first, since the
# top takes the slice's power for each slice instance

IR_OUT = $(CHECKS2_OUT)/ir
IR_ENV = IR_LIBS="$(call kit_corner_libs,TT)"

# Workload power of each level from sign-off's power check (power/instances.tsv);
# the folders of the last whole sign-off of each level by default
IR_SLICE_POWER ?= build/signoff/atc_slice/power/instances.tsv
IR_TOP_POWER   ?= build/signoff/atc_top/power/instances.tsv
IR_SLICE_LOADS  = $(IR_OUT)/ir_slice_loads.txt

IR_SLICE = $(IR_ENV) IR_LEVEL=slice IR_DB=$(FLAT_SLICE_RESULTS)/6_final.odb \
  IR_POWER=$(IR_SLICE_POWER) IR_LOADS=$(IR_SLICE_LOADS) \
  IR_REPORT=$(IR_OUT)/ir_slice.txt \
  $(LAYPNR) -threads 3 -exit checks/ir_drop.tcl
IR_TOP = $(IR_ENV) IR_LEVEL=top IR_DB=$(FLAT_TOP_RESULTS)/6_final.odb \
  IR_POWER=$(IR_TOP_POWER) IR_LOADS=$(IR_SLICE_LOADS) \
  IR_SOURCES=flow/atc_top/power_sources.toml IR_SLICE_REPORT=$(IR_OUT)/ir_slice.txt \
  IR_LAYER_RC=flow/atc_top/supply_rc.tcl IR_REPORT=$(IR_OUT)/ir_top.txt \
  $(LAYPNR) -threads 3 -exit checks/ir_drop.tcl

.PHONY: check-ir
check-ir:
	mkdir -p $(IR_OUT)
	status=0; \
	$(IR_SLICE) > $(IR_OUT)/ir_slice.log 2>&1 || status=1; \
	grep -h ' \(PASS\|FAIL\)$$' $(IR_OUT)/ir_slice.log; \
	$(IR_TOP) > $(IR_OUT)/ir_top.log 2>&1 || status=1; \
	grep -h ' \(PASS\|FAIL\)$$' $(IR_OUT)/ir_top.log; \
	python3 checks/ir_sum.py $(IR_OUT)/ir_slice.txt $(IR_OUT)/ir_top.txt > $(IR_OUT)/ir_sum.log 2>&1 || status=1; \
	cat $(IR_OUT)/ir_sum.log; \
	exit $$status

.PHONY: checks
checks:
	status=0; \
	for target in check-floorplan-slice check-floorplan-top check-vt check-reset-x reset-random \
	    check-scan-slice check-scan-top flat-timing check-ir; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Bad inputs: each case must make its check fail on the named item

CASES_OUT = $(CHECKS_OUT)/cases

# Run a check that must fail, and the item whose line must end in FAIL
# $(call check_must_fail,LOG,ITEM,COMMAND)
check_must_fail = $(3) > $(1) 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
  if ! grep -q "^$(2).* FAIL$$" $(1); then echo "$(1): $(2) did not fail"; exit 1; fi; \
  grep "^$(2).* FAIL$$" $(1)

# Slice cases: a DEF derived from the placed slice, and the item it breaks
SLICE_CASES = sram_turned:sram_pins sram_raised:sram_row sram_pin_via:sram_pin_vias pin_off_edge:pin_edge scan_open:scan_chains \
              truncated:input
TOP_CASES   = slice_unmirrored:slice_arrangement central_wide:channels dma_misplaced:dma_pins \
              axi_pin_inside:pin_sides taps_removed:row_taps

.PHONY: check-cases check-cases-slice check-cases-top check-cases-vt check-cases-reset-x check-cases-reset-random
check-cases-slice:
	mkdir -p $(CASES_OUT)
	for case in $(SLICE_CASES); do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  python3 tests/cases/floorplan_bad_def.py $$name $(CHECK_SLICE_DEF) $(CASES_OUT)/slice_$$name.def || exit 1; \
	  $(call check_must_fail,$(CASES_OUT)/slice_$$name.log,$$item,\
	    CHECK_DEF=$(CASES_OUT)/slice_$$name.def CHECK_CONFIG=flow/atc_slice/config.mk $(CHECK_SLICE_FLOORPLAN)); \
	done
	$(call check_must_fail,$(CASES_OUT)/slice_config_m6.log,routing_layers,\
	  CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_CONFIG=tests/cases/slice_config_m6.mk $(CHECK_SLICE_FLOORPLAN))

check-cases-top:
	mkdir -p $(CASES_OUT)
	for case in $(TOP_CASES); do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  python3 tests/cases/floorplan_bad_def.py $$name $(CHECK_TOP_DEF) $(CASES_OUT)/top_$$name.def || exit 1; \
	  $(call check_must_fail,$(CASES_OUT)/top_$$name.log,$$item,\
	    CHECK_DEF=$(CASES_OUT)/top_$$name.def CHECK_CONFIG=flow/atc_top/config.mk $(CHECK_TOP_FLOORPLAN)); \
	done
	$(call check_must_fail,$(CASES_OUT)/top_config_m8.log,routing_layers,\
	  CHECK_DEF=$(CHECK_TOP_DEF) CHECK_CONFIG=tests/cases/top_config_m8.mk $(CHECK_TOP_FLOORPLAN))

# Hand-written slice and top with half the slice's cells SLVT
check-cases-vt:
	mkdir -p $(CASES_OUT)
	$(call check_must_fail,$(CASES_OUT)/vt_share.log,slice:,\
	  $(CHECK_VT) tests/cases/vt_share_slice.lef \
	    --slice-def tests/cases/vt_share_slice.def --top-def tests/cases/vt_share_top.def)

# The AXI port with the reset of m_axi_arvalid taken out
RESET_X_CASE = $(CASES_OUT)/reset_x
check-cases-reset-x:
	mkdir -p $(RESET_X_CASE)
	python3 tests/cases/reset_x_no_reset.py rtl/atc_axi_port.sv $(RESET_X_CASE)/atc_axi_port.sv
	$(call check_must_fail,$(RESET_X_CASE)/run.log,X control outputs,\
	  $(RESET_X_SIM) $(filter-out rtl/atc_axi_port.sv,$(RESET_X_RTL)) $(RESET_X_CASE)/atc_axi_port.sv $(RESET_X_BENCH))

# atc_top with ats_cpl_valid ungated by the resets, from the first random draw
RESET_RANDOM_CASE = $(CASES_OUT)/reset_random
check-cases-reset-random:
	mkdir -p $(RESET_RANDOM_CASE)
	python3 tests/cases/reset_random_ungated.py rtl/atc_top.sv $(RESET_RANDOM_CASE)/atc_top.sv
	$(call check_must_fail,$(RESET_RANDOM_CASE)/run.log,outputs wrong in reset,\
	  $(RESET_RANDOM_SIM) --two-state=random:1 +reset=both $(filter-out rtl/atc_top.sv,$(RESET_X_RTL)) $(RESET_RANDOM_CASE)/atc_top.sv $(RESET_X_BENCH))

# The routed slice netlist with one scan flop's SI tied low, and with it moved
# to another flop's SI net
SCAN_CASES  = tie reconnect
CASES2_OUT  = $(CHECKS2_OUT)/cases
.PHONY: check-cases-scan
check-cases-scan:
	mkdir -p $(CASES2_OUT)
	for case in $(SCAN_CASES); do \
	  python3 tests/cases/scan_break_chain.py $$case $(SCAN_SLICE_NETLIST) $(CASES2_OUT)/scan_$$case.v || exit 1; \
	  $(call check_must_fail,$(CASES2_OUT)/scan_$$case.log,flush chain,\
	    $(SCAN_FLUSH) --top atc_slice --out $(CASES2_OUT)/scan_$$case $(CASES2_OUT)/scan_$$case.v); \
	done

# Flat timing, SS func: the slice's SPEF cut inside a net, the slice's SPEF
# with half its nets, the top's SPEF missing, and a report cut after its hold
# paths
FLAT_CASES_OUT = $(CASES2_OUT)/flat
.PHONY: check-cases-flat
check-cases-flat:
	mkdir -p $(FLAT_CASES_OUT)
	python3 tests/cases/flat_cut_spef.py truncated $(FLAT_SLICE_SPEF) $(FLAT_CASES_OUT)/slice_truncated.spef
	$(call check_must_fail,$(FLAT_CASES_OUT)/slice_truncated.log,input,\
	  $(call flat_env,flat,SS,func,$(FLAT_CASES_OUT)) FLAT_SLICE_SPEF=$(FLAT_CASES_OUT)/slice_truncated.spef \
	    $(LAYPNR) -threads 3 -exit checks/flat_timing.tcl)
	python3 tests/cases/flat_cut_spef.py half_nets $(FLAT_SLICE_SPEF) $(FLAT_CASES_OUT)/slice_half_nets.spef
	$(call check_must_fail,$(FLAT_CASES_OUT)/slice_half_nets.log,annotation,\
	  $(call flat_env,flat,SS,func,$(FLAT_CASES_OUT)) FLAT_SLICE_SPEF=$(FLAT_CASES_OUT)/slice_half_nets.spef \
	    $(LAYPNR) -threads 3 -exit checks/flat_timing.tcl)
	$(call check_must_fail,$(FLAT_CASES_OUT)/top_missing.log,input,\
	  $(call flat_env,flat,SS,func,$(FLAT_CASES_OUT)) FLAT_TOP_SPEF=$(FLAT_CASES_OUT)/no_such.spef \
	    $(LAYPNR) -threads 3 -exit checks/flat_timing.tcl)
	mkdir -p $(FLAT_CASES_OUT)/cut
	sed '/^section setup_worst/,$$d' $(FLAT_OUT)/flat_timing_SS_func.txt > $(FLAT_CASES_OUT)/cut/flat_timing_SS_func.txt
	cp $(FLAT_OUT)/flat_timing_SS_func_views.txt $(FLAT_CASES_OUT)/cut/
	$(call check_must_fail,$(FLAT_CASES_OUT)/cut.log,sections,\
	  python3 checks/flat_timing_summary.py --dir $(FLAT_CASES_OUT)/cut --out $(FLAT_CASES_OUT)/cut/summary.txt SS_func)

# A slice report whose VDD drop, with a top's that is within its share, sums
# past the limit
# A slice loads file cut short, without its last lines: the top's check must
# fail on the VDD loads, which then no longer add up to the slice's power.
# Needs the slice's loads from make check-ir.
IR_CUT_LOADS = $(CASES2_OUT)/ir_loads_cut.txt

.PHONY: check-cases-ir
check-cases-ir:
	mkdir -p $(CASES2_OUT)
	$(call check_must_fail,$(CASES2_OUT)/ir_over.log,VDD sum,\
	  python3 checks/ir_sum.py tests/cases/ir_slice_over.txt tests/cases/ir_top_within.txt)
	python3 tests/cases/ir_cut_loads.py $(IR_SLICE_LOADS) $(IR_CUT_LOADS)
	$(call check_must_fail,$(CASES2_OUT)/ir_loads_cut.log,VDD loads,\
	  $(subst IR_LOADS=$(IR_SLICE_LOADS),IR_LOADS=$(IR_CUT_LOADS),$(subst $(IR_OUT)/ir_top.txt,$(CASES2_OUT)/ir_top_cut.txt,$(IR_TOP))))

# The slice's extracted endpoint report with the worst endpoint's arrival a
# fifth higher, with that endpoint's line cut short, and with 400 endpoints.
# Needs the reports of make slice-correlation.
CORRELATE_CASES_OUT = $(CASES_OUT)/correlate
CORRELATE_ENDPOINTS = build/flow_slice/endpoints
CORRELATE = python3 flow/tech/correlate.py --estimated $(CORRELATE_ENDPOINTS)_estimated.txt \
  --limit-pct 8 --margins flow/tech/stage_margins.txt --extracted

.PHONY: check-cases-correlate
check-cases-correlate:
	mkdir -p $(CORRELATE_CASES_OUT)
	for case in beyond unparsed short; do \
	  python3 tests/cases/correlate_bad_endpoints.py $$case $(CORRELATE_ENDPOINTS)_extracted.txt \
	    $(CORRELATE_CASES_OUT)/$$case.txt || exit 1; \
	done
	$(call check_must_fail,$(CORRELATE_CASES_OUT)/beyond.log,verdict: 499 of the 500,\
	  $(CORRELATE) $(CORRELATE_CASES_OUT)/beyond.txt)
	$(call check_must_fail,$(CORRELATE_CASES_OUT)/unparsed.log,verdict: not judged.*not read,\
	  $(CORRELATE) $(CORRELATE_CASES_OUT)/unparsed.txt)
	$(call check_must_fail,$(CORRELATE_CASES_OUT)/short.log,verdict: not judged.*fewer than 500,\
	  $(CORRELATE) $(CORRELATE_CASES_OUT)/short.txt)

check-cases:
	status=0; \
	for target in check-cases-slice check-cases-top check-cases-vt check-cases-reset-x check-cases-reset-random \
	    check-cases-scan check-cases-flat check-cases-ir check-cases-correlate; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk $$target || status=1; \
	done; \
	exit $$status
