# Functional ECO of release 1.4 (CTRL.wc_off) on the routed top of release 1.3
#
#   make eco-wc-off-synth    the patched RTL synthesized by the top's script
#
# The patched copy comes from mk/eco_source.mk. Every step reads the frozen
# top's final layout and writes under build/eco_wc_off.

# It is read after tools/top.mk, whose names it uses.

ECO_WC_DIR = build/eco_wc_off
ECO_WC_SYN = $(ECO_WC_DIR)/syn

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, with the top's script and settings

ECO_WC_RTL = $(patsubst rtl/%,$(ECO_WC_SRC)/rtl/%,$(TOP_RTL))

$(eval $(call content_stamp,$(ECO_WC_SYN)/inputs.sha,tools/synth.tcl $(ECO_WC_SRC)/done $(TOP_SDC) \
  $(TOP_SLICE_LIB) $(TOP_SLICE_LEF) $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/tech.mk,$(TOP_LIBS) $(TOP_DONT_USE_SYNTH)))

$(ECO_WC_SYN)/atc_top.v: $(ECO_WC_SYN)/inputs.sha
	SYN_TOP=atc_top \
	SYN_FILES="$(ECO_WC_RTL)" \
	SYN_LIBS="$(TOP_LIBS)" \
	SYN_MACRO_LIBS="$(abspath $(TOP_SLICE_LIB))" \
	SYN_LEFS="$(TOP_LEFS)" \
	SYN_LAYER_RC=$(TECH_DIR)/layer_rc.tcl \
	SYN_DONT_USE="$(TOP_DONT_USE_SYNTH)" \
	SYN_SDC=$(TOP_SDC) \
	SDC_DIR=/opt/signoff \
	SYN_OUT=$(ECO_WC_SYN) \
	SYN_THREADS=$(TOP_THREADS) \
	$(GATESYN) tools/synth.tcl > $(ECO_WC_SYN)/synth.log 2>&1 || { tail -20 $(ECO_WC_SYN)/synth.log; exit 1; }

.PHONY: eco-wc-off-synth
eco-wc-off-synth: $(ECO_WC_SYN)/atc_top.v

# ---------------------------------------------------------------------------
# The logic change alone: eco/wc_off/netlist_edit.tcl on the released top's
# final database, written as a netlist for the proofs before any layout step

ECO_WC_EDIT      = eco/wc_off/netlist_edit.tcl
ECO_WC_START     = $(TOP_RESULTS)/6_final.odb
ECO_WC_START_SDC = $(TOP_RESULTS)/6_final.sdc
ECO_WC_NETLIST   = $(ECO_WC_DIR)/netlist

$(ECO_WC_NETLIST)/atc_top_edit_no_scan_out.v: $(ECO_WC_EDIT) flow/atc_top/eco_edit_netlist.tcl $(ECO_TOP_DIR)/eco.done
	mkdir -p $(@D)
	ECO_START=$(ECO_WC_START) ECO_EDIT=$(ECO_WC_EDIT) NETLIST=$(ECO_WC_NETLIST)/atc_top_edit.v NETLIST_COPY=$@ \
	  $(LAYPNR) -exit flow/atc_top/eco_edit_netlist.tcl > $(@D)/edit.log 2>&1 || { tail -5 $(@D)/edit.log; exit 1; }

.PHONY: eco-wc-off-netlist
eco-wc-off-netlist: $(ECO_WC_NETLIST)/atc_top_edit_no_scan_out.v

# ---------------------------------------------------------------------------
# Layout: flow/common/functional_eco.tcl in a flow folder of its own, from a
# copy of the released top's final database; then the merged GDS as the
# final stage makes it, and the DEF for sign-off

ECO_WC_FLOW = $(ECO_WC_DIR)/flow
ECO_WC_RES  = $(ECO_WC_FLOW)/results/asap7/atc_top/base
ECO_WC_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(ECO_WC_FLOW))

ECO_WC_LAYOUT_INPUTS = flow/common/functional_eco.tcl flow/common/stage_margins.tcl $(ECO_WC_EDIT) \
  flow/atc_top/config.mk flow/atc_top/supply_rc.tcl $(TECH_DIR)/stage_margins.tcl $(ECO_WC_START) $(ECO_WC_START_SDC)
$(eval $(call content_stamp,$(ECO_WC_DIR)/layout.sha,$(ECO_WC_LAYOUT_INPUTS),))

