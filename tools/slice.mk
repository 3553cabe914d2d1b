# atc_slice: synthesis with gatesyn, layout through OpenROAD-flow-scripts on laypnr
#
#   make -f tools/slice.mk slice-synth     netlist and synthesis reports
#   make -f tools/slice.mk slice-place     floorplan, scan, placement, placed DEF and reports
#   make -f tools/slice.mk slice-grt       clock tree and global route
#   make -f tools/slice.mk slice-final     detailed route, fill, GDS and final DEF
#   make -f tools/slice.mk slice-views     abstract LEF and one Liberty view a corner
#
# Each stage runs again only when the content of its inputs changes (mk/hash.mk).

.DEFAULT_GOAL := slice-place

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
GATESYN     ?= gatesyn
THREADS     ?= 8

include mk/hash.mk
include flow/tech/tech.mk

SLICE_SYN   = build/syn_slice
SLICE_FLOW  = build/flow_slice
SLICE_STAMP = $(SLICE_FLOW)/stamps
SLICE_RES   = $(SLICE_FLOW)/results/asap7/atc_slice/base
SLICE_LOG   = $(SLICE_FLOW)/logs/asap7/atc_slice/base
SLICE_RPT   = $(SLICE_FLOW)/reports/asap7/atc_slice/base
SLICE_SDC   = constraints/atc_slice.sdc

# ------------------------------------------------------------------------------
# Synthesis

# RTL as committed at SLICE_RTL_REV, copied out of git, so that edits in the
# working tree do not reach a run; a file is rewritten only when it differs
SLICE_RTL_REV  ?= HEAD
SLICE_RTL_COPY  = $(SLICE_SYN)/rtl
SLICE_RTL_FILES = rtl/atc_pkg.sv rtl/atc_sram.sv rtl/atc_clock_gate.sv rtl/atc_round_robin.sv \
                  $(sort $(filter rtl/atc_slice_%.sv,$(shell git ls-tree --name-only $(SLICE_RTL_REV) rtl/))) \
                  rtl/atc_slice.sv
SLICE_RTL = $(addprefix $(SLICE_RTL_COPY)/,$(notdir $(SLICE_RTL_FILES)))

$(SLICE_RTL_COPY)/%.sv: FORCE
	@mkdir -p $(@D)
	@git show $(SLICE_RTL_REV):rtl/$*.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# SS libraries: RVT first (it sets flops' defaults and the units), then LVT; the SRAM last
SLICE_SYN_VT   ?= RVT LVT
# The platform's standard-cell Liberty files of one corner, for the given thresholds
slice_corner_libs = $(foreach vt,$(2),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SLICE_SYN_LIBS = $(call slice_corner_libs,SS,$(SLICE_SYN_VT))
SLICE_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(subst VT,,$(SLICE_SYN_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef

SLICE_SYN_INPUTS = tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC) $(TECH_DIR)/tech.mk $(TECH_DIR)/layer_rc.tcl

$(eval $(call content_stamp,$(SLICE_STAMP)/synth.sha,$(SLICE_SYN_INPUTS),$(SLICE_SYN_VT)))

$(SLICE_SYN)/atc_slice.v: $(SLICE_STAMP)/synth.sha
	rm -rf $(SLICE_SYN)/stages
	mkdir -p $(SLICE_SYN)
	SYN_TOP=atc_slice \
	SYN_FILES="$(SLICE_RTL)" \
	SYN_LIBS="$(SLICE_SYN_LIBS)" \
	SYN_MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	SYN_LEFS="$(SLICE_LEFS)" \
	SYN_LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	SYN_DONT_USE="$(TECH_DONT_USE_SYNTH)" \
	SYN_SDC=$(SLICE_SDC) \
	SYN_OUT=$(SLICE_SYN) \
	SYN_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(SLICE_SYN)/synth.log 2>&1
	python3 flow/common/cell_report.py --top atc_slice --lef $(SLICE_LEFS) -- $@ > $(SLICE_SYN)/cells.txt

.PHONY: slice-synth
slice-synth: $(SLICE_SYN)/atc_slice.v

# ------------------------------------------------------------------------------
# Layout through OpenROAD-flow-scripts, one stage per call. The global-route
# stage's hook is tools/estimate_rules.tcl: it runs the slice's own hook
# (grt_margins.tcl), then has every estimate of the stage follow the kit's
# extraction rules. Earlier stages never read the rules.

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/atc_slice/config.mk) \
  WORK_HOME=$(abspath $(SLICE_FLOW)) \
  SLICE_TECH=$(abspath $(TECH_DIR)) \
  STAGE_MARGINS=$(abspath $(TECH_DIR)/stage_margins.tcl) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_SYN)/atc_slice.v) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(TECH_DONT_USE_LAYOUT)" \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/estimate_rules.tcl) \
  ESTIMATE_FIRST=$(abspath $(SLICE_HOOKS)/grt_margins.tcl)

