# Blansko-ATC address translation cache: build, test and sign-off entry points.
# Tool-specific rules live in tools/*.mk; protocol models in mk/model.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

help:
	@echo "make test         CI checks: models, lock, design, bench, early sign-off, flow to global placement"
	@echo "make model        Murphi protocol models (outside CI)"
	@echo "make checks       own checks of the layouts: floorplan targets, SLVT share, reset in four states"
	@echo "make check-cases  each own check run on its bad inputs, expected to fail"
	@echo "make defect-case-walk-order, defect-case-inv-sweep, defect-case-drain-match, defect-case-drain-drop"
	@echo "                  the bench case of each slice mend on the RTL before the mend, expected to fail, and on the RTL"
	@echo "make slice-place  slice synthesis, floorplan and placement"
	@echo "make top-place    top synthesis, floorplan and placement"
	@echo "make signoff      every result from a clean checkout: both levels to GDS, checks, then the whole sign-off of each level"
	@echo "make handoff      hand-off views of both levels into build/handoff: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC by mode, each read back"

-include mk/*.mk
-include tools/*.mk

# The included files name goals of their own; help stays the default
.DEFAULT_GOAL := help

# The test command that CI runs
test:
	bash tools/test.sh

.PHONY: help test
