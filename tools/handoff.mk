# Hand-off views of both levels, from the final layouts, into build/handoff
#
#   make handoff         for atc_slice and atc_top: GDS, abstract LEF, Liberty at
#                        SS, TT and FF, final netlist, SPEF at each corner, SDC of
#                        func and shift; each read back by the tool that consumes
#                        it; MANIFEST.txt and the views' clock-to-output;
#                        the sessions that wrote the timing views, checked from
#                        their logs; the pin map of each level by edge; the
#                        flow set-up for the next blocks (handoff-setup)
#   make handoff-cases   each read-back and check on a bad input; passes when
#                        every one fails
#
# The final layouts come from tools/slice.mk, tools/eco.mk and tools/top.mk:
# make handoff runs their steps first (HANDOFF_LAYOUT_STEPS), and they do
# nothing where the layouts are up to date. This file is read before slice.mk
# and top.mk, so it names their results itself, and reads their variables in
# recipes only.

HANDOFF_DIR     = build/handoff
HANDOFF_THREADS ?= 2

# ------------------------------------------------------------------------------
# Final layouts, in one place. Each DEF is a target of the layout flow, whose
# rule also makes the database and the GDS beside it; a post-route ECO stage
# replaces all three of a level.

HANDOFF_SLICE_DEF ?= build/flow_slice/atc_slice_6_final.def
HANDOFF_SLICE_ODB ?= build/flow_slice/results/asap7/atc_slice/base/6_final.odb
HANDOFF_SLICE_GDS ?= build/flow_slice/results/asap7/atc_slice/base/6_final.gds
HANDOFF_TOP_DEF   ?= build/flow_top/atc_top_final.def
HANDOFF_TOP_ODB   ?= build/flow_top/results/asap7/atc_top/base/6_final.odb
HANDOFF_TOP_GDS   ?= build/flow_top/results/asap7/atc_top/base/6_final.gds

# Flow set-up files for the next blocks (don't-use list, clock cells, layer RC,
# stage margins) go into build/handoff/setup/ by a target of their own; name it
# here and make handoff builds it and lists its files in the manifest.
# handoff-setup runs tech-handoff and adds the per-layer table of every routing
# layer (below).
HANDOFF_SETUP_TARGET ?= handoff-setup

# ------------------------------------------------------------------------------
# Settings

HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
HANDOFF_SLICE   = $(HANDOFF_DIR)/atc_slice
HANDOFF_TOP     = $(HANDOFF_DIR)/atc_top
HANDOFF_READ    = $(HANDOFF_DIR)/readback
HANDOFF_LOGS    = $(HANDOFF_DIR)/logs

# Kit files, read in recipes
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_KIT_LEFS = $(HANDOFF_TECH_LEF) \
                   $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef

# OpenRCX rules of each corner. ASAP7 ships one file with one process corner,
# which the sign-off extraction takes at every corner.
HANDOFF_RCX_RULES_SS ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RCX_RULES_TT ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_RCX_RULES_FF ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules

# The SRAM macro of the kit has an abstract and no layout, so its GDS cell is empty
HANDOFF_GDS_EMPTY_OK = fakeram_256x128

# Run and commit, recorded beside each view
HANDOFF_RUN   := $(shell date -u +%Y-%m-%dT%H:%M:%SZ)
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain),+uncommitted)
HANDOFF_BUILT  = echo "run $(HANDOFF_RUN) commit $(HANDOFF_COMMIT)" > $@.built

HANDOFF_READBACK = mkdir -p $(HANDOFF_READ) && OPENROAD=$(OPENROAD) bash tools/handoff/readback.sh

# ------------------------------------------------------------------------------
# Slice: GDS, netlist and SPEF from the final layout

$(HANDOFF_SLICE)/atc_slice.gds: $(HANDOFF_SLICE_DEF)
	mkdir -p $(@D)
	cp $(HANDOFF_SLICE_GDS) $@
	$(HANDOFF_BUILT)

