# Post-route ECO of both levels, after the final stage, on laypnr through
# OpenROAD-flow-scripts:
#
#   make slice-eco   repair and incremental route of the routed slice
#   make top-eco     the same at the top; its GDS merges the slice layout
#
# The stage runs flow/common/eco.tcl on the final stage's routed and filled
# database (6_1_fill.odb): design-rule repair (slew, capacitance, fanout),
# setup and hold repair at both corners with the route stage's margins, a
# buffer before each hold endpoint left over, legalisation with unchanged cells
# locked, incremental global and detailed route of the touched nets, fill and
# extraction. It writes the final stage's names anew (6_final.odb, .def, .v,
# .spef, .gds and the sign-off DEF), so the views, checks and sign-off that
# follow read the ECO'd layout. What it changed, and slack and violations
# before and after at each corner, go to build/flow_*/eco/eco_report.txt.
#
# The stage runs again when its script, settings or input database change in
# content (mk/hash.mk), or when the final stage has run again since. It is
# read through the Makefile, after mk/hash.mk and ahead of tools/slice.mk and
# tools/top.mk, whose flow commands (SLICE_ORFS, TOP_ORFS) its recipes call.

LAYPNR ?= /usr/local/bin/laypnr

ECO_SCRIPT          = flow/common/eco.tcl
ECO_TECH            = build/tech
# Buffer before an endpoint that still misses hold after repair_timing, and the
# setup slack (ps) that the endpoint must have to take it
ECO_HOLD_CELL       ?= BUFx2_ASAP7_75t_R
ECO_HOLD_SETUP_ROOM ?= 30
# Hold slack (ps) under which an endpoint counts as missing after repair_timing;
# 0 in the flow, higher only to exercise the insert_buffer step
ECO_HOLD_LEFT       ?= 0
# Cap (ps) on the setup slack that setup repair aims at: the worst setup slack
# of the routed layout before the ECO, less 1 ps, up to this figure
ECO_SETUP_KEEP      ?= 100
ECO_SETTINGS        = $(ECO_HOLD_CELL) $(ECO_HOLD_SETUP_ROOM) $(ECO_HOLD_LEFT) $(ECO_SETUP_KEEP)

# Environment of the ECO session, beyond the flow's own
eco_env = ECO_REPORT=$(abspath $(1)/eco_report.txt) \
  ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_HOLD_SETUP_ROOM=$(ECO_HOLD_SETUP_ROOM) ECO_HOLD_LEFT=$(ECO_HOLD_LEFT) ECO_SETUP_KEEP=$(ECO_SETUP_KEEP) \
  RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_eco

# ------------------------------------------------------------------------------
# atc_slice

ECO_SLICE_FLOW = build/flow_slice
ECO_SLICE_RES  = $(ECO_SLICE_FLOW)/results/asap7/atc_slice/base
ECO_SLICE_DIR  = $(ECO_SLICE_FLOW)/eco

ECO_SLICE_INPUTS = $(ECO_SCRIPT) flow/common/stage_margins.tcl flow/atc_slice/config.mk \
                   $(ECO_TECH)/stage_margins.tcl $(ECO_SLICE_RES)/6_1_fill.odb
$(eval $(call content_stamp,$(ECO_SLICE_DIR)/inputs.sha,$(ECO_SLICE_INPUTS),$(ECO_SETTINGS)))

# The final stage first; its DEF is written anew here, after the database
$(ECO_SLICE_DIR)/eco.done: $(ECO_SLICE_FLOW)/atc_slice_6_final.def $(ECO_SLICE_DIR)/inputs.sha
	mkdir -p $(ECO_SLICE_DIR)
	rm -f $(ECO_SLICE_DIR)/eco_report.txt $@
	# Repair, incremental route and extraction; writes 6_final.odb, .def, .v, .spef
	$(call eco_env,$(ECO_SLICE_DIR)) $(SLICE_ORFS) run > $(ECO_SLICE_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_SLICE_DIR)/eco.log; exit 1; }
	test -s $(ECO_SLICE_DIR)/eco_report.txt
	# GDS from the new 6_final.def, as the final stage makes it
	$(SLICE_ORFS) do-gds > $(ECO_SLICE_DIR)/gds.log 2>&1 || { tail -20 $(ECO_SLICE_DIR)/gds.log; exit 1; }
	# DEF for sign-off and pictures, from the new database
	ODB_FILE=$(abspath $(ECO_SLICE_RES)/6_final.odb) DEF_FILE=$(abspath $(ECO_SLICE_FLOW)/atc_slice_6_final.def) \
	  $(LAYPNR) -exit flow/common/write_def.tcl > $(ECO_SLICE_DIR)/def.log 2>&1
	touch $@

