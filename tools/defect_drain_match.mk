# Case drain_match: the bench's test=inval on release 1.4's RTL must fail the
# case's own check (a second walk of page P), and on the current RTL end in
# BENCH PASS. Release 1.4 also fails case inv_sweep of the same run, so the
# case's check is found by its message, not by the first failure.
#
#   make defect-case-drain-match

DRAIN_MATCH_OUT      = build/defect-drain-match
DRAIN_MATCH_BASE    ?= 8c2c640
DRAIN_MATCH_VERILATE = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module atc_top_tb
# Release 1.4 fails case inv_sweep over a hundred times before drain_match runs, so the
# error limit is raised for the case to be reached
DRAIN_MATCH_RUN      = +test=inval +period_ns=1.25 +verilator+error+limit+100000

.PHONY: defect-case-drain-match
defect-case-drain-match:
	rm -rf $(DRAIN_MATCH_OUT) && mkdir -p $(DRAIN_MATCH_OUT)/base
	git archive $(DRAIN_MATCH_BASE) rtl | tar -x -C $(DRAIN_MATCH_OUT)/base
	sed -e "s|^rtl/|$(DRAIN_MATCH_OUT)/base/rtl/|" tb/atc_top_tb.f > $(DRAIN_MATCH_OUT)/base.f
	$(DRAIN_MATCH_VERILATE) -f $(DRAIN_MATCH_OUT)/base.f --Mdir $(DRAIN_MATCH_OUT)/base_bench > $(DRAIN_MATCH_OUT)/base_build.log 2>&1
	$(DRAIN_MATCH_VERILATE) -f tb/atc_top_tb.f --Mdir $(DRAIN_MATCH_OUT)/bench > $(DRAIN_MATCH_OUT)/build.log 2>&1
	-$(DRAIN_MATCH_OUT)/base_bench/Vatc_top_tb $(DRAIN_MATCH_RUN) > $(DRAIN_MATCH_OUT)/base.log 2>&1
	-$(DRAIN_MATCH_OUT)/bench/Vatc_top_tb $(DRAIN_MATCH_RUN) > $(DRAIN_MATCH_OUT)/current.log 2>&1
	@grep "drain_match: offset" $(DRAIN_MATCH_OUT)/base.log | sed -e "s/^/$(DRAIN_MATCH_BASE): /"
	@grep "drain_match: offset" $(DRAIN_MATCH_OUT)/current.log | sed -e "s/^/current: /"
	@status=0; \
	if grep -q "drain_match: page P walked 2 times" $(DRAIN_MATCH_OUT)/base.log && grep -q "BENCH FAIL" $(DRAIN_MATCH_OUT)/base.log; then \
	  echo "$(DRAIN_MATCH_BASE): BENCH FAIL, with drain_match's second walk, as expected"; \
	else \
	  echo "$(DRAIN_MATCH_BASE): no BENCH FAIL on drain_match, expected one; see $(DRAIN_MATCH_OUT)/base.log"; status=1; \
	fi; \
	if grep -q "BENCH PASS" $(DRAIN_MATCH_OUT)/current.log && ! grep -q "BENCH FAIL" $(DRAIN_MATCH_OUT)/current.log; then \
	  echo "current RTL: BENCH PASS, as expected"; \
	else \
	  echo "current RTL: no BENCH PASS, expected one; see $(DRAIN_MATCH_OUT)/current.log"; status=1; \
	fi; \
	exit $$status