SLICE_HOOKS = flow/atc_slice
SLICE_FLOORPLAN_INPUTS = $(SLICE_SYN)/atc_slice.v $(SLICE_SDC) $(SLICE_HOOKS)/config.mk \
  $(SLICE_HOOKS)/floorplan_margins.tcl $(SLICE_HOOKS)/scan_swap.tcl \
  $(SLICE_HOOKS)/macro_place.tcl $(SLICE_HOOKS)/grid.tcl $(SLICE_HOOKS)/tapcell.tcl $(SLICE_HOOKS)/pdn.tcl \
  flow/common/scan.tcl flow/common/taps.tcl flow/common/stage_margins.tcl \
  $(TECH_DIR)/tech.mk $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/stage_margins.tcl

# Stamps chain: each stage's stamp holds the previous one
$(eval $(call content_stamp,$(SLICE_STAMP)/floorplan.sha,$(SLICE_FLOORPLAN_INPUTS),$(THREADS)))
$(eval $(call content_stamp,$(SLICE_STAMP)/place.sha,$(SLICE_STAMP)/floorplan.sha $(SLICE_HOOKS)/pins.tcl $(SLICE_HOOKS)/scan_stitch.tcl))
$(eval $(call content_stamp,$(SLICE_STAMP)/cts.sha,$(SLICE_STAMP)/place.sha $(SLICE_HOOKS)/pre_cts.tcl $(SLICE_HOOKS)/post_cts.tcl $(SLICE_HOOKS)/sram_clock.tcl))
$(eval $(call content_stamp,$(SLICE_STAMP)/grt.sha,$(SLICE_STAMP)/cts.sha $(SLICE_HOOKS)/grt_margins.tcl \
  tools/estimate_rules.tcl $(PLATFORM_DIR)/rcx_patterns.rules))
$(eval $(call content_stamp,$(SLICE_STAMP)/route.sha,$(SLICE_STAMP)/grt.sha))
$(eval $(call content_stamp,$(SLICE_STAMP)/final.sha,$(SLICE_STAMP)/route.sha))