# Extraction as the sign-off's, from the DEF in OpenROAD, one session a corner.
# The netlist is written in the SS session.
$(HANDOFF_SLICE)/atc_slice_%.spef: $(HANDOFF_SLICE_DEF) flow/common/extract_spef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	LEFS="$(HANDOFF_KIT_LEFS)" DEF_FILE=$(HANDOFF_SLICE_DEF) RCX_RULES=$(HANDOFF_RCX_RULES_$*) \
	  CORNER=$* SPEF_OUT=$@ $(if $(filter SS,$*),NETLIST_OUT=$(HANDOFF_SLICE)/atc_slice.v) \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/common/extract_spef.tcl \
	  > $(HANDOFF_LOGS)/atc_slice_$*_spef.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/atc_slice_$*_spef.log; exit 1; }
	$(HANDOFF_BUILT)
	$(if $(filter SS,$*),cp $@.built $(HANDOFF_SLICE)/atc_slice.v.built)

$(HANDOFF_SLICE)/atc_slice.v: $(HANDOFF_SLICE)/atc_slice_SS.spef

# ------------------------------------------------------------------------------
# Slice: abstract and timing views, one laypnr session a corner, from the final
# database and the hand-off SPEF of the corner (flow/atc_slice/write_views.tcl,
# as make slice-views writes them from the flow's own SPEF)

$(HANDOFF_SLICE)/atc_slice_%.lib: $(HANDOFF_SLICE)/atc_slice_%.spef $(HANDOFF_SLICE_DEF) \
                                  constraints/atc_slice.sdc flow/atc_slice/write_views.tcl
	LIB_FILES="$(call slice_corner_libs,$*,RVT LVT) $(SLICE_MACRO_LIBS)" SDC=constraints/atc_slice.sdc \
	  LAYER_RC=$(TECH_DIR)/layer_rc.tcl ODB_FILE=$(HANDOFF_SLICE_ODB) SPEF_FILE=$< CORNER=$* LIB_OUT=$@ \
	  $(if $(filter SS,$*),LEF_OUT=$(HANDOFF_SLICE)/atc_slice.lef) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/atc_slice/write_views.tcl \
	  > $(HANDOFF_LOGS)/atc_slice_$*_views.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/atc_slice_$*_views.log; exit 1; }
	$(HANDOFF_BUILT)
	$(if $(filter SS,$*),cp $@.built $(HANDOFF_SLICE)/atc_slice.lef.built)

$(HANDOFF_SLICE)/atc_slice.lef: $(HANDOFF_SLICE)/atc_slice_SS.lib

# ------------------------------------------------------------------------------
# Slice: the SDC of each mode, as read on the final layout at SS and written out

$(HANDOFF_SLICE)/atc_slice_%.sdc: $(HANDOFF_SLICE)/atc_slice_SS.spef constraints/atc_slice.sdc flow/common/write_mode_sdc.tcl
	LIB_FILES="$(call slice_corner_libs,SS,RVT LVT) $(SLICE_MACRO_LIBS)" ODB_FILE=$(HANDOFF_SLICE_ODB) \
	  SPEF_FILE=$< SDC=constraints/atc_slice.sdc MODE=$* SDC_OUT=$@ \
	  $(LAYPNR) -threads 1 -exit flow/common/write_mode_sdc.tcl \
	  > $(HANDOFF_LOGS)/atc_slice_$*_sdc.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/atc_slice_$*_sdc.log; exit 1; }
	$(HANDOFF_BUILT)

# ------------------------------------------------------------------------------
# Top: GDS, netlist and SPEF from the final layout, the slices by the hand-off
# abstract

$(HANDOFF_TOP)/atc_top.gds: $(HANDOFF_TOP_DEF)
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_GDS) $@
	$(HANDOFF_BUILT)

