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

# =============================================================================
# Formal equivalence
# =============================================================================

# SymbiYosys proves the two grids equal at their ports for every input
# sequence from power-up (tests/grid_equiv/). Only a proof of both tasks
# passes. A counterexample, an undecided result, a missing tool or file and
# a run over its time limit fail.
GRID_EQUIV_DIR       = $(BUILD)/grid_equiv
GRID_EQUIV_SECONDS  ?= 1200
GRID_EQUIV_TASKS    := grid sram
GRID_EQUIV_BAD_MODEL ?= tests/grid_equiv/wide_ram_write_first.patch

# $(call grid_equiv_run,job folder,tree with the wide grid,tasks) leaves
# task, verdict, sby exit code and seconds in the job folder's status.txt
define grid_equiv_run
rm -rf $(1); mkdir -p $(1)/original $(1)/mutated; \
cp rtl/rlm_pkg.sv rtl/rlm_clock_gate.sv $(1)/original/; \
cp rtl/rlm_grid.sv $(1)/original/grid.sv; \
cp rtl/rlm_sram_256x64.sv $(1)/original/grid_sram.sv; \
cp tb/models/fakeram_256x64.v $(1)/original/grid_ram.v; \
cp $(2)/rtl/rlm_pkg.sv $(2)/rtl/rlm_clock_gate.sv $(1)/mutated/; \
cp $(2)/rtl/wide/rlm_grid.sv $(1)/mutated/grid.sv; \
cp $(2)/rtl/wide/rlm_sram_256x128.sv $(1)/mutated/grid_sram.sv; \
cp $(2)/tb/models/fakeram_256x128.v $(1)/mutated/grid_ram.v; \
cp tests/grid_equiv/grid_equiv.sby tests/grid_equiv/*.sv tests/grid_equiv/read_grids.tcl \
  tests/mutants/clock_gate_model.v $(1)/; \
status=0; \
( cd $(1) && TMPDIR=/tmp timeout $(GRID_EQUIV_SECONDS) sby -j 2 -f grid_equiv.sby $(3) ) > $(1)/sby.log 2>&1 \
  || status=$$?; \
for task in $(3); do \
  result=$$(grep -o "\[grid_equiv_$$task\] DONE ([A-Z]*" $(1)/sby.log | sed 's/.*(//' || true); \
  [ -n "$$result" ] || { [ $$status -eq 124 ] && result=TIMEOUT || result=ERROR; }; \
  seconds=$$(grep -o "\[grid_equiv_$$task\] summary: Elapsed clock time .*(\([0-9]*\))" $(1)/sby.log \
    | sed 's/.*(\([0-9]*\))/\1/' || true); \
  echo "$$task $$result $$status $${seconds:-?}"; \
done > $(1)/status.txt
endef

# $(call grid_equiv_refused,job folder,task,bad input) passes when the task
# found a counterexample and wrote its trace
define grid_equiv_refused
read -r task result status seconds < $(1)/status.txt; \
trace=$$(grep -o "\[grid_equiv_$(2)\] summary: counterexample trace: .*" $(1)/sby.log | head -n 1 | sed 's/.*: //' || true); \
if [ "$$result" = FAIL ] && [ -n "$$trace" ] && [ -f $(1)/$$trace ]; then \
  echo "refused as it must be: $(3) by the $(2) task, $$(grep -o 'failed assertion .* at [^ ]* step [0-9]*' $(1)/sby.log \
    | head -n 1 | sed 's/.* at //') ($(1)/$$trace)"; \
else \
  echo "FAIL  the $(2) task did not refuse $(3) ($$result, exit $$status, $(1))"; exit 1; \
fi
endef

.PHONY: grid-equiv grid-equiv-bad

grid-equiv: tools-formal
	@job=$(GRID_EQUIV_DIR)/wide; \
	$(call grid_equiv_run,$$job,.,$(GRID_EQUIV_TASKS)); \
	failed=0; \
	while read -r task result status seconds; do \
	  if [ "$$result" = PASS ] && [ "$$status" -eq 0 ]; then \
	    echo "pass  $$task (proved in $$seconds s)"; \
	  else \
	    echo "FAIL  $$task ($$result, exit $$status, $$job)"; failed=1; \
	  fi; \
	done < $$job/status.txt; \
	exit $$failed

# The grid task must refuse the planted grid bug of the comparison, and the
# sram task a wide SRAM model that reads the new word on a write.
grid-equiv-bad: tools-formal
	@for case in grid:$(GRID_COMPARE_BAD) sram:$(GRID_EQUIV_BAD_MODEL); do \
	  task=$${case%%:*}; patch=$${case#*:}; name=$$(basename $$patch .patch); \
	  tree=$(GRID_EQUIV_DIR)/bad_$$name/tree; job=$(GRID_EQUIV_DIR)/bad_$$name/job; \
	  rm -rf $$tree; mkdir -p $$tree; cp -r rtl tb $$tree/; \
	  patch -s -d $$tree -p1 < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	  if diff -r -q rtl $$tree/rtl > /dev/null && diff -r -q tb $$tree/tb > /dev/null; then \
	    echo "FAIL  the bad copy of $$patch equals the sources"; exit 1; \
	  fi; \
	  $(call grid_equiv_run,$$job,$$tree,$$task); \
	  $(call grid_equiv_refused,$$job,$$task,$$name); \
	done
