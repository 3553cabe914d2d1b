# Technology set-up, generated into build/tech from the installed kit

TECH_DIR      ?= build/tech
TECH_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TECH_VT       ?= R L SL
TECH_CLOCK_VT ?= R

TECH_FITTED = $(wildcard flow/tech/layer_rc_fitted.tcl)
TECH_INPUTS = flow/tech/make_tech.py flow/tech/fit_rc.py flow/tech/stage_margins.txt $(TECH_FITTED) \
              $(TECH_PLATFORM)/setRC.tcl $(TECH_PLATFORM)/rcx_patterns.rules \
              $(wildcard $(TECH_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

$(eval $(call content_stamp,$(TECH_DIR)/inputs.sha,$(TECH_INPUTS),$(TECH_VT) $(TECH_CLOCK_VT)))

# Cell lists, wire values and stage margins
$(TECH_DIR)/tech.mk: $(TECH_DIR)/inputs.sha
	python3 flow/tech/make_tech.py --platform $(TECH_PLATFORM) \
	  --vt $(TECH_VT) --clock-vt $(TECH_CLOCK_VT) \
	  --margins flow/tech/stage_margins.txt $(if $(TECH_FITTED),--fitted $(TECH_FITTED)) --out $(TECH_DIR)

$(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/stage_margins.tcl $(TECH_DIR)/dont_use.txt $(TECH_DIR)/clock_cells.txt: $(TECH_DIR)/tech.mk

.PHONY: tech
tech: $(TECH_DIR)/tech.mk

# Rescale every routing layer's rule to the extraction of a routed slice:
#   make tech-fit FIT_DEF=routed.def FIT_SPEF=extracted.spef FIT_SOURCE="what run"
# The result is committed, as it comes from a layout, not from the kit.
# A new value reruns every stage of both levels, synthesis included.
.PHONY: tech-fit
tech-fit:
	python3 flow/tech/fit_rc.py --def $(FIT_DEF) --spef $(FIT_SPEF) \
	  --rules $(TECH_PLATFORM)/rcx_patterns.rules --layers M2 M3 M4 M5 M6 M7 \
	  --via-resistance V1=0.0172 V2=0.0172 V3=0.0172 V4=0.0118 \
	  --source "$(FIT_SOURCE)" --out flow/tech/layer_rc_fitted.tcl

# Set-up for the next blocks: cell lists, per-layer RC, stage margins, and the
# step that has global-route estimates follow the kit's extraction rules
HANDOFF_SETUP ?= build/handoff/setup
HANDOFF_SETUP_FILES = $(TECH_DIR)/dont_use.txt $(TECH_DIR)/clock_cells.txt $(TECH_DIR)/layer_rc.tcl \
                      $(TECH_DIR)/stage_margins.tcl $(TECH_DIR)/tech.mk flow/tech/stage_margins.txt \
                      tools/estimate_rules.tcl

.PHONY: tech-handoff
tech-handoff: $(HANDOFF_SETUP_FILES)
	rm -rf $(HANDOFF_SETUP)
	mkdir -p $(HANDOFF_SETUP)
	cp $(HANDOFF_SETUP_FILES) $(HANDOFF_SETUP)/
	@echo "tech-handoff: $(HANDOFF_SETUP) holds $(notdir $(HANDOFF_SETUP_FILES))"

-include $(TECH_DIR)/tech.mk