.PHONY: slice-eco
slice-eco: $(ECO_SLICE_DIR)/eco.done

# ------------------------------------------------------------------------------
# atc_top

ECO_TOP_FLOW = build/flow_top
ECO_TOP_RES  = $(ECO_TOP_FLOW)/results/asap7/atc_top/base
ECO_TOP_DIR  = $(ECO_TOP_FLOW)/eco

ECO_TOP_INPUTS = $(ECO_SCRIPT) flow/common/stage_margins.tcl flow/atc_top/config.mk flow/atc_top/supply_rc.tcl \
                 $(ECO_TECH)/stage_margins.tcl $(ECO_TOP_RES)/6_1_fill.odb
$(eval $(call content_stamp,$(ECO_TOP_DIR)/inputs.sha,$(ECO_TOP_INPUTS),$(ECO_SETTINGS)))

$(ECO_TOP_DIR)/eco.done: $(ECO_TOP_FLOW)/atc_top_final.def $(ECO_TOP_DIR)/inputs.sha
	mkdir -p $(ECO_TOP_DIR)
	rm -f $(ECO_TOP_DIR)/eco_report.txt $@
	# Repair, incremental route and extraction; writes 6_final.odb, .def, .v, .spef
	$(call eco_env,$(ECO_TOP_DIR)) $(TOP_ORFS) run > $(ECO_TOP_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_TOP_DIR)/eco.log; exit 1; }
	test -s $(ECO_TOP_DIR)/eco_report.txt
	# Merged GDS from the new 6_final.def and the slice layout, as the final stage makes it
	$(TOP_ORFS) do-gds > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }
	# DEF for sign-off and pictures, from the new database
	TOP_DB=$(abspath $(ECO_TOP_RES)/6_final.odb) TOP_DEF=$(abspath $(ECO_TOP_FLOW)/atc_top_final.def) \
	  $(LAYPNR) -exit flow/atc_top/write_def.tcl > $(ECO_TOP_DIR)/def.log 2>&1
	touch $@

.PHONY: top-eco
top-eco: $(ECO_TOP_DIR)/eco.done

# ------------------------------------------------------------------------------
# One path before and after the top's ECO, for a diagnosis
#
#   make top-eco-path ECO_PATH_PIN=u_slice1/fill_ppn[24]
#
# flow/common/path_compare.tcl reports the slow-corner setup path through the
# pin on 6_1_fill.odb with the ECO's eco_before.spef, and on 6_final.odb with
# 6_final.spef, each followed by the ten worst setup endpoints. Reports go to
# build/flow_top/eco/path_before.txt and path_after.txt.

ECO_PATH_PIN ?= u_slice1/fill_ppn[24]

.PHONY: top-eco-path
top-eco-path:
	test -f $(ECO_TOP_DIR)/eco.done
	PC_ODB=6_1_fill.odb PC_SDC=6_1_fill.sdc PC_SPEF=$(abspath $(ECO_TOP_FLOW)/objects/asap7/atc_top/base/eco_before.spef) \
	  PC_THRU='$(ECO_PATH_PIN)' $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/path_compare.tcl) \
	  RUN_LOG_NAME_STEM=path_before > $(ECO_TOP_DIR)/path_before.txt 2>&1
	PC_ODB=6_final.odb PC_SDC=6_final.sdc PC_SPEF=$(abspath $(ECO_TOP_RES)/6_final.spef) \
	  PC_THRU='$(ECO_PATH_PIN)' $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/path_compare.tcl) \
	  RUN_LOG_NAME_STEM=path_after > $(ECO_TOP_DIR)/path_after.txt 2>&1
	grep -h "slack (" $(ECO_TOP_DIR)/path_before.txt $(ECO_TOP_DIR)/path_after.txt
