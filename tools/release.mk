# Every result from committed files, in one command:
#
#   make signoff     both levels from RTL to GDS, their views, reports and
#                    pictures; then the whole sign-off of atc_slice and of
#                    atc_top, one after the other, each recorded in
#                    runs/signoff.csv, with the own checks and equivalence
#                    checks running beside them (build/logs/release_checks.log);
#                    last the IR stand-in and the excerpts, which read the
#                    sign-off runs
#
# Each step is a target of tools/slice.mk, tools/eco.mk, tools/top.mk,
# tools/checks.mk or tools/eqcheck.mk; stages whose inputs are unchanged are
# not run again. Each level's ECO stage follows its final stage, so the slice's
# views and everything after them come from the ECO'd layouts.
# The target goes on past a failing step, so that every result is made, and
# fails at the end when any step failed.

# Layouts, views, pictures and reports, in order
LAYOUT_STEPS = slice-place slice-final slice-eco slice-views slice-final-picture slice-clock-report slice-correlation \
               top-final top-eco top-place-report top-final-picture top-power-sources top-correlation top-clock-report

# Own checks and equivalence checks of the layouts; they run beside the two
# whole sign-offs, which stay one after the other
# (the checks and check-cases of tools/checks.mk, but the IR stand-in and its
# case, which need the sign-off runs' power files)
# (flat-timing comes before check-cases-flat, whose cut-report case reads its report)
CHECK_STEPS = check-floorplan-slice check-floorplan-top check-vt check-reset-x reset-random check-scan-slice check-scan-top \
              flat-timing check-cases-slice check-cases-top check-cases-vt check-cases-reset-x check-cases-reset-random \
              check-cases-scan check-cases-flat check-cases-correlate review-cases sync-late-cases mutant-cases mutant-proofs \
              eqcheck eqcheck-bad cell-report clock-reports \
              defect-case-walk-order defect-case-inv-sweep defect-case-drain-match defect-case-drain-drop

# Steps that read the sign-off runs' power files and reports
AFTER_STEPS = check-ir check-cases-ir check-excerpts signoff-excerpts ir-rows

# Listed misses: a layout step that fails for a known reason of the design
# stands in signoff/pending under its name or under the level's key
# (top-correlation or atc_top_correlation). It prints LISTED with the row's
# reason and does not fail the target. A listed step that passes fails it, so
# that the list is kept up to date.
# $(call listed_reason,STEP)
listed_reason = sed -n -E "s/^($(1)|atc_$$(echo $(1) | tr - _))[[:space:]]+//p" signoff/pending

.PHONY: signoff signoff-slice signoff-top
signoff:
	mkdir -p build/logs
	status=0; \
	for step in $(LAYOUT_STEPS); do \
	  echo "== $$step"; \
	  reason=$$($(call listed_reason,$$step)); \
	  if $(MAKE) --no-print-directory $$step; then \
	    if [ -n "$$reason" ]; then echo "FAIL $$step: passes but is listed in signoff/pending"; status=1; fi; \
	  elif [ -n "$$reason" ]; then \
	    echo "LISTED $$step: $$reason"; \
	  else \
	    echo "FAIL $$step"; status=1; \
	  fi; \
	done; \
	( for step in $(CHECK_STEPS); do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || echo "FAIL $$step"; \
	  done > build/logs/release_checks.log 2>&1; \
	  grep -q '^FAIL ' build/logs/release_checks.log && exit 1; exit 0 ) & \
	checks_pid=$$!; \
	for step in signoff-slice signoff-top; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	wait $$checks_pid || status=1; \
	echo "== own checks (build/logs/release_checks.log)"; \
	grep -E '^(== |FAIL )' build/logs/release_checks.log; \
	for step in $(AFTER_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

# Whole sign-off of each level, one at a time, recorded
signoff-slice:
	signoff run signoff/atc_slice.toml -j 6 --record --out build/signoff/atc_slice

signoff-top:
	signoff run signoff/atc_top.toml -j 8 --record --out build/signoff/atc_top

# Cell counts of both levels at synthesis, and the threshold shares of the
# final layouts, into runs/cells.txt
.PHONY: cell-report
cell-report: slice-synth top-cells
	{ echo "# Cell counts; written by make cell-report"; \
	  echo "# Synthesis netlists: build/syn_slice/atc_slice.v and build/syn_top/atc_top.v (SRAMs and slices as macros)"; \
	  echo; echo "== atc_slice, synthesis"; cat build/syn_slice/cells.txt; \
	  echo; echo "== atc_top, synthesis"; cat build/syn_top/cells.txt; \
	  echo; echo "== final layouts, SLVT share (make check-vt)"; \
	  $(MAKE) --no-print-directory check-vt 2>&1 | grep -E '^(slice|top|all)'; } > runs/cells.txt

# Clock reports of both final layouts at SS and FF into runs/clock_reports.txt
.PHONY: clock-reports
clock-reports: slice-clock-report top-clock-report
	{ echo "# Clock reports of the final layouts (extracted wires), func mode; written by make clock-reports"; \
	  echo "# Slice: make -f tools/slice.mk slice-clock-report; top: make -f tools/top.mk top-clock-report"; \
	  for corner in SS FF; do echo; echo "## atc_slice, $$corner"; cat build/flow_slice/clock_report_$$corner.txt; done; \
	  for corner in SS FF; do echo; echo "## atc_top, $$corner"; cat build/flow_top/clock_report_$$corner.txt; done; } > runs/clock_reports.txt

# Excerpts of the two whole sign-off runs into runs/, naming the commit they ran on
.PHONY: signoff-excerpts
signoff-excerpts:
	python3 flow/common/signoff_excerpt.py build/signoff/atc_slice $(shell git log -1 --format=%h) > runs/signoff_atc_slice.txt
	python3 flow/common/signoff_excerpt.py build/signoff/atc_top $(shell git log -1 --format=%h) > runs/signoff_atc_top.txt

# Summaries of the flat timing and IR drop checks into runs/
.PHONY: check-excerpts
check-excerpts:
	{ echo "# Flat timing across the hierarchy; written by make check-excerpts from make flat-timing"; \
	  cat build/checks2/flat/flat_timing_summary.txt; echo; \
	  echo "== SS func, worst setup across the slice boundary, flat session"; \
	  sed -n '/^section setup_crossing/,/^section hold_crossing/p' build/checks2/flat/flat_timing_SS_func.txt; } > runs/flat_timing.txt
	{ echo "# Static IR drop per level and rail, and their sum; written by make check-excerpts from make check-ir"; \
	  cat build/checks2/ir/ir_sum.log; } > runs/ir_drop.txt

# Where each slice's current enters the top's grid in sign-off's drop analysis
.PHONY: ir-rows
ir-rows:
	{ echo "# Sign-off's drop analysis of atc_top, VDD: M5-to-M6 via current over each slice by row"; \
	  echo "# Written by make ir-rows from build/signoff/atc_top/ir/VDD.current.csv (flow/common/ir_via_rows.py)"; \
	  python3 flow/common/ir_via_rows.py build/signoff/atc_top/ir/VDD.current.csv build/flow_top/atc_top_final.def; } > runs/ir_via_rows.txt
