# atc_top: synthesis with gatesyn, floorplan and placement through
# OpenROAD-flow-scripts on laypnr
#
#   make -f tools/top.mk top-synth         netlist with the slice as a hardened block
#   make -f tools/top.mk top-synth-ci      netlist with the slice as a black box without views
#   make -f tools/top.mk top-floorplan     die, slices, pins, regions, taps, pass-through, grid
#   make -f tools/top.mk top-place         placement and the placed DEF
#   make -f tools/top.mk top-place-report  worst paths in func and shift, and the picture, into runs/
#   make -f tools/top.mk top-power-sources supply sources under the bumps for sign-off
#   make -f tools/top.mk top-congestion    global route of the placed top, for congestion
#   make -f tools/top.mk top-cts           clock trees and the repair that follows them
#   make -f tools/top.mk top-grt           global route and its repair
#   make -f tools/top.mk top-route         detailed route and filler cells
#   make -f tools/top.mk top-final         final reports, merged GDS and the final DEF
#   make -f tools/top.mk top-final-report  worst paths and the picture of the final layout, into runs/
#   make -f tools/top.mk top-estimate-wires each net's global-route estimate against extraction, into runs/
#
# Each stage runs again only when the content of its inputs changes (mk/hash.mk).

FLOW_HOME   ?= /opt/orfs/flow
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
GATESYN     ?= gatesyn
TOP_THREADS ?= 6

ifndef content_stamp
include mk/hash.mk
endif
ifndef TECH_INPUTS
include flow/tech/tech.mk
endif

TOP_SYN      = build/syn_top
TOP_FLOW_DIR = build/flow_top
TOP_STAMPS   = $(TOP_FLOW_DIR)/stamps
TOP_RESULTS  = $(TOP_FLOW_DIR)/results/asap7/atc_top/base
TOP_SDC      = constraints/atc_top.sdc

# Slice views from the slice flow. A stand-in abstract may be named on the command
# line (TOP_SLICE_LEF, TOP_SLICE_LIB) until they exist.
TOP_SLICE_LEF ?= build/flow_slice/views/atc_slice.lef
TOP_SLICE_LIB ?= build/flow_slice/views/atc_slice_SS.lib
TOP_SLICE_LIB_FAST ?= build/flow_slice/views/atc_slice_FF.lib
TOP_SLICE_GDS ?= build/flow_slice/results/asap7/atc_slice/base/6_final.gds

