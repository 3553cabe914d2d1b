# Walk order case: the walk-order stream of test=stream on release 1.4's RTL and on the current RTL
#
#   make defect-case-walk-order   passes when release 1.4's RTL fails the walk-order check
#                                 and the current RTL passes the whole run

WALK_ORDER_OUT      = build/defect_walk_order
WALK_ORDER_RELEASE  = 8c2c640
WALK_ORDER_VERILATE = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module atc_top_tb
WALK_ORDER_RUN      = +test=stream +period_ns=1.25

.PHONY: defect-case-walk-order
defect-case-walk-order:
	rm -rf $(WALK_ORDER_OUT) && mkdir -p $(WALK_ORDER_OUT)/release
	git archive $(WALK_ORDER_RELEASE) rtl | tar -x -C $(WALK_ORDER_OUT)/release
	sed 's|^rtl/|$(WALK_ORDER_OUT)/release/rtl/|' tb/atc_top_tb.f > $(WALK_ORDER_OUT)/release.f

	# Bench on release 1.4's RTL, then on the current RTL
	$(WALK_ORDER_VERILATE) -f $(WALK_ORDER_OUT)/release.f --Mdir $(WALK_ORDER_OUT)/release_obj > $(WALK_ORDER_OUT)/release_build.log 2>&1
	$(WALK_ORDER_VERILATE) -f tb/atc_top_tb.f --Mdir $(WALK_ORDER_OUT)/current_obj > $(WALK_ORDER_OUT)/current_build.log 2>&1

	# The bench stops at its first failure, so release 1.4's run exits non-zero
	$(WALK_ORDER_OUT)/release_obj/Vatc_top_tb $(WALK_ORDER_RUN) > $(WALK_ORDER_OUT)/release.log 2>&1 || true
	$(WALK_ORDER_OUT)/current_obj/Vatc_top_tb $(WALK_ORDER_RUN) > $(WALK_ORDER_OUT)/current.log 2>&1 || true

	# Verdicts
	@status=0; \
	if grep -q '^BENCH FAIL walk order:' $(WALK_ORDER_OUT)/release.log; then \
	  echo "release 1.4: $$(grep -m1 '^BENCH FAIL' $(WALK_ORDER_OUT)/release.log)"; \
	else \
	  echo "release 1.4: no walk-order failure (see $(WALK_ORDER_OUT)/release.log)"; status=1; \
	fi; \
	if grep -q '^BENCH PASS' $(WALK_ORDER_OUT)/current.log && ! grep -q 'BENCH FAIL' $(WALK_ORDER_OUT)/current.log; then \
	  echo "current: $$(grep -m1 'walk_order_wait_max' $(WALK_ORDER_OUT)/current.log), BENCH PASS"; \
	else \
	  echo "current: no BENCH PASS (see $(WALK_ORDER_OUT)/current.log)"; status=1; \
	fi; \
	exit $$status