$(HANDOFF_TOP)/atc_top_%.spef: $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE)/atc_slice.lef flow/common/extract_spef.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	LEFS="$(HANDOFF_KIT_LEFS) $(HANDOFF_SLICE)/atc_slice.lef" DEF_FILE=$(HANDOFF_TOP_DEF) RCX_RULES=$(HANDOFF_RCX_RULES_$*) \
	  CORNER=$* SPEF_OUT=$@ $(if $(filter SS,$*),NETLIST_OUT=$(HANDOFF_TOP)/atc_top.v) \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/common/extract_spef.tcl \
	  > $(HANDOFF_LOGS)/atc_top_$*_spef.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/atc_top_$*_spef.log; exit 1; }
	$(HANDOFF_BUILT)
	$(if $(filter SS,$*),cp $@.built $(HANDOFF_TOP)/atc_top.v.built)

$(HANDOFF_TOP)/atc_top.v: $(HANDOFF_TOP)/atc_top_SS.spef

# ------------------------------------------------------------------------------
# Top: abstract and timing views, one laypnr session a corner, each on the
# hand-off slice view of its own corner (flow/atc_top/write_views.tcl)

$(HANDOFF_TOP)/atc_top_%.lib: $(HANDOFF_TOP)/atc_top_%.spef $(HANDOFF_SLICE)/atc_slice_%.lib $(HANDOFF_TOP_DEF) \
                              constraints/atc_top.sdc flow/atc_top/write_views.tcl
	LIB_FILES="$(call top_corner_libs,$*) $(HANDOFF_SLICE)/atc_slice_$*.lib" SDC=constraints/atc_top.sdc \
	  VIEW_SDC=$(HANDOFF_LOGS)/atc_top_$*_view.sdc ODB_FILE=$(HANDOFF_TOP_ODB) SPEF_FILE=$< CORNER=$* LIB_OUT=$@ \
	  $(if $(filter SS,$*),LEF_OUT=$(HANDOFF_TOP)/atc_top.lef) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit flow/atc_top/write_views.tcl \
	  > $(HANDOFF_LOGS)/atc_top_$*_views.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/atc_top_$*_views.log; exit 1; }
	$(HANDOFF_BUILT)
	$(if $(filter SS,$*),cp $@.built $(HANDOFF_TOP)/atc_top.lef.built)

$(HANDOFF_TOP)/atc_top.lef: $(HANDOFF_TOP)/atc_top_SS.lib

# ------------------------------------------------------------------------------
# Top: the SDC of each mode

$(HANDOFF_TOP)/atc_top_%.sdc: $(HANDOFF_TOP)/atc_top_SS.spef $(HANDOFF_SLICE)/atc_slice_SS.lib \
                              constraints/atc_top.sdc flow/common/write_mode_sdc.tcl
	LIB_FILES="$(call top_corner_libs,SS) $(HANDOFF_SLICE)/atc_slice_SS.lib" ODB_FILE=$(HANDOFF_TOP_ODB) \
	  SPEF_FILE=$< SDC=constraints/atc_top.sdc MODE=$* SDC_OUT=$@ \
	  $(LAYPNR) -threads 1 -exit flow/common/write_mode_sdc.tcl \
	  > $(HANDOFF_LOGS)/atc_top_$*_sdc.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/atc_top_$*_sdc.log; exit 1; }
	$(HANDOFF_BUILT)

# ------------------------------------------------------------------------------
# Read-back of every view by the tool that consumes it (tools/handoff/readback.sh).
# A read-back that fails leaves no result, so make fails and runs it again.

# GDS in KLayout, against the outline in the level's LEF
$(HANDOFF_READ)/atc_slice.gds.txt: $(HANDOFF_SLICE)/atc_slice.gds $(HANDOFF_SLICE)/atc_slice.lef \
                                   tools/handoff/read_gds.py tools/handoff/readback.sh
	$(HANDOFF_READBACK) gds $(HANDOFF_READ)/atc_slice.gds.log $< atc_slice $(HANDOFF_SLICE)/atc_slice.lef "$(HANDOFF_GDS_EMPTY_OK)" > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_READ)/atc_top.gds.txt: $(HANDOFF_TOP)/atc_top.gds $(HANDOFF_TOP)/atc_top.lef \
                                 tools/handoff/read_gds.py tools/handoff/readback.sh
	$(HANDOFF_READBACK) gds $(HANDOFF_READ)/atc_top.gds.log $< atc_top $(HANDOFF_TOP)/atc_top.lef "$(HANDOFF_GDS_EMPTY_OK)" > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Abstract and the Liberty of each corner, loaded together in OpenROAD
