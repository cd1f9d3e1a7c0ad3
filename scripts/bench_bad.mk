# =============================================================================
# bench_bad.mk    Testbench run on a deliberately wrong RTL copy
# =============================================================================

# The flag_missing run must refuse a copy of rtl/ with the patch applied, and
# for the reason that the patch plants. The copy is made with check_tree of
# scripts/checks.mk and built with the bench's own Verilator command.
BENCH_BAD_DIR     = $(BENCH_DIR)/bad
BENCH_BAD_TREE    = $(BENCH_BAD_DIR)/tree
BENCH_BAD_PATCH  ?= tests/bench_bad/flag_missing_late.patch
BENCH_BAD_TEST   ?= flag_missing
BENCH_BAD_REASON ?= word 0 sweep: an ERR read acting at edge \+[0-9]+ from the move of word 0

.PHONY: bench-bad
bench-bad:
	@[ -n '$(value check_tree)' ] || { echo "FAIL  check_tree is not defined, scripts/checks.mk is missing"; exit 1; }
	@$(call check_tree,$(BENCH_BAD_TREE))
	@patch -s -d $(BENCH_BAD_TREE) -p1 < $(BENCH_BAD_PATCH) > $(BENCH_BAD_DIR)/patch.log 2>&1 \
	  || { cat $(BENCH_BAD_DIR)/patch.log; echo "FAIL  $(BENCH_BAD_PATCH) does not apply"; exit 1; }
	@if diff -r -q rtl $(BENCH_BAD_TREE)/rtl > /dev/null; then echo "FAIL  the bad copy equals rtl/"; exit 1; fi
	@echo "bench on $(BENCH_BAD_TREE), rtl/ with $(BENCH_BAD_PATCH)"
	@cd $(BENCH_BAD_TREE) && $(call SIM_VERILATOR_BUILD,$(abspath $(BENCH_BAD_DIR))/verilator) \
	  > $(abspath $(BENCH_BAD_DIR))/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BAD_DIR)/build.log; echo "FAIL  the bench does not build on the bad copy"; exit 1; }
	@log=$(BENCH_BAD_DIR)/$(BENCH_BAD_TEST).log; status=0; \
	( cd $(BENCH_BAD_TREE) && $(abspath $(BENCH_BAD_DIR))/verilator/V$(BENCH_TOP) +test=$(BENCH_BAD_TEST) \
	  +period_ns=$(CLK_PERIOD_NS) ) > $$log 2>&1 || status=$$?; \
	if $(bench_judge); then echo "FAIL  the bench passed the bad copy ($$log)"; exit 1; fi; \
	grep -E '$(BENCH_BAD_REASON)' $$log > /dev/null \
	  || { grep -E '^(ERROR|BENCH)' $$log | head -n 20; echo "FAIL  the run failed for another reason ($$log)"; exit 1; }; \
	grep -E '^NOTE .*word 0 sweep' $$log || true; \
	grep -E '$(BENCH_BAD_REASON)' $$log | sed 's/^ERROR [^:]*: /refused as it must be: /'
