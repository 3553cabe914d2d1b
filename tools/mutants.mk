# Mutant cases: each survivor of sign-off's mutants check that has a directed
# bench case of its own is applied by hand to a copy of the RTL
# (tools/mutant_copy.py), and the run that holds the case must pass on the RTL
# and fail on the copy with a BENCH FAIL of the bench's own checks.
#
#   make mutant-cases     builds the bench on the RTL and on each copy, runs
#                         the named test on each, and passes when each run
#                         passes on the RTL and fails on its copy
#
# The bench is built without the RTL's assertions (--no-assert), as sign-off
# simulates its mutants: an RTL assertion is no catch there.
#
# Case          mutant (last whole sign-off)                       run
# wc_duplicate  top #90, walker check_pending PASID compare stuck 0  test=walkcache
# large_page    top #98, u_slice6 large-page flag on installs        test=inval
# fill_queue    top #101, u_slice1 fill-queue place 15 compare stuck 1 test=refill
# pool_slot_15  slice #98, slot_before[15] stuck at 1                test=inval
# cfg_before    slice #10, u_slice0 cfg_before_q next value inverted test=inval
# parked_reset  slice #22 (mutants run of 2f0c353), parked_count[10] kept over reset test=pool
# retired       slice #20 (release run of 57ffe86), retired[18] inverted where set   test=pool
#               (case retired_window: P's leaf word read twice on the copy)
# free_race     slice #18 (release run of 1026b47), entry 16 of free_now keeps no    test=pool
#               lookup that matches it (case free_race_window: a 2 MB page answered
#               with VA[20:12] of another page's key on the copy)

MUTANT_OUT      = build/mutant-cases
MUTANT_VERILATE = verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module atc_top_tb
MUTANT_CASES    = wc_duplicate:walkcache large_page:inval fill_queue:refill pool_slot_15:inval cfg_before:inval parked_reset:pool retired:pool free_race:pool

# The bench's file list with the RTL taken from another folder
# $(call mutant_filelist,RTL_DIR,OUT)
mutant_filelist = sed -e "s|^rtl/|$(1)/|" tb/atc_top_tb.f > $(2)

.PHONY: mutant-cases
mutant-cases:
	rm -rf $(MUTANT_OUT) && mkdir -p $(MUTANT_OUT)
	# Bench on the RTL, without assertions
	$(MUTANT_VERILATE) -f tb/atc_top_tb.f --Mdir $(MUTANT_OUT)/rtl > $(MUTANT_OUT)/rtl_build.log 2>&1
	# One copy of the RTL and one bench for each case
	for pair in $(MUTANT_CASES); do \
	  case=$${pair%%:*}; \
	  python3 tools/mutant_copy.py $$case rtl $(MUTANT_OUT)/rtl_$$case || exit 1; \
	  $(call mutant_filelist,$(MUTANT_OUT)/rtl_$$case,$(MUTANT_OUT)/$$case.f); \
	  $(MUTANT_VERILATE) -f $(MUTANT_OUT)/$$case.f --Mdir $(MUTANT_OUT)/$$case > $(MUTANT_OUT)/$${case}_build.log 2>&1 || exit 1; \
	done
	# Each run passes on the RTL and fails on its copy
	status=0; \
	for pair in $(MUTANT_CASES); do \
	  case=$${pair%%:*}; test=$${pair##*:}; \
	  $(MUTANT_OUT)/rtl/Vatc_top_tb +test=$$test > $(MUTANT_OUT)/$${case}_rtl.log 2>&1; \
	  if grep -q "BENCH PASS" $(MUTANT_OUT)/$${case}_rtl.log; then rtl=pass; else rtl=fail; status=1; fi; \
	  $(MUTANT_OUT)/$$case/Vatc_top_tb +test=$$test > $(MUTANT_OUT)/$${case}_mutant.log 2>&1; \
	  if grep -q "BENCH FAIL" $(MUTANT_OUT)/$${case}_mutant.log; then mutant=fail; else mutant=pass; status=1; fi; \
	  echo "$$case test=$$test: RTL $$rtl (expected pass), mutant $$mutant (expected fail)"; \
	  grep -m1 "BENCH FAIL" $(MUTANT_OUT)/$${case}_mutant.log; \
	done; \
	exit $$status

# Mutant proofs: the top's survivors in slices 4 and 7 (u_slice7.cfg_before_q
# and u_slice4.r0_config stuck at 0) rest on four invariants of a slice that
# the top straps to a number other than 0 and gives no configuration answer:
# slice_zero only while R0 holds no request, cfg_busy, cfg_answer_pending and
# cfg_rvalid_q always 0. Yosys's sat proves them by induction from a start of
# zeros, with the slice's submodules and SRAMs cut out (their outputs free).
#
#   make mutant-proofs    passes when the invariants are proved for straps 4
#                         and 7, and the same proof finds a counterexample
#                         for strap 0 (the bad input: slice 0 takes
#                         configuration accesses); a log with neither
#                         outcome fails

PROOF_OUT     = build/mutant-proofs
PROOF_READ    = read_slang rtl/atc_pkg.sv $(PROOF_OUT)/stubs.sv $(PROOF_OUT)/atc_slice.sv
PROOF_CUT     = delete t:atc_slice_response_queue t:atc_slice_miss_table t:atc_slice_set_state t:atc_sram
PROOF_SAT     = sat -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps 12 -verify

# $(call proof_script,SLICE_ID)
proof_script = $(PROOF_READ) $(PROOF_OUT)/proof_slice$(1).sv --top proof_slice$(1); \
  hierarchy -top proof_slice$(1); proc; flatten; chformal -lower; $(PROOF_CUT); opt_clean; $(PROOF_SAT)

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(PROOF_OUT) && mkdir -p $(PROOF_OUT)
	# Inputs: the slice without its assertions, black boxes, one wrapper a strap
	python3 tools/mutant_proof.py rtl $(PROOF_OUT) 4 7 0
	# Straps 4 and 7 must prove, strap 0 must fail
	status=0; \
	for id in 4 7 0; do \
	  yosys -q -l $(PROOF_OUT)/proof_slice$$id.log -p "$(call proof_script,$$id)" > /dev/null 2>&1; \
	  result=error; \
	  if grep -q 'Induction step proven: SUCCESS' $(PROOF_OUT)/proof_slice$$id.log; then result=proved; fi; \
	  if grep -q 'model found for base case: FAIL' $(PROOF_OUT)/proof_slice$$id.log; then result=failed; fi; \
	  if [ $$id = 0 ]; then expected=failed; else expected=proved; fi; \
	  if [ $$result != $$expected ]; then status=1; fi; \
	  echo "strap $$id: invariants $$result (expected $$expected), $(PROOF_OUT)/proof_slice$$id.log"; \
	  grep -m1 -E 'Induction step proven|model found for base case' $(PROOF_OUT)/proof_slice$$id.log; \
	done; \
	exit $$status