$(HANDOFF_READ)/atc_slice_%.lib.txt: $(HANDOFF_SLICE)/atc_slice_%.lib $(HANDOFF_SLICE)/atc_slice.lef \
                                     tools/handoff/read_lef_lib.tcl tools/handoff/check_log.sh tools/handoff/readback.sh
	$(HANDOFF_READBACK) lef-lib $(HANDOFF_READ)/atc_slice_$*.lib.log $(HANDOFF_TECH_LEF) $(HANDOFF_SLICE)/atc_slice.lef $< atc_slice > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_READ)/atc_top_%.lib.txt: $(HANDOFF_TOP)/atc_top_%.lib $(HANDOFF_TOP)/atc_top.lef \
                                   tools/handoff/read_lef_lib.tcl tools/handoff/check_log.sh tools/handoff/readback.sh
	$(HANDOFF_READBACK) lef-lib $(HANDOFF_READ)/atc_top_$*.lib.log $(HANDOFF_TECH_LEF) $(HANDOFF_TOP)/atc_top.lef $< atc_top > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Netlist linked on the corner's views, with the SPEF of that corner, in OpenSTA
$(HANDOFF_READ)/atc_slice_%.spef.txt: $(HANDOFF_SLICE)/atc_slice_%.spef $(HANDOFF_SLICE)/atc_slice.v \
                                      tools/handoff/read_netlist.tcl tools/handoff/check_log.sh tools/handoff/readback.sh
	$(HANDOFF_READBACK) netlist $(HANDOFF_READ)/atc_slice_$*.spef.log "$(call slice_corner_libs,$*,RVT LVT) $(SLICE_MACRO_LIBS)" \
	  $(HANDOFF_SLICE)/atc_slice.v atc_slice $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_READ)/atc_top_%.spef.txt: $(HANDOFF_TOP)/atc_top_%.spef $(HANDOFF_TOP)/atc_top.v $(HANDOFF_SLICE)/atc_slice_%.lib \
                                    tools/handoff/read_netlist.tcl tools/handoff/check_log.sh tools/handoff/readback.sh
	$(HANDOFF_READBACK) netlist $(HANDOFF_READ)/atc_top_$*.spef.log "$(call top_corner_libs,$*) $(HANDOFF_SLICE)/atc_slice_$*.lib" \
	  $(HANDOFF_TOP)/atc_top.v atc_top $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Each mode's SDC on the linked netlist, in OpenSTA, SS views
$(HANDOFF_READ)/atc_slice_%.sdc.txt: $(HANDOFF_SLICE)/atc_slice_%.sdc $(HANDOFF_SLICE)/atc_slice.v \
                                     tools/handoff/read_sdc.tcl tools/handoff/check_log.sh tools/handoff/readback.sh
	$(HANDOFF_READBACK) sdc $(HANDOFF_READ)/atc_slice_$*.sdc.log "$(call slice_corner_libs,SS,RVT LVT) $(SLICE_MACRO_LIBS)" \
	  $(HANDOFF_SLICE)/atc_slice.v atc_slice $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_READ)/atc_top_%.sdc.txt: $(HANDOFF_TOP)/atc_top_%.sdc $(HANDOFF_TOP)/atc_top.v $(HANDOFF_SLICE)/atc_slice_SS.lib \
                                   tools/handoff/read_sdc.tcl tools/handoff/check_log.sh tools/handoff/readback.sh
	$(HANDOFF_READBACK) sdc $(HANDOFF_READ)/atc_top_$*.sdc.log "$(call top_corner_libs,SS) $(HANDOFF_SLICE)/atc_slice_SS.lib" \
	  $(HANDOFF_TOP)/atc_top.v atc_top $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# ------------------------------------------------------------------------------