$(ECO_WC_DIR)/layout.done: $(ECO_TOP_DIR)/eco.done $(ECO_WC_DIR)/layout.sha
	rm -rf $(ECO_WC_FLOW) $@
	mkdir -p $(ECO_WC_RES)
	cp $(ECO_WC_START) $(ECO_WC_RES)/6_eco_start.odb
	cp $(ECO_WC_START_SDC) $(ECO_WC_RES)/6_eco_start.sdc
	# Edit, placement, repair, routing, fill and extraction; writes 6_final.odb, .def, .v, .spef
	ECO_EDIT=$(abspath $(ECO_WC_EDIT)) ECO_REPORT=$(abspath $(ECO_WC_DIR)/eco_report.txt) \
	  $(ECO_WC_ORFS) run RUN_SCRIPT=$(abspath flow/common/functional_eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  > $(ECO_WC_DIR)/layout.log 2>&1 || { tail -20 $(ECO_WC_DIR)/layout.log; exit 1; }
	cp $(ECO_WC_START_SDC) $(ECO_WC_RES)/6_final.sdc
	# Merged GDS with the slice layout
	$(ECO_WC_ORFS) do-gds > $(ECO_WC_DIR)/gds.log 2>&1 || { tail -20 $(ECO_WC_DIR)/gds.log; exit 1; }
	TOP_DB=$(abspath $(ECO_WC_RES)/6_final.odb) TOP_DEF=$(abspath $(ECO_WC_DIR)/atc_top_wc_off.def) \
	  $(LAYPNR) -exit flow/atc_top/write_def.tcl > $(ECO_WC_DIR)/def.log 2>&1
	cp $(ECO_WC_RES)/6_final.gds $(ECO_WC_DIR)/atc_top_wc_off.gds
	touch $@

.PHONY: top-eco-wc-off
top-eco-wc-off: $(ECO_WC_DIR)/layout.done

# ---------------------------------------------------------------------------
# Proofs by eqcheck: the edit's netlist and the ECO's final netlist, each
# against the patched RTL and against the resynthesized netlist; and the
# bad inputs that must fail: the released netlist against the patched RTL,
# and the final netlist with one output's driver inverted

ECO_WC_EQ      = $(ECO_WC_DIR)/eqcheck
ECO_WC_EQ_RTL  = $(patsubst rtl/%,$(ECO_WC_SRC)/rtl/%,$(filter-out rtl/atc_slice.sv,$(TOP_RTL))) $(ECO_WC_SRC)/rtl/atc_slice.sv
ECO_WC_EQ_TOP  = --top atc_top --blackbox atc_slice --clock clk msg_clk $(EQCHECK_SCAN)
ECO_WC_FINAL_COPY = $(ECO_WC_EQ)/atc_top_wc_off_no_scan_out.v

$(ECO_WC_FINAL_COPY): $(ECO_WC_DIR)/layout.done tools/eqcheck/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(ECO_WC_RES)/6_final.odb NETLIST=$(ECO_WC_EQ)/atc_top_wc_off.v NETLIST_COPY=$@ REMOVE_PORTS=scan_out \
	  $(EQCHECK_WRITE) > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

# $(call eco_wc_proof,NAME,NETLIST,REFERENCE FILES,EXTRA LIBS,EXPECT)
eco_wc_proof = $(EQCHECK_RUN) $(ECO_WC_EQ_TOP) --lib $(TOP_LIBS) $(4) --rtl $(3) --work $(ECO_WC_EQ)/$(1) --netlist $(2) --expect $(5)

.PHONY: eco-wc-off-eqcheck eco-wc-off-eqcheck-bad
eco-wc-off-eqcheck: $(ECO_WC_NETLIST)/atc_top_edit_no_scan_out.v $(ECO_WC_FINAL_COPY) $(ECO_WC_SYN)/atc_top.v
	$(call eco_wc_proof,edit_rtl,$(ECO_WC_NETLIST)/atc_top_edit_no_scan_out.v,$(ECO_WC_EQ_RTL),,equivalent)
	$(call eco_wc_proof,edit_synth,$(ECO_WC_NETLIST)/atc_top_edit_no_scan_out.v,$(ECO_WC_SYN)/atc_top.v,$(TOP_SLICE_LIB),equivalent)
	$(call eco_wc_proof,final_rtl,$(ECO_WC_FINAL_COPY),$(ECO_WC_EQ_RTL),,equivalent)
	$(call eco_wc_proof,final_synth,$(ECO_WC_FINAL_COPY),$(ECO_WC_SYN)/atc_top.v,$(TOP_SLICE_LIB),equivalent)

eco-wc-off-eqcheck-bad: $(EQCHECK_TOP_FINAL_COPY) $(ECO_WC_FINAL_COPY)
	$(call eco_wc_proof,released_rtl,$(EQCHECK_TOP_FINAL_COPY),$(ECO_WC_EQ_RTL),,different)
	$(EQCHECK_BAD_GATE) $(EQCHECK_FAULT) $(ECO_WC_FINAL_COPY) $(ECO_WC_EQ)/atc_top_wc_off_bad.v
	$(call eco_wc_proof,final_bad,$(ECO_WC_EQ)/atc_top_wc_off_bad.v,$(ECO_WC_EQ_RTL),,different)

# ---------------------------------------------------------------------------
# Pictures into runs/: the whole top after the ECO, and the ECO's area with
# its new cells and their nets highlighted

ECO_WC_CELLS = u_cfg_regs.walk_cache_off* u_cfg_regs.wc_off_* u_walker.wc_off_* u_walker.u_walk_cache.wc_off_*

runs/atc_top_wc_off.png: $(ECO_WC_DIR)/layout.done flow/common/draw_routed.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_PICTURE_LEFS)" VIEW=signals \
	  DEF_FILE=$(ECO_WC_DIR)/atc_top_wc_off.def IMAGE=$(abspath $@) RESOLUTION=0.25 \
	  $(OPENROAD) -no_splash -exit flow/common/draw_routed.tcl > $(ECO_WC_DIR)/picture.log 2>&1

