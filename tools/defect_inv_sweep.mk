# Case inv_sweep of test=inval: the lookup pause of an invalidation at idle
# slices against the specification's N + 7 cycles (section Overlap test).
#
#   make defect-case-inv-sweep   builds the bench on the RTL and on release
#                                1.4's RTL (commit 8c2c640), runs test=inval on
#                                each, and passes when the RTL passes with the
#                                case's 18 checks and release 1.4 fails on
#                                the case's own check

INV_SWEEP_OUT      = build/defect_inv_sweep
INV_SWEEP_RELEASE  = 8c2c640
INV_SWEEP_VERILATE = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module atc_top_tb
INV_SWEEP_RUN      = +test=inval +period_ns=1.25

.PHONY: defect-case-inv-sweep
defect-case-inv-sweep:
	rm -rf $(INV_SWEEP_OUT) && mkdir -p $(INV_SWEEP_OUT)/release
	# Bench on the RTL, and on release 1.4's RTL from git
	$(INV_SWEEP_VERILATE) -f tb/atc_top_tb.f --Mdir $(INV_SWEEP_OUT)/rtl > $(INV_SWEEP_OUT)/rtl_build.log 2>&1
	git archive $(INV_SWEEP_RELEASE) rtl | tar -x -C $(INV_SWEEP_OUT)/release
	sed -e "s|^rtl/|$(INV_SWEEP_OUT)/release/rtl/|" tb/atc_top_tb.f > $(INV_SWEEP_OUT)/release.f
	$(INV_SWEEP_VERILATE) -f $(INV_SWEEP_OUT)/release.f --Mdir $(INV_SWEEP_OUT)/bench_release > $(INV_SWEEP_OUT)/release_build.log 2>&1
	# The RTL passes, with all 18 checks of the case run
	$(INV_SWEEP_OUT)/rtl/Vatc_top_tb $(INV_SWEEP_RUN) > $(INV_SWEEP_OUT)/rtl.log 2>&1; \
	grep "INVAL CASE inv_sweep" $(INV_SWEEP_OUT)/rtl.log; \
	if [ $$(grep -c "INVAL CASE inv_sweep .* PASS" $(INV_SWEEP_OUT)/rtl.log) -eq 18 ] && \
	   [ "$$(tail -n 5 $(INV_SWEEP_OUT)/rtl.log | grep -o 'BENCH PASS')" = "BENCH PASS" ]; then \
	  echo "inv_sweep on the RTL: pass (expected pass)"; \
	else \
	  echo "inv_sweep on the RTL: fail (expected pass)"; exit 1; \
	fi
	# Release 1.4 fails on the case's own check
	$(INV_SWEEP_OUT)/bench_release/Vatc_top_tb $(INV_SWEEP_RUN) > $(INV_SWEEP_OUT)/release.log 2>&1; \
	grep -m1 "BENCH FAIL" $(INV_SWEEP_OUT)/release.log; \
	if grep -q "BENCH FAIL inval: .*req_ready low for" $(INV_SWEEP_OUT)/release.log; then \
	  echo "inv_sweep on release 1.4: fail (expected fail)"; \
	else \
	  echo "inv_sweep on release 1.4: no failure of the case (expected fail)"; exit 1; \
	fi