# Floorplan: netlist and constraints in, then the flow's floorplan steps
$(SLICE_RES)/2_floorplan.odb: $(SLICE_STAMP)/floorplan.sha
	rm -f $(SLICE_RES)/[1-6]_* $(SLICE_FLOW)/*.def
	mkdir -p $(SLICE_RES)
	cp $(SLICE_SYN)/atc_slice.v $(SLICE_RES)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RES)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan

$(SLICE_RES)/3_place.odb: $(SLICE_STAMP)/place.sha $(SLICE_RES)/2_floorplan.odb
	rm -f $(SLICE_RES)/[3-6]_* $(SLICE_FLOW)/*.def
	$(SLICE_ORFS) do-place

$(SLICE_RES)/4_cts.odb: $(SLICE_STAMP)/cts.sha $(SLICE_RES)/3_place.odb
	rm -f $(SLICE_RES)/[4-6]_*
	$(SLICE_ORFS) do-cts

$(SLICE_RES)/5_1_grt.odb: $(SLICE_STAMP)/grt.sha $(SLICE_RES)/4_cts.odb
	rm -f $(SLICE_RES)/5_* $(SLICE_RES)/6_*
	$(SLICE_ORFS) do-5_1_grt

$(SLICE_RES)/5_route.odb: $(SLICE_STAMP)/route.sha $(SLICE_RES)/5_1_grt.odb
	rm -f $(SLICE_RES)/5_[2-9]* $(SLICE_RES)/5_route* $(SLICE_RES)/6_*
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RES)/6_final.odb: $(SLICE_STAMP)/final.sha $(SLICE_RES)/5_route.odb
	rm -f $(SLICE_RES)/6_*
	$(SLICE_ORFS) do-finish do-gds

# DEF of a saved stage, for OpenROAD's pictures and for sign-off
$(SLICE_FLOW)/atc_slice_%.def: $(SLICE_RES)/%.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(LAYPNR) -exit flow/common/write_def.tcl > $@.log 2>&1

# Timing of a saved stage in each mode, slow corner. Stages 5 and 6 are timed
# on the global-route estimate of the flow: the layer values, then the kit's
# extraction rules; earlier stages on the placement estimate of the layer values.
SLICE_SS_LIBS = $(call slice_corner_libs,SS,RVT LVT)
SLICE_REPORT = LIB_FILES="$(SLICE_SS_LIBS) $(SLICE_MACRO_LIBS)" SDC=$(SLICE_SDC)
SLICE_PLACE_RC = LAYER_RC=$(TECH_DIR)/layer_rc.tcl
SLICE_GRT_RC = LAYER_RC=tools/estimate_rules.tcl ESTIMATE_FIRST=$(TECH_DIR)/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR)
slice_stage_rc = $(if $(filter 5_% 6_%,$(1)),$(SLICE_GRT_RC),$(SLICE_PLACE_RC))
$(SLICE_FLOW)/timing_%.txt: $(SLICE_RES)/%.odb $(SLICE_SDC) flow/common/report_timing.tcl tools/estimate_rules.tcl
	rm -f $@
	for mode in func shift; do \
	  $(SLICE_REPORT) $(call slice_stage_rc,$*) ODB_FILE=$< SIGNOFF_MODE=$$mode STAGE=$* \
	    $(LAYPNR) -exit flow/common/report_timing.tcl >> $@ 2>&1 || exit 1; \
	done

# Placement picture from the DEF, drawn by OpenROAD
$(SLICE_FLOW)/atc_slice_3_place.png: $(SLICE_FLOW)/atc_slice_3_place.def flow/common/draw_layout.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(SLICE_LEFS)" DEF_FILE=$< IMAGE=$@ \
	  $(OPENROAD) -no_splash -exit flow/common/draw_layout.tcl > $@.log 2>&1

# Final layout picture with its wiring, into runs/
runs/atc_slice_final.png: $(SLICE_FLOW)/atc_slice_6_final.def flow/common/draw_routed.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(SLICE_LEFS)" DEF_FILE=$< IMAGE=$(abspath $@) RESOLUTION=0.1 \
	  $(OPENROAD) -no_splash -exit flow/common/draw_routed.tcl > $(SLICE_FLOW)/atc_slice_final_png.log 2>&1

.PHONY: slice-final-picture
slice-final-picture: runs/atc_slice_final.png

.PHONY: slice-floorplan slice-place slice-cts slice-grt slice-route slice-final
slice-floorplan: $(SLICE_RES)/2_floorplan.odb
slice-place: $(SLICE_RES)/3_place.odb $(SLICE_FLOW)/atc_slice_3_place.def \
             $(SLICE_FLOW)/timing_3_place.txt $(SLICE_FLOW)/atc_slice_3_place.png
slice-cts: $(SLICE_RES)/4_cts.odb $(SLICE_FLOW)/timing_4_cts.txt
slice-grt: $(SLICE_RES)/5_1_grt.odb $(SLICE_FLOW)/timing_4_cts.txt $(SLICE_FLOW)/timing_5_1_grt.txt
slice-route: $(SLICE_RES)/5_route.odb
slice-final: $(SLICE_RES)/6_final.odb $(SLICE_FLOW)/atc_slice_6_final.def

# ------------------------------------------------------------------------------
# Views for the top: abstract LEF and one Liberty view a corner, each corner in
# a session of its own, from the final layout

SLICE_VIEWS = $(SLICE_FLOW)/views

$(SLICE_VIEWS)/atc_slice_%.lib: $(SLICE_RES)/6_final.odb $(SLICE_SDC) flow/atc_slice/write_views.tcl
	mkdir -p $(SLICE_VIEWS)
	LIB_FILES="$(call slice_corner_libs,$*,RVT LVT) $(SLICE_MACRO_LIBS)" SDC=$(SLICE_SDC) LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	  ODB_FILE=$(SLICE_RES)/6_final.odb SPEF_FILE=$(SLICE_RES)/6_final.spef CORNER=$* LIB_OUT=$@ \
	  $(if $(filter SS,$*),LEF_OUT=$(SLICE_VIEWS)/atc_slice.lef) \
	  $(LAYPNR) -exit flow/atc_slice/write_views.tcl > $@.log 2>&1

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)/atc_slice_SS.lib $(SLICE_VIEWS)/atc_slice_TT.lib $(SLICE_VIEWS)/atc_slice_FF.lib

# ------------------------------------------------------------------------------
# Clock tree and SRAM clock branch of the final layout, one session a corner:
# insertion delay and skew at the flops, SRAM clock pins against their
# launching flops, hold slack and hold buffers on the SRAM inputs

$(SLICE_FLOW)/clock_report_%.txt: $(SLICE_RES)/6_final.odb $(SLICE_SDC) flow/common/clock_report.tcl
	LIB_FILES="$(call slice_corner_libs,$*,RVT LVT) $(SLICE_MACRO_LIBS)" SDC=$(SLICE_SDC) \
	  ODB_FILE=$(SLICE_RES)/6_final.odb SPEF_FILE=$(SLICE_RES)/6_final.spef CORNER=$* \
	  $(LAYPNR) -threads 1 -exit flow/common/clock_report.tcl > $@.log 2>&1
	grep '^==\|^[a-z]' $@.log | grep -v '^read \|^generated-by' > $@

.PHONY: slice-clock-report
slice-clock-report: $(SLICE_FLOW)/clock_report_SS.txt $(SLICE_FLOW)/clock_report_TT.txt $(SLICE_FLOW)/clock_report_FF.txt

# ------------------------------------------------------------------------------
# Correlation of the global-route estimate with extraction at every setup
# endpoint (func, slow corner), into runs/; the 500 worst against 8%, and the
# global-route stage margin against setup after extraction. It times the
# layouts as they stand and reruns no stage. The estimate is the global-route
# stage's: the layer values, then the kit's extraction rules
# (tools/estimate_rules.tcl). The target fails unless all 500 lie within 8%;
# the report is written either way and ends in its verdict.

SLICE_ENDPOINTS = LIB_FILES="$(SLICE_SS_LIBS) $(SLICE_MACRO_LIBS)" SDC=$(SLICE_SDC) \
  ENDPOINTS=100000 DETAIL_PINS=req_ready

.PHONY: slice-correlation
slice-correlation: $(TECH_DIR)/layer_rc.tcl tools/estimate_rules.tcl flow/common/report_endpoints.tcl flow/tech/correlate.py
	$(SLICE_ENDPOINTS) $(SLICE_GRT_RC) ODB_FILE=$(SLICE_RES)/5_1_grt.odb \
	  $(LAYPNR) -threads 2 -exit flow/common/report_endpoints.tcl > $(SLICE_FLOW)/endpoints_estimated.txt 2>&1
	$(SLICE_ENDPOINTS) $(SLICE_PLACE_RC) ODB_FILE=$(SLICE_RES)/6_final.odb SPEF_FILE=$(SLICE_RES)/6_final.spef \
	  $(LAYPNR) -threads 2 -exit flow/common/report_endpoints.tcl > $(SLICE_FLOW)/endpoints_extracted.txt 2>&1
	python3 flow/tech/correlate.py --estimated $(SLICE_FLOW)/endpoints_estimated.txt \
	  --extracted $(SLICE_FLOW)/endpoints_extracted.txt --limit-pct 8 --margins flow/tech/stage_margins.txt \
	  --title "Slice: global-route estimate (5_1_grt.odb) against OpenRCX extraction (6_final.spef), SS, func; written by make slice-correlation" \
	  --title "Layouts: 5_1_grt.odb of $$(date -u -r $(SLICE_RES)/5_1_grt.odb '+%F %H:%M') UTC, 6_final.spef of $$(date -u -r $(SLICE_RES)/6_final.spef '+%F %H:%M') UTC" \
	  --title "Layer values: $$(sed -n 2p $(TECH_DIR)/layer_rc.tcl | cut -c3-)" \
	  --title "Global-route estimate: the layer values, then the kit's extraction rules $(PLATFORM_DIR)/rcx_patterns.rules (tools/estimate_rules.tcl), as the flow's global-route stage" \
	  > runs/atc_slice_correlation.txt; \
	status=$$?; grep '^verdict: ' runs/atc_slice_correlation.txt; exit $$status