runs/atc_top_wc_off_area.png: $(ECO_WC_DIR)/layout.done flow/atc_top/draw_eco.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_PICTURE_LEFS)" ECO_CELLS="$(ECO_WC_CELLS)" \
	  DEF_FILE=$(ECO_WC_DIR)/atc_top_wc_off.def IMAGE=$(abspath $@) RESOLUTION=0.05 \
	  $(OPENROAD) -no_splash -exit flow/atc_top/draw_eco.tcl > $(ECO_WC_DIR)/picture_area.log 2>&1

.PHONY: top-eco-wc-off-picture
top-eco-wc-off-picture: runs/atc_top_wc_off.png runs/atc_top_wc_off_area.png

# ---------------------------------------------------------------------------
# Own checks of the ECO's level, as for the released top: scan flush of the
# final netlist, flat timing across the slice boundary, the four-state reset
# check of the patched RTL, and (after its sign-off) the IR sum of the levels.
# Each writes under build/eco_wc_off/checks.

ECO_WC_CHECKS = $(ECO_WC_DIR)/checks
ECO_WC_TB     = $(ECO_WC_SRC)/tb

.PHONY: eco-wc-off-scan eco-wc-off-flat eco-wc-off-reset-x eco-wc-off-ir
eco-wc-off-scan: $(ECO_WC_DIR)/layout.done
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(ECO_WC_RES)/6_final.v CHECKS2_OUT=$(ECO_WC_CHECKS)

eco-wc-off-flat: $(ECO_WC_DIR)/layout.done
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RESULTS=$(ECO_WC_RES) CHECKS2_OUT=$(ECO_WC_CHECKS)

eco-wc-off-reset-x: $(ECO_WC_SRC)/done
	$(MAKE) --no-print-directory check-reset-x CHECKS_OUT=$(ECO_WC_CHECKS)/reset_x \
	  RESET_X_RTL="$(ECO_WC_SRC)/rtl/atc_pkg.sv $(filter-out $(ECO_WC_SRC)/rtl/atc_pkg.sv,$(sort $(wildcard $(ECO_WC_SRC)/rtl/atc_*.sv)))" \
	  RESET_X_BENCH="$(ECO_WC_TB)/models/fakeram_256x128.sv $(ECO_WC_TB)/models/ICGx1_ASAP7_75t_R.sv $(ECO_WC_TB)/atc_top_xcheck_tb.sv"

eco-wc-off-ir:
	$(MAKE) --no-print-directory check-ir FLAT_TOP_RESULTS=$(ECO_WC_RES) CHECKS2_OUT=$(ECO_WC_CHECKS) \
	  IR_TOP_POWER=build/signoff/atc_top_wc_off/power/instances.tsv

# ---------------------------------------------------------------------------
# The released layouts rebuilt: the final DEFs and netlists of both levels
# of release 1.3 have the SHA-256 of run 9 (runs/release_1_3_layouts.sha256),
# which shows that the frozen scripts still make them

.PHONY: release-1.3-layouts
release-1.3-layouts: $(ECO_TOP_DIR)/eco.done
	grep -v '^#' runs/release_1_3_layouts.sha256 | sha256sum --strict -c -
