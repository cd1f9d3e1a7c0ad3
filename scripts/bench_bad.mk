# =============================================================================
# bench_bad.mk    Testbench runs on deliberately wrong RTL copies
# =============================================================================

# Each case is a patch of tests/bench_bad/ that one run of the bench must
# refuse, for the reason that the patch plants. The copy of rtl/ is made with
# check_tree of scripts/checks.mk and built with the bench's own Verilator
# command.
BENCH_BAD_DIR = $(BENCH_DIR)/bad

# ERR.flag_missing one cycle late: the flag_missing run's word 0 sweep
BENCH_BAD_FLAG_PATCH  ?= tests/bench_bad/flag_missing_late.patch
BENCH_BAD_FLAG_TEST   ?= flag_missing
BENCH_BAD_FLAG_REASON ?= word 0 sweep: an ERR read acting at edge \+[0-9]+ from the move of word 0

# Sign-off mutant 29 (an index sum of -1 in lane 1 at granularity 1 gives
# index 127): every packet of the deep_fade run
BENCH_BAD_LANE_PATCH  ?= tests/bench_bad/lane_index_sign.patch
BENCH_BAD_LANE_TEST   ?= deep_fade
BENCH_BAD_LANE_REASON ?= case deep_fade packet [0-9]+ word [1-4]: [0-9a-f]+, expected [0-9a-f]+

# $(call bench_bad_case,name,patch,test,reason,note pattern)
define bench_bad_case
tree=$(BENCH_BAD_DIR)/$(1)/tree; dir=$(abspath $(BENCH_BAD_DIR))/$(1); mkdir -p $$dir; \
$(call check_tree,$$tree); \
patch -s -d $$tree -p1 < $(2) > $$dir/patch.log 2>&1 \
  || { cat $$dir/patch.log; echo "FAIL  $(2) does not apply"; exit 1; }; \
if diff -r -q rtl $$tree/rtl > /dev/null; then echo "FAIL  the bad copy equals rtl/"; exit 1; fi; \
echo "bench on $$tree, rtl/ with $(2)"; \
( cd $$tree && $(call SIM_VERILATOR_BUILD,$$dir/verilator) ) > $$dir/build.log 2>&1 \
  || { tail -n 30 $$dir/build.log; echo "FAIL  the bench does not build on the bad copy"; exit 1; }; \
log=$$dir/$(3).log; status=0; \
( cd $$tree && $$dir/verilator/V$(BENCH_TOP) +test=$(3) +period_ns=$(CLK_PERIOD_NS) ) > $$log 2>&1 || status=$$?; \
if $(bench_judge); then echo "FAIL  the bench passed the bad copy ($$log)"; exit 1; fi; \
grep -E '$(4)' $$log > /dev/null \
  || { grep -E '^(ERROR|BENCH)' $$log | head -n 20; echo "FAIL  the run failed for another reason ($$log)"; exit 1; }; \
$(if $(5),grep -E '$(5)' $$log || true;) \
grep -E '$(4)' $$log | sed 's/^ERROR [^:]*: /refused as it must be: /'
endef

.PHONY: bench-bad
bench-bad:
	@[ -n '$(value check_tree)' ] || { echo "FAIL  check_tree is not defined, scripts/checks.mk is missing"; exit 1; }
	@$(call bench_bad_case,flag_missing_late,$(BENCH_BAD_FLAG_PATCH),$(BENCH_BAD_FLAG_TEST),$(BENCH_BAD_FLAG_REASON),^NOTE .*word 0 sweep)
	@$(call bench_bad_case,lane_index_sign,$(BENCH_BAD_LANE_PATCH),$(BENCH_BAD_LANE_TEST),$(BENCH_BAD_LANE_REASON),)