# Flow set-up: the files of make tech-handoff, then the per-layer RC of every
# routing layer of the technology LEF (tools/handoff/layer_rc_table.py): the
# placement value of each layer from layer_rc.tcl, the rule that global-route
# estimates follow, and set_layer_rc lines at the rule for the layers above the
# signal layers, which layer_rc.tcl leaves out. tech-handoff empties the folder
# first, so this runs after it every time.

HANDOFF_RCX_RULES    = $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_UPPER_LAYERS = M8 M9
HANDOFF_LAYER_TABLE  = python3 tools/handoff/layer_rc_table.py --tech-lef $(HANDOFF_TECH_LEF) --rules $(HANDOFF_RCX_RULES) \
                         --upper-layers $(HANDOFF_UPPER_LAYERS)

.PHONY: handoff-setup
handoff-setup: tech-handoff
	$(HANDOFF_LAYER_TABLE) --layer-rc $(HANDOFF_DIR)/setup/layer_rc.tcl \
	  --table $(HANDOFF_DIR)/setup/layer_rc_table.txt --upper $(HANDOFF_DIR)/setup/layer_rc_upper.tcl

# ------------------------------------------------------------------------------
# Pin map by edge of each level, from its final DEF (tools/handoff/pin_map.py):
# each bus with its edge, bit count, layer, direction and span along the edge.
# It fails where a signal pin lies on no edge.

HANDOFF_PINS = $(HANDOFF_DIR)/pins

$(HANDOFF_PINS)/atc_slice.txt: $(HANDOFF_SLICE_DEF) tools/handoff/pin_map.py
	mkdir -p $(@D)
	python3 tools/handoff/pin_map.py --def $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_PINS)/atc_top.txt: $(HANDOFF_TOP_DEF) tools/handoff/pin_map.py
	mkdir -p $(@D)
	python3 tools/handoff/pin_map.py --def $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

HANDOFF_PIN_MAPS = $(HANDOFF_PINS)/atc_slice.txt $(HANDOFF_PINS)/atc_top.txt

# ------------------------------------------------------------------------------
# Views, read-backs, clock-to-output and the manifest

HANDOFF_LEVEL_VIEWS = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc)
HANDOFF_VIEWS = $(call HANDOFF_LEVEL_VIEWS,$(HANDOFF_SLICE),atc_slice) $(call HANDOFF_LEVEL_VIEWS,$(HANDOFF_TOP),atc_top)

HANDOFF_LEVEL_READS = $(HANDOFF_READ)/$(1).gds.txt \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READ)/$(1)_$(corner).lib.txt $(HANDOFF_READ)/$(1)_$(corner).spef.txt) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_READ)/$(1)_$(mode).sdc.txt)
HANDOFF_READS = $(call HANDOFF_LEVEL_READS,atc_slice) $(call HANDOFF_LEVEL_READS,atc_top)

# Clock-to-output of every timing view: the one-corner sessions give each
# corner its own
$(HANDOFF_DIR)/clock_to_output.txt: $(filter %.lib,$(HANDOFF_VIEWS)) tools/handoff/clock_to_output.py
	{ echo "# Clock-to-output of the hand-off timing views, first table entry (least clock slew and load), ps; written by make handoff"; \
	  python3 tools/handoff/clock_to_output.py --pins rsp_valid,req_ready,mreq_valid $(filter $(HANDOFF_SLICE)/%.lib,$^); \
	  python3 tools/handoff/clock_to_output.py --pins 'dma0_rsp_valid,dma0_req_ready,m_axi_arvalid,pt_out[0]' $(filter $(HANDOFF_TOP)/%.lib,$^); \
	} > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Each timing view's session, from its log: one corner's Liberty and SPEF, and
