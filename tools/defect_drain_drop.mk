# Case drain_drop: the bench's test=inval on release 1.5's RTL must fail the
# case's own check (a second walk of page P) at some grid point, and on the
# current RTL end in BENCH PASS.
#
#   make defect-case-drain-drop

DRAIN_DROP_OUT      = build/defect-drain-drop
DRAIN_DROP_BASE    ?= 146af64
DRAIN_DROP_VERILATE = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module atc_top_tb
# Every failing grid point calls $error, so the error limit is raised for the
# whole grid to run and print
DRAIN_DROP_RUN      = +test=inval +period_ns=1.25 +verilator+error+limit+100000

.PHONY: defect-case-drain-drop
defect-case-drain-drop:
	rm -rf $(DRAIN_DROP_OUT) && mkdir -p $(DRAIN_DROP_OUT)/base
	git archive $(DRAIN_DROP_BASE) rtl | tar -x -C $(DRAIN_DROP_OUT)/base
	sed -e "s|^rtl/|$(DRAIN_DROP_OUT)/base/rtl/|" tb/atc_top_tb.f > $(DRAIN_DROP_OUT)/base.f
	$(DRAIN_DROP_VERILATE) -f $(DRAIN_DROP_OUT)/base.f --Mdir $(DRAIN_DROP_OUT)/base_bench > $(DRAIN_DROP_OUT)/base_build.log 2>&1
	$(DRAIN_DROP_VERILATE) -f tb/atc_top_tb.f --Mdir $(DRAIN_DROP_OUT)/bench > $(DRAIN_DROP_OUT)/build.log 2>&1
	-$(DRAIN_DROP_OUT)/base_bench/Vatc_top_tb $(DRAIN_DROP_RUN) > $(DRAIN_DROP_OUT)/base.log 2>&1
	-$(DRAIN_DROP_OUT)/bench/Vatc_top_tb $(DRAIN_DROP_RUN) > $(DRAIN_DROP_OUT)/current.log 2>&1
	@grep "INVAL CASE drain_drop:" $(DRAIN_DROP_OUT)/base.log | sed -e "s/^/$(DRAIN_DROP_BASE): /"
	@grep "INVAL CASE drain_drop:" $(DRAIN_DROP_OUT)/current.log | sed -e "s/^/current: /"
	@status=0; \
	points=$$(grep -c "INVAL CASE drain_drop:" $(DRAIN_DROP_OUT)/base.log); \
	walked=$$(grep "%Error" $(DRAIN_DROP_OUT)/base.log | grep -c "drain_drop: page P walked 2 times"); \
	if [ "$$walked" -gt 0 ] && grep -q "BENCH FAIL" $(DRAIN_DROP_OUT)/base.log; then \
	  echo "$(DRAIN_DROP_BASE): BENCH FAIL, page P walked twice at $$walked of $$points grid points, as expected"; \
	else \
	  echo "$(DRAIN_DROP_BASE): no BENCH FAIL on drain_drop's second walk, expected one; see $(DRAIN_DROP_OUT)/base.log"; status=1; \
	fi; \
	if grep -q "BENCH PASS" $(DRAIN_DROP_OUT)/current.log && ! grep -q "BENCH FAIL" $(DRAIN_DROP_OUT)/current.log; then \
	  echo "current RTL: BENCH PASS, as expected"; \
	else \
	  echo "current RTL: no BENCH PASS, expected one; see $(DRAIN_DROP_OUT)/current.log"; status=1; \
	fi; \
	exit $$status
