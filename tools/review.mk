# Review cases E2 to E4 (specification, Review findings): each directed bench
# run passes on the design and fails where the case's old rule or old
# assumption is put back.
#
#   make review-cases     builds the bench on the RTL and on each copy, and runs
#                         test=reset, test=retry and test=config; passes when
#                         each run passes on the RTL and fails on its bad input
#
# E2's bad input is the bench's own +memory_keeps_reads: an AXI slave that is not
# reset with the block and returns the beats of reads outstanding at reset.
# E3 and E4 rebuild the bench on a copy of the RTL with the old rule
# (tests/cases/review_old_rule.py). E1 has no such case: the bench's test=inval
# also passes with its old rule, since the slice takes no new request while
# requests are parked on the entry; the Murphi model shows that case.

REVIEW_OUT     = build/review
REVIEW_VERILATE = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module atc_top_tb

# The bench's file list with the RTL taken from another folder
# $(call review_filelist,RTL_DIR,OUT)
review_filelist = sed -e "s|^rtl/|$(1)/|" tb/atc_top_tb.f > $(2)

# Run one bench test; $(call review_run,BINARY,ARGS,LOG,EXPECT) with EXPECT pass or fail
review_run = $(1) $(2) > $(3) 2>&1; status=$$?; \
  if grep -q "BENCH PASS" $(3) && [ $$status -eq 0 ]; then verdict=pass; else verdict=fail; fi; \
  echo "$(notdir $(3)): $$verdict (expected $(4))"; [ $$verdict = $(4) ]

.PHONY: review-cases
review-cases:
	rm -rf $(REVIEW_OUT) && mkdir -p $(REVIEW_OUT)
	# Bench on the RTL
	$(REVIEW_VERILATE) -f tb/atc_top_tb.f --Mdir $(REVIEW_OUT)/rtl > $(REVIEW_OUT)/rtl_build.log 2>&1
	# Copies of the RTL with the old rules of E3 and E4
	for case in e3 e4; do \
	  python3 tests/cases/review_old_rule.py $$case rtl $(REVIEW_OUT)/rtl_$$case || exit 1; \
	  $(call review_filelist,$(REVIEW_OUT)/rtl_$$case,$(REVIEW_OUT)/$$case.f); \
	  $(REVIEW_VERILATE) -f $(REVIEW_OUT)/$$case.f --Mdir $(REVIEW_OUT)/$$case > $(REVIEW_OUT)/$${case}_build.log 2>&1 || exit 1; \
	done
	# E2: reads outstanding at reset, slave reset with the block, then not
	$(call review_run,$(REVIEW_OUT)/rtl/Vatc_top_tb,+test=reset,$(REVIEW_OUT)/e2_rtl.log,pass)
	$(call review_run,$(REVIEW_OUT)/rtl/Vatc_top_tb,+test=reset +memory_keeps_reads,$(REVIEW_OUT)/e2_slave_not_reset.log,fail)
	# E3: faulting page retried, then mapped
	$(call review_run,$(REVIEW_OUT)/rtl/Vatc_top_tb,+test=retry,$(REVIEW_OUT)/e3_rtl.log,pass)
	$(call review_run,$(REVIEW_OUT)/e3/Vatc_top_tb,+test=retry,$(REVIEW_OUT)/e3_old_rule.log,fail)
	# E4: PT_BASE with VA[47] set through slice 0
	$(call review_run,$(REVIEW_OUT)/rtl/Vatc_top_tb,+test=config,$(REVIEW_OUT)/e4_rtl.log,pass)
	$(call review_run,$(REVIEW_OUT)/e4/Vatc_top_tb,+test=config,$(REVIEW_OUT)/e4_old_rule.log,fail)

# Case reset_sync_late (review finding F10, design review): the "edge n+1" rows of
# the port tables for rst_n. The wrapper tb/atc_reset_sync_late_tb.sv forces the
# first stage of the core reset synchronizer to its old value over clk edge n, a
# model of a late metastable resolution; sign-off's bench runs never use it.
#
#   make sync-late-cases  builds the bench with the wrapper and without it, and
#                         passes when +test=reset_sync_late passes with the force,
#                         fails with the force and +reset_expect_edge_n (the bad
#                         input: the case expects edge n only), and fails without
#                         the force (the case then sees edge n)

SYNC_LATE_OUT = build/sync-late

.PHONY: sync-late-cases
sync-late-cases:
	rm -rf $(SYNC_LATE_OUT) && mkdir -p $(SYNC_LATE_OUT)
	# Bench inside the wrapper with the force, and the bench alone
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module atc_reset_sync_late_tb \
	  -f tb/atc_top_tb.f tb/atc_reset_sync_late_tb.sv --Mdir $(SYNC_LATE_OUT)/late > $(SYNC_LATE_OUT)/late_build.log 2>&1
	$(REVIEW_VERILATE) -f tb/atc_top_tb.f --Mdir $(SYNC_LATE_OUT)/plain > $(SYNC_LATE_OUT)/plain_build.log 2>&1
	# Late first stage: the ports follow edge n+1 where the tables say so
	$(call review_run,$(SYNC_LATE_OUT)/late/Vatc_reset_sync_late_tb,+test=reset_sync_late,$(SYNC_LATE_OUT)/late.log,pass)
	# Bad input: the same run against an expectation of edge n only
	$(call review_run,$(SYNC_LATE_OUT)/late/Vatc_reset_sync_late_tb,+test=reset_sync_late +reset_expect_edge_n,$(SYNC_LATE_OUT)/late_expect_edge_n.log,fail)
	# No force: the first stage resolves at edge n, and the case fails
	$(call review_run,$(SYNC_LATE_OUT)/plain/Vatc_top_tb,+test=reset_sync_late,$(SYNC_LATE_OUT)/no_force.log,fail)
	grep -h -E "reset_sync_late .*first seen|BENCH" $(SYNC_LATE_OUT)/late.log $(SYNC_LATE_OUT)/late_expect_edge_n.log $(SYNC_LATE_OUT)/no_force.log