# Kit files: slow corner, RVT and LVT
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LIBS     = $(foreach vt,RVT LVT,$(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
TOP_LEFS     = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
               $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(abspath $(TOP_SLICE_LEF))

# Cells barred by the technology set-up, less the asynchronous-reset flop that
# the two reset synchronizers of the top need
TOP_DONT_USE_SYNTH  = $(filter-out DFFASRHQNx1_%,$(TECH_DONT_USE_SYNTH))
TOP_DONT_USE_LAYOUT = $(filter-out DFFASRHQNx1_%,$(TECH_DONT_USE_LAYOUT))

# RTL of the top, the slice left to its views
TOP_RTL = rtl/atc_pkg.sv $(filter-out rtl/atc_pkg.sv rtl/atc_slice%.sv rtl/atc_sram.sv,$(sort $(wildcard rtl/atc_*.sv)))

# ---------------------------------------------------------------------------
# Synthesis

TOP_SYN_INPUTS = tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) \
                 $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/tech.mk
$(eval $(call content_stamp,$(TOP_SYN)/inputs.sha,$(TOP_SYN_INPUTS),$(TOP_LIBS) $(TOP_DONT_USE_SYNTH)))

$(TOP_SYN)/atc_top.v: $(TOP_SYN)/inputs.sha
	SYN_TOP=atc_top \
	SYN_FILES="$(TOP_RTL)" \
	SYN_LIBS="$(TOP_LIBS)" \
	SYN_MACRO_LIBS="$(abspath $(TOP_SLICE_LIB))" \
	SYN_LEFS="$(TOP_LEFS)" \
	SYN_LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	SYN_DONT_USE="$(TOP_DONT_USE_SYNTH)" \
	SYN_SDC=$(TOP_SDC) \
	SDC_DIR=/opt/signoff \
	SYN_OUT=$(TOP_SYN) \
	SYN_THREADS=$(TOP_THREADS) \
	$(GATESYN) tools/synth.tcl > $(TOP_SYN)/synth.log 2>&1 || { tail -20 $(TOP_SYN)/synth.log; exit 1; }

.PHONY: top-synth
top-synth: $(TOP_SYN)/atc_top.v

# CI builds no slice views, so there the slice is a black box by its RTL ports alone
TOP_CI_SYN = $(TOP_SYN)/ci
TOP_CI_INPUTS = tools/synth.tcl $(TOP_RTL) rtl/atc_slice.sv $(TOP_SDC) $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/tech.mk
$(eval $(call content_stamp,$(TOP_CI_SYN)/inputs.sha,$(TOP_CI_INPUTS),$(TOP_LIBS) $(TOP_DONT_USE_SYNTH)))

$(TOP_CI_SYN)/atc_top.v: $(TOP_CI_SYN)/inputs.sha
	SYN_TOP=atc_top \
	SYN_FILES="$(TOP_RTL) rtl/atc_slice.sv" \
	SYN_BLACKBOXES=atc_slice \
	SYN_LIBS="$(TOP_LIBS)" \
	SYN_LEFS="$(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_LEFS))" \
	SYN_LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	SYN_DONT_USE="$(TOP_DONT_USE_SYNTH)" \
	SYN_SDC=$(TOP_SDC) \
	SDC_DIR=/opt/signoff \
	SYN_OUT=$(TOP_CI_SYN) \
	SYN_THREADS=$(TOP_THREADS) \
	$(GATESYN) tools/synth.tcl > $(TOP_CI_SYN)/synth.log 2>&1 || { tail -20 $(TOP_CI_SYN)/synth.log; exit 1; }

.PHONY: top-synth-ci
top-synth-ci: $(TOP_CI_SYN)/atc_top.v

# ---------------------------------------------------------------------------
# Layout through OpenROAD-flow-scripts on laypnr. The global-route stage's hook
# is tools/estimate_rules.tcl: it runs the top's own hook (grt_margins.tcl,
# which sets the clock wire values), then has every estimate of the stage
# follow the kit's extraction rules. Earlier stages never read the rules.

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/atc_top/config.mk) \
	WORK_HOME=$(abspath $(TOP_FLOW_DIR)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(TOP_THREADS) \
	TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	TOP_SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	TOP_TECH=$(abspath $(TECH_DIR)) \
	DONT_USE_CELLS="$(TOP_DONT_USE_LAYOUT)" \
	PRE_GLOBAL_ROUTE_TCL=$(abspath tools/estimate_rules.tcl) \
	ESTIMATE_FIRST=$(abspath flow/atc_top/grt_margins.tcl)

# Floorplan: netlist, constraints, settings and every floorplan hook
TOP_FLOORPLAN_INPUTS = $(TOP_SYN)/atc_top.v $(TOP_SDC) flow/atc_top/config.mk \
                       flow/atc_top/geometry.tcl flow/atc_top/die_area.tcl flow/atc_top/floorplan.tcl \
                       flow/atc_top/macro_place.tcl flow/atc_top/tapcell.tcl flow/atc_top/post_tapcell.tcl \
                       flow/atc_top/rows.tcl flow/atc_top/passthrough.tcl flow/atc_top/slice_reset.tcl flow/atc_top/pin_access.tcl \
                       flow/atc_top/scan.tcl \
                       flow/atc_top/pdn.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) \
                       flow/common/stage_margins.tcl $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/stage_margins.tcl $(TECH_DIR)/tech.mk
$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sha,$(TOP_FLOORPLAN_INPUTS),$(TOP_LIBS) $(TOP_DONT_USE_LAYOUT)))

# ORFS judges its stages by date, so the netlist goes in as its synthesis
# result and each stage is called by its unconditional do- target.
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sha
	rm -rf $(TOP_RESULTS) $(TOP_FLOW_DIR)/logs $(TOP_FLOW_DIR)/reports $(TOP_FLOW_DIR)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYN)/atc_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP_FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/floorplan.log; exit 1; }
	touch $@

# Placement
$(eval $(call content_stamp,$(TOP_STAMPS)/place.sha,flow/atc_top/config.mk flow/atc_top/post_global_place.tcl \
  flow/atc_top/drop_regions.tcl flow/atc_top/dma_wires.tcl flow/atc_top/scan.tcl,))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-place > $(TOP_FLOW_DIR)/place.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/place.log; exit 1; }
	touch $@