# an SDC without the input drivers (tools/handoff/check_view_sessions.py)
HANDOFF_SESSION_CHECK = python3 tools/handoff/check_view_sessions.py --cornerless fakeram_256x128.lib --guard SLICE_VIEW_SDC
HANDOFF_SESSIONS = $(foreach level,atc_slice atc_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/$(level)_$(corner)_views.log:$(corner)))

$(HANDOFF_DIR)/view_sessions.txt: $(filter %.lib,$(HANDOFF_VIEWS)) tools/handoff/check_view_sessions.py
	{ echo "# Sessions that wrote the timing views, from their logs; written by make handoff"; \
	  $(HANDOFF_SESSION_CHECK) $(HANDOFF_SESSIONS); } > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_READS) $(HANDOFF_DIR)/clock_to_output.txt $(HANDOFF_PIN_MAPS) \
                             $(HANDOFF_DIR)/view_sessions.txt tools/handoff/manifest.sh $(HANDOFF_SETUP_TARGET)
	HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	  SLICE_FINAL="$(HANDOFF_SLICE_DEF) $(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_GDS)" \
	  TOP_FINAL="$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS)" \
	  bash tools/handoff/manifest.sh $(HANDOFF_DIR) $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > $@.new
	mv $@.new $@

# The final layouts first, one step after the other in the order of make
# signoff, so that each level's post-route ECO stage has rewritten its final
# files before a view reads them, and the top is laid out on the ECO'd slice.
# A rule's prerequisites alone would reach the final stage's files without the
# ECO stage. Each step does nothing when its inputs are unchanged.
HANDOFF_LAYOUT_STEPS = slice-final slice-eco slice-views top-final top-eco

.PHONY: handoff handoff-layouts
handoff-layouts:
	for step in $(HANDOFF_LAYOUT_STEPS); do \
	  $(MAKE) --no-print-directory $$step || exit 1; \
	done

handoff:
	$(MAKE) --no-print-directory handoff-layouts
	$(MAKE) --no-print-directory $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

# ------------------------------------------------------------------------------
# Each read-back on a bad input: the case passes when the read-back fails.
# The bad inputs are cut from the hand-off views, but one SDC that is kept in
# tests/cases/.

HANDOFF_CASES = $(HANDOFF_DIR)/cases

# Runs a read-back that must fail, and keeps what it said
HANDOFF_EXPECT_FAIL = if $(HANDOFF_READBACK)

# Liberty with a cut-off cell: the first half of the slice's SS view
$(HANDOFF_CASES)/lib_cut.txt: $(HANDOFF_SLICE)/atc_slice_SS.lib $(HANDOFF_SLICE)/atc_slice.lef tools/handoff/readback.sh
	mkdir -p $(@D)
	head -n $$(( $$(wc -l < $<) / 2 )) $< > $(HANDOFF_CASES)/atc_slice_SS_cut.lib
	$(HANDOFF_EXPECT_FAIL) lef-lib $(HANDOFF_CASES)/lib_cut.log $(HANDOFF_TECH_LEF) $(HANDOFF_SLICE)/atc_slice.lef \
	  $(HANDOFF_CASES)/atc_slice_SS_cut.lib atc_slice > $@.out; then echo "FAIL case lib_cut: the read-back passed"; exit 1; fi
	{ echo "case lib_cut: Liberty cut off in the middle of the cell"; cat $@.out; } > $@

# LEF whose clock pin has another name than the Liberty's
$(HANDOFF_CASES)/lef_pin.txt: $(HANDOFF_SLICE)/atc_slice_SS.lib $(HANDOFF_SLICE)/atc_slice.lef tools/handoff/readback.sh
	mkdir -p $(@D)
	sed -e 's/^  PIN clk$$/  PIN clock/' -e 's/^  END clk$$/  END clock/' $(HANDOFF_SLICE)/atc_slice.lef > $(HANDOFF_CASES)/atc_slice_pin.lef
	$(HANDOFF_EXPECT_FAIL) lef-lib $(HANDOFF_CASES)/lef_pin.log $(HANDOFF_TECH_LEF) $(HANDOFF_CASES)/atc_slice_pin.lef \
	  $(HANDOFF_SLICE)/atc_slice_SS.lib atc_slice > $@.out; then echo "FAIL case lef_pin: the read-back passed"; exit 1; fi
	{ echo "case lef_pin: LEF pin clk renamed clock"; cat $@.out; } > $@

