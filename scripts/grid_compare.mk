# =============================================================================
# grid_compare.mk    Wide grid against the grid of release 2.1
# =============================================================================

# Both grids are the module rlm_grid, so the comparison bench is built once
# with each, by the bench's own Verilator command. Every seed drives both
# builds with the same traffic, and their output traces must match cycle by
# cycle.
GRID_COMPARE_DIR    = $(BUILD)/grid_compare
GRID_COMPARE_SEEDS  ?= 1 2 3
GRID_COMPARE_CYCLES ?= 20000
GRID_COMPARE_CHECK  := $(PYTHON) scripts/grid_compare.py --min-cycles $(GRID_COMPARE_CYCLES)
GRID_COMPARE_BAD    ?= tb/grid_compare/bank1_halves_swapped.patch

GRID_FILES_REFERENCE := rtl/rlm_pkg.sv rtl/rlm_clock_gate.sv rtl/rlm_sram_256x64.sv rtl/rlm_grid.sv
GRID_FILES_WIDE      := rtl/rlm_pkg.sv rtl/rlm_clock_gate.sv rtl/wide/rlm_sram_256x128.sv rtl/wide/rlm_grid.sv

# =============================================================================
# Builds and runs
# =============================================================================

# $(call grid_compare_run,side,source folder) builds the bench in the source
# folder and leaves one trace per seed in the side's folder.
define grid_compare_run
dir=$(abspath $(GRID_COMPARE_DIR))/$(1); rm -rf $$dir; mkdir -p $$dir; \
( cd $(2) && $(call SIM_VERILATOR_BUILD,$$dir/verilator) ) > $$dir/build.log 2>&1 \
  || { tail -n 30 $$dir/build.log; echo "FAIL  the grid comparison bench does not build for $(1)"; exit 1; }; \
for seed in $(GRID_COMPARE_SEEDS); do \
  $$dir/verilator/V$(BENCH_TOP) +seed=$$seed +cycles=$(GRID_COMPARE_CYCLES) +trace=$$dir/seed$$seed.trace \
    > $$dir/seed$$seed.log 2>&1 || echo "FAIL  run of seed $$seed on $(1) ended with an error ($$dir/seed$$seed.log)"; \
done
endef

GRID_COMPARE_SIDES := grid-compare-reference grid-compare-wide grid-compare-bad-copy

$(GRID_COMPARE_SIDES): BENCH_TOP   := rlm_grid_compare_tb
$(GRID_COMPARE_SIDES): BENCH_FILES := tb/grid_compare/rlm_grid_compare_tb.sv
$(GRID_COMPARE_SIDES): BENCH_INC   :=
$(GRID_COMPARE_SIDES): RTL_INC     :=

grid-compare-reference: RTL_FILES  := $(GRID_FILES_REFERENCE)
grid-compare-reference: SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
grid-compare-wide grid-compare-bad-copy: RTL_FILES  := $(GRID_FILES_WIDE)
grid-compare-wide grid-compare-bad-copy: SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v

.PHONY: grid-compare grid-compare-bad $(GRID_COMPARE_SIDES)

grid-compare-reference:
	@$(call grid_compare_run,reference,.)

grid-compare-wide:
	@$(call grid_compare_run,wide,.)

grid-compare-bad-copy:
	@tree=$(GRID_COMPARE_DIR)/bad_tree; rm -rf $$tree; mkdir -p $$tree; cp -r rtl tb $$tree/; \
	patch -s -d $$tree -p1 < $(GRID_COMPARE_BAD) || { echo "FAIL  $(GRID_COMPARE_BAD) does not apply"; exit 1; }; \
	if diff -r -q rtl $$tree/rtl > /dev/null; then echo "FAIL  the bad copy equals rtl/"; exit 1; fi; \
	$(call grid_compare_run,bad,$$tree)

# =============================================================================
# Checks
# =============================================================================

grid-compare: grid-compare-reference grid-compare-wide
	@failed=0; \
	for seed in $(GRID_COMPARE_SEEDS); do \
	  echo "seed $$seed, grid of 2.1 against the wide grid"; \
	  $(GRID_COMPARE_CHECK) $(GRID_COMPARE_DIR)/reference/seed$$seed.trace $(GRID_COMPARE_DIR)/wide/seed$$seed.trace \
	    || failed=1; \
	done; \
	exit $$failed

# The planted bug must be refused at its first differing cycle. A trace cut
# short and a missing trace must be refused too.
grid-compare-bad: grid-compare-reference grid-compare-bad-copy
	@dir=$(GRID_COMPARE_DIR); seed=$(firstword $(GRID_COMPARE_SEEDS)); \
	reference=$$dir/reference/seed$$seed.trace; \
	$(call expect_grid_refusal,$$reference $$dir/bad/seed$$seed.trace,$$dir/bad.log,^FAIL  first difference at cycle [0-9]+); \
	head -n $$(( $(GRID_COMPARE_CYCLES) / 2 )) $$reference > $$dir/short.trace; \
	$(call expect_grid_refusal,$$reference $$dir/short.trace,$$dir/short.log,^FAIL  .*short.trace ends before the end of the run); \
	rm -f $$dir/missing.trace; \
	$(call expect_grid_refusal,$$reference $$dir/missing.trace,$$dir/missing.log,^FAIL  .*missing.trace: No such file)

# $(call expect_grid_refusal,traces,log,pattern)
expect_grid_refusal = if $(GRID_COMPARE_CHECK) $(1) > $(2) 2>&1; then cat $(2); \
    echo "FAIL  the grid comparison passed a bad input ($(2))"; exit 1; fi; \
  grep -Eq '$(3)' $(2) || { cat $(2); echo "FAIL  the grid comparison failed for another reason ($(2))"; exit 1; }; \
  grep -E -A2 '$(3)' $(2) | sed '1s/^FAIL  /refused as it must be: /'