# Placed DEF for sign-off and pictures
$(TOP_FLOW_DIR)/atc_top_place.def: $(TOP_STAMPS)/place.done flow/atc_top/write_def.tcl
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$@ $(LAYPNR) -exit flow/atc_top/write_def.tcl > $@.log 2>&1

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_FLOW_DIR)/atc_top_place.def

# ---------------------------------------------------------------------------
# Placement reports into runs/

TOP_REPORT = TOP_LIBS="$(TOP_LIBS)" TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) TOP_DB=$(TOP_RESULTS)/3_place.odb \
	TOP_SDC=$(TOP_SDC) TOP_LAYER_RC=$(TECH_DIR)/layer_rc.tcl

$(TOP_FLOW_DIR)/place_%.txt: $(TOP_STAMPS)/place.done flow/atc_top/place_report.tcl
	$(TOP_REPORT) SIGNOFF_MODE=$* $(LAYPNR) -exit flow/atc_top/place_report.tcl > $@.log 2>&1
	grep -v '^read \|generated-by\|^\[INFO\|^\[WARNING' $@.log > $@

runs/atc_top_place_paths.txt: $(TOP_FLOW_DIR)/place_func.txt $(TOP_FLOW_DIR)/place_shift.txt
	echo "# Placed atc_top, slow corner, placement parasitics; written by make top-place-report" > $@
	echo "# Slice views: $(TOP_SLICE_LEF) and $(TOP_SLICE_LIB)" >> $@
	cat $(TOP_FLOW_DIR)/place_func.txt >> $@
	grep -A3 '^mode' $(TOP_FLOW_DIR)/place_shift.txt >> $@

runs/atc_top_place.png: $(TOP_FLOW_DIR)/atc_top_place.def flow/atc_top/save_image.tcl
	TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) TOP_DEF=$< TOP_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit flow/atc_top/save_image.tcl > $(TOP_FLOW_DIR)/save_image.log 2>&1

.PHONY: top-place-report
top-place-report: runs/atc_top_place_paths.txt runs/atc_top_place.png

# ---------------------------------------------------------------------------
# Supply sources for sign-off: points along the M9 straps under each bump

flow/atc_top/power_sources.toml: $(TOP_STAMPS)/place.done flow/atc_top/bump_sources.tcl flow/atc_top/geometry.tcl
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SOURCES=$@ $(LAYPNR) -exit flow/atc_top/bump_sources.tcl > $(TOP_FLOW_DIR)/bump_sources.log 2>&1

.PHONY: top-power-sources
top-power-sources: flow/atc_top/power_sources.toml

# ---------------------------------------------------------------------------
# Congestion of the placed top by a global route

$(TOP_FLOW_DIR)/congestion.rpt: $(TOP_STAMPS)/place.done flow/atc_top/congestion.tcl
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_CONGESTION=$@ $(LAYPNR) -threads $(TOP_THREADS) -exit flow/atc_top/congestion.tcl > $@.log 2>&1

.PHONY: top-congestion
top-congestion: $(TOP_FLOW_DIR)/congestion.rpt

# ---------------------------------------------------------------------------
# Clock tree, routing and the final layout through OpenROAD-flow-scripts

# Clock tree and the repair after it
$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sha,flow/atc_top/config.mk flow/atc_top/pre_cts.tcl \
  flow/atc_top/post_cts.tcl flow/atc_top/clock_rc.tcl flow/common/stage_margins.tcl $(TECH_DIR)/stage_margins.tcl,))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) do-cts > $(TOP_FLOW_DIR)/cts.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/cts.log; exit 1; }
	touch $@

# Global route and its repair
$(eval $(call content_stamp,$(TOP_STAMPS)/grt.sha,flow/atc_top/config.mk flow/atc_top/grt_margins.tcl \
  flow/atc_top/clock_rc.tcl tools/estimate_rules.tcl $(TOP_PLATFORM)/rcx_patterns.rules,))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/grt.sha
	$(TOP_ORFS) do-5_1_grt > $(TOP_FLOW_DIR)/grt.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/grt.log; exit 1; }
	touch $@

# Detailed route and filler cells
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_FLOW_DIR)/route.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/route.log; exit 1; }
	touch $@

# Final reports and the GDS with the slice layout merged in
$(eval $(call content_stamp,$(TOP_STAMPS)/final.sha,flow/atc_top/supply_rc.tcl $(TOP_SLICE_GDS),))

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.sha
	$(TOP_ORFS) do-finish do-gds > $(TOP_FLOW_DIR)/final.log 2>&1 || { tail -20 $(TOP_FLOW_DIR)/final.log; exit 1; }
	touch $@