# Netlist with one cell that no library has
$(HANDOFF_CASES)/netlist_cell.txt: $(HANDOFF_SLICE)/atc_slice.v $(HANDOFF_SLICE)/atc_slice_SS.spef tools/handoff/readback.sh
	mkdir -p $(@D)
	sed -e '0,/^ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_X /' $(HANDOFF_SLICE)/atc_slice.v > $(HANDOFF_CASES)/atc_slice_cell.v
	$(HANDOFF_EXPECT_FAIL) netlist $(HANDOFF_CASES)/netlist_cell.log "$(call slice_corner_libs,SS,RVT LVT) $(SLICE_MACRO_LIBS)" \
	  $(HANDOFF_CASES)/atc_slice_cell.v atc_slice $(HANDOFF_SLICE)/atc_slice_SS.spef > $@.out; then echo "FAIL case netlist_cell: the read-back passed"; exit 1; fi
	{ echo "case netlist_cell: one SDFHx1_ASAP7_75t_R made SDFHx1_ASAP7_75t_X"; cat $@.out; } > $@

# SPEF of the other level: the slice's on the top netlist
$(HANDOFF_CASES)/spef_level.txt: $(HANDOFF_TOP)/atc_top.v $(HANDOFF_SLICE)/atc_slice_SS.spef $(HANDOFF_SLICE)/atc_slice_SS.lib tools/handoff/readback.sh
	mkdir -p $(@D)
	$(HANDOFF_EXPECT_FAIL) netlist $(HANDOFF_CASES)/spef_level.log "$(call top_corner_libs,SS) $(HANDOFF_SLICE)/atc_slice_SS.lib" \
	  $(HANDOFF_TOP)/atc_top.v atc_top $(HANDOFF_SLICE)/atc_slice_SS.spef > $@.out; then echo "FAIL case spef_level: the read-back passed"; exit 1; fi
	{ echo "case spef_level: atc_slice's SS SPEF on the atc_top netlist"; cat $@.out; } > $@

# SDC naming a port that the slice does not have
$(HANDOFF_CASES)/sdc_port.txt: $(HANDOFF_SLICE)/atc_slice.v tests/cases/handoff_unmatched_port.sdc tools/handoff/readback.sh
	mkdir -p $(@D)
	$(HANDOFF_EXPECT_FAIL) sdc $(HANDOFF_CASES)/sdc_port.log "$(call slice_corner_libs,SS,RVT LVT) $(SLICE_MACRO_LIBS)" \
	  $(HANDOFF_SLICE)/atc_slice.v atc_slice tests/cases/handoff_unmatched_port.sdc > $@.out; then echo "FAIL case sdc_port: the read-back passed"; exit 1; fi
	{ echo "case sdc_port: tests/cases/handoff_unmatched_port.sdc names req_address"; cat $@.out; } > $@

# GDS cut off after its first megabyte
$(HANDOFF_CASES)/gds_cut.txt: $(HANDOFF_SLICE)/atc_slice.gds $(HANDOFF_SLICE)/atc_slice.lef tools/handoff/readback.sh
	mkdir -p $(@D)
	head -c 1000000 $< > $(HANDOFF_CASES)/atc_slice_cut.gds
	$(HANDOFF_EXPECT_FAIL) gds $(HANDOFF_CASES)/gds_cut.log $(HANDOFF_CASES)/atc_slice_cut.gds atc_slice $(HANDOFF_SLICE)/atc_slice.lef \
	  "$(HANDOFF_GDS_EMPTY_OK)" > $@.out; then echo "FAIL case gds_cut: the read-back passed"; exit 1; fi
	{ echo "case gds_cut: GDS cut after 1,000,000 bytes"; cat $@.out; } > $@

