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