# Final DEF for sign-off and pictures
$(TOP_FLOW_DIR)/atc_top_final.def: $(TOP_STAMPS)/final.done flow/atc_top/write_def.tcl
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_DEF=$@ $(LAYPNR) -exit flow/atc_top/write_def.tcl > $@.log 2>&1

# Final layout pictures, into runs/: cells, slices and signal wiring with the
# supply grid hidden (atc_top_final.png), and the supply grid alone with the
# slices' outlines (atc_top_grid.png)
TOP_PICTURE_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(abspath $(TOP_SLICE_LEF))

runs/atc_top_final.png: $(TOP_FLOW_DIR)/atc_top_final.def flow/common/draw_routed.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_PICTURE_LEFS)" VIEW=signals \
	  DEF_FILE=$< IMAGE=$(abspath $@) RESOLUTION=0.25 \
	  $(OPENROAD) -no_splash -exit flow/common/draw_routed.tcl > $(TOP_FLOW_DIR)/atc_top_final_png.log 2>&1

runs/atc_top_grid.png: $(TOP_FLOW_DIR)/atc_top_final.def flow/common/draw_routed.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_PICTURE_LEFS)" VIEW=grid \
	  DEF_FILE=$< IMAGE=$(abspath $@) RESOLUTION=0.25 \
	  $(OPENROAD) -no_splash -exit flow/common/draw_routed.tcl > $(TOP_FLOW_DIR)/atc_top_grid_png.log 2>&1

.PHONY: top-cts top-grt top-route top-final top-final-picture
top-final-picture: runs/atc_top_final.png runs/atc_top_grid.png
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_FLOW_DIR)/atc_top_final.def

# ---------------------------------------------------------------------------
# Clock report of the final layout: arrivals by clock and unit, the mean clock
# arrival that port budgets count from, and the slices' clock pins; one laypnr
# session a corner, with the final SPEF and the slice view of that corner

top_corner_libs = $(foreach vt,RVT LVT,$(addprefix $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

$(TOP_FLOW_DIR)/clock_report_%.txt: $(TOP_STAMPS)/final.done flow/atc_top/clock_report.tcl
	TOP_CORNER_LIBS="$(call top_corner_libs,$*) $(abspath build/flow_slice/views/atc_slice_$*.lib)" \
	  TOP_CORNER=$* TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_RESULTS)/6_final.spef TOP_SDC=$(TOP_SDC) \
	  $(LAYPNR) -exit flow/atc_top/clock_report.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep -v '^read \|generated-by\|^\[INFO\|^\[WARNING' $@.log > $@

.PHONY: top-clock-report
top-clock-report: $(TOP_FLOW_DIR)/clock_report_SS.txt $(TOP_FLOW_DIR)/clock_report_FF.txt

# ---------------------------------------------------------------------------
# Cell counts of the top's synthesis netlist by kind, threshold and unit

$(TOP_SYN)/cells.txt: $(TOP_SYN)/atc_top.v flow/common/cell_report.py
	python3 flow/common/cell_report.py --top atc_top \
	  --lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_SLICE_LEF) -- $< > $@

.PHONY: top-cells
top-cells: $(TOP_SYN)/cells.txt

# ---------------------------------------------------------------------------
# Global-route estimate against extraction at every setup endpoint, with the
# slice flow's layer values, not refitted for the top, into runs/; the 500
# worst against 10%, and the global-route stage margin against setup after
# extraction. It times the layouts as they stand and reruns no stage. The
# estimate is the global-route stage's: the layer values and the top's clock
# wire values, then the kit's extraction rules (tools/estimate_rules.tcl).
# The target fails unless all 500 lie within 10%; the report is written either
# way and ends in its verdict.

TOP_ENDPOINTS = LIB_FILES="$(TOP_LIBS) $(abspath $(TOP_SLICE_LIB))" SDC=$(TOP_SDC) \
  ENDPOINTS=100000 DETAIL_PINS="u_slice0/rst_n dma1_req_ready"
TOP_GRT_RC = LAYER_RC=tools/estimate_rules.tcl ESTIMATE_FIRST="$(TECH_DIR)/layer_rc.tcl flow/atc_top/clock_rc.tcl" \
  PLATFORM_DIR=$(TOP_PLATFORM)