# Top DEF with one signal pin moved 20 um into the die: the pin map must fail
$(HANDOFF_CASES)/pin_inside.txt: $(HANDOFF_TOP_DEF) tools/handoff/pin_map.py tools/handoff/move_pin.py
	mkdir -p $(@D)
	python3 tools/handoff/move_pin.py $< $(HANDOFF_CASES)/atc_top_pin_inside.def clk 20
	if python3 tools/handoff/pin_map.py --def $(HANDOFF_CASES)/atc_top_pin_inside.def > $@.out 2>&1; then \
	  echo "FAIL case pin_inside: the pin map passed"; exit 1; fi
	{ echo "case pin_inside: top pin clk moved 20 um north, into the die"; cat $@.out; } > $@

# Layer values without M4: the per-layer table must fail
$(HANDOFF_CASES)/layer_missing.txt: tools/handoff/layer_rc_table.py $(HANDOFF_SETUP_TARGET)
	mkdir -p $(@D)
	grep -v -- '-layer M4 ' $(HANDOFF_DIR)/setup/layer_rc.tcl > $(HANDOFF_CASES)/layer_rc_no_m4.tcl
	if $(HANDOFF_LAYER_TABLE) --layer-rc $(HANDOFF_CASES)/layer_rc_no_m4.tcl \
	    --table $(HANDOFF_CASES)/layer_rc_table_no_m4.txt --upper $(HANDOFF_CASES)/layer_rc_upper_no_m4.tcl > $@.out 2>&1; then \
	  echo "FAIL case layer_missing: the per-layer table passed"; exit 1; fi
	{ echo "case layer_missing: layer_rc.tcl without its M4 line"; cat $@.out; } > $@

# The FF session's log of the top with one SS library read: the session check must fail
$(HANDOFF_CASES)/session_corner.txt: $(HANDOFF_TOP)/atc_top_FF.lib tools/handoff/check_view_sessions.py
	mkdir -p $(@D)
	{ cat $(HANDOFF_LOGS)/atc_top_FF_views.log; \
	  echo "read $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"; } > $(HANDOFF_CASES)/atc_top_FF_views_ss.log
	if $(HANDOFF_SESSION_CHECK) $(HANDOFF_CASES)/atc_top_FF_views_ss.log:FF > $@.out 2>&1; then \
	  echo "FAIL case session_corner: the session check passed"; exit 1; fi
	{ echo "case session_corner: the top's FF session log with an SS library read"; cat $@.out; } > $@

# The same log naming the committed top SDC, which sets the input drivers: must fail
$(HANDOFF_CASES)/session_driver.txt: $(HANDOFF_TOP)/atc_top_FF.lib tools/handoff/check_view_sessions.py
	mkdir -p $(@D)
	sed 's|$(HANDOFF_LOGS)/atc_top_FF_view.sdc|constraints/atc_top.sdc|' $(HANDOFF_LOGS)/atc_top_FF_views.log \
	  > $(HANDOFF_CASES)/atc_top_FF_views_driver.log
	if $(HANDOFF_SESSION_CHECK) $(HANDOFF_CASES)/atc_top_FF_views_driver.log:FF > $@.out 2>&1; then \
	  echo "FAIL case session_driver: the session check passed"; exit 1; fi
	{ echo "case session_driver: the top's FF session log reading constraints/atc_top.sdc"; cat $@.out; } > $@

HANDOFF_CASE_RESULTS = $(addprefix $(HANDOFF_CASES)/,lib_cut.txt lef_pin.txt netlist_cell.txt spef_level.txt sdc_port.txt gds_cut.txt \
                         pin_inside.txt layer_missing.txt session_corner.txt session_driver.txt)

.PHONY: handoff-cases
handoff-cases: $(HANDOFF_CASE_RESULTS)
	cat $(HANDOFF_CASE_RESULTS)