.PHONY: top-correlation
top-correlation: $(TECH_DIR)/layer_rc.tcl tools/estimate_rules.tcl flow/common/report_endpoints.tcl flow/tech/correlate.py
	$(TOP_ENDPOINTS) $(TOP_GRT_RC) ODB_FILE=$(TOP_RESULTS)/5_1_grt.odb \
	  $(LAYPNR) -threads 2 -exit flow/common/report_endpoints.tcl > $(TOP_FLOW_DIR)/endpoints_estimated.txt 2>&1
	$(TOP_ENDPOINTS) LAYER_RC=$(TECH_DIR)/layer_rc.tcl ODB_FILE=$(TOP_RESULTS)/6_final.odb SPEF_FILE=$(TOP_RESULTS)/6_final.spef \
	  $(LAYPNR) -threads 2 -exit flow/common/report_endpoints.tcl > $(TOP_FLOW_DIR)/endpoints_extracted.txt 2>&1
	python3 flow/tech/correlate.py --estimated $(TOP_FLOW_DIR)/endpoints_estimated.txt \
	  --extracted $(TOP_FLOW_DIR)/endpoints_extracted.txt --limit-pct 10 --margins flow/tech/stage_margins.txt \
	  --title "Top: global-route estimate (5_1_grt.odb) against OpenRCX extraction (6_final.spef), SS, func, slice views $(TOP_SLICE_LIB); written by make top-correlation" \
	  --title "Layouts: 5_1_grt.odb of $$(date -u -r $(TOP_RESULTS)/5_1_grt.odb '+%F %H:%M') UTC, 6_final.spef of $$(date -u -r $(TOP_RESULTS)/6_final.spef '+%F %H:%M') UTC" \
	  --title "Layer values: $$(sed -n 2p $(TECH_DIR)/layer_rc.tcl | cut -c3-)" \
	  --title "Global-route estimate: the layer values and the top's clock wire values, then the kit's extraction rules $(TOP_PLATFORM)/rcx_patterns.rules (tools/estimate_rules.tcl), as the flow's global-route stage" \
	  > runs/atc_top_correlation.txt; \
	status=$$?; grep '^verdict: ' runs/atc_top_correlation.txt; exit $$status

# ---------------------------------------------------------------------------
# Global-route estimate of each net's wire against extraction, by kind of net
# (with or without a slice pin, estimated from its routes or not), into runs/.
# The extraction is the ECO stage's of the routed layout before its changes
# (eco_before.spef), whose nets are those of the global-route database.
# A diagnostic of the estimate; it passes or fails nothing.

TOP_ECO_BEFORE_SPEF = $(TOP_FLOW_DIR)/objects/asap7/atc_top/base/eco_before.spef

.PHONY: top-estimate-wires
top-estimate-wires: $(TECH_DIR)/layer_rc.tcl tools/estimate_rules.tcl flow/atc_top/estimate_wires.tcl flow/atc_top/estimate_wires.py
	LIB_FILES="$(TOP_LIBS) $(abspath $(TOP_SLICE_LIB))" SDC=$(TOP_SDC) $(TOP_GRT_RC) \
	  ODB_FILE=$(TOP_RESULTS)/5_1_grt.odb OUT=$(TOP_FLOW_DIR)/estimate_wires.txt \
	  $(LAYPNR) -threads 2 -exit flow/atc_top/estimate_wires.tcl > $(TOP_FLOW_DIR)/estimate_wires.log 2>&1 \
	  || { tail -5 $(TOP_FLOW_DIR)/estimate_wires.log; exit 1; }
	python3 flow/atc_top/estimate_wires.py --nets $(TOP_FLOW_DIR)/estimate_wires.txt --spef $(TOP_ECO_BEFORE_SPEF) \
	  --title "Top: wire capacitance of each net, global-route estimate (5_1_grt.odb) against OpenRCX extraction of the routed layout before the ECO (eco_before.spef), SS; written by make top-estimate-wires" \
	  --title "Layouts: 5_1_grt.odb of $$(date -u -r $(TOP_RESULTS)/5_1_grt.odb '+%F %H:%M') UTC, eco_before.spef of $$(date -u -r $(TOP_ECO_BEFORE_SPEF) '+%F %H:%M') UTC" \
	  --title "A net is 'not from routes' where its global-route estimate equals its placement estimate" \
	  > runs/atc_top_estimate_wires.txt
