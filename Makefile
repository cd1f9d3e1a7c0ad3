# =============================================================================
# Makefile    Build, check and sign off redhead_rlm
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := synth

TOP       := redhead_rlm
BUILD     ?= build
LEVEL     ?= $(TOP)
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

# build/ is normally a link to a cache folder, which may not exist yet.
$(shell if [ -L $(BUILD) ] && [ ! -e $(BUILD) ]; then mkdir -p "$$(readlink -m $(BUILD))"; fi; mkdir -p $(BUILD))

# Each sign-off level lays out the same netlist with its own outline, pins
# and grid (make LEVEL=redhead_rlm_ns ...).
LEVEL_SETTINGS := flow/levels/$(LEVEL).mk
ifeq ($(wildcard $(LEVEL_SETTINGS)),)
$(error no layout settings for level $(LEVEL): $(LEVEL_SETTINGS) is missing)
endif
include $(LEVEL_SETTINGS)

# Results of a level's own checks go to a folder of the level, so that the
# levels can be checked side by side. redhead_rlm keeps the build folder.
LEVEL_BUILD := $(if $(filter $(TOP),$(LEVEL)),$(BUILD),$(BUILD)/$(LEVEL))

# A level names its design file and grid macro. The released levels share
# design.json. A level with a design of its own builds it in folders with
# the suffix DESIGN_SUFFIX (build/synth_wide, build/bench_wide).
DESIGN_FILE   ?= design.json
DESIGN_SUFFIX ?=
GRID_MACRO    ?= fakeram_256x64

# =============================================================================
# Design
# =============================================================================

design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_FILE)")); v = $(1); print(" ".join(v) if isinstance(v, list) else v)')

RTL_FILES     := $(call design,d["files"])
RTL_INC       := $(call design,d["inc"])
BENCH_TOP     := $(call design,d["bench"]["top"])
BENCH_FILES   := $(call design,d["bench"]["files"])
BENCH_INC     := $(call design,d["bench"]["inc"])
CLK_PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])

SDC_FUNC  := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc

# SIGNOFF_RELEASE=1 applies the release bars to every sign-off run, so that one
# run of make signoff serves as each level's release run.
SIGNOFF_CONFIG  := signoff/$(LEVEL).toml
SIGNOFF_RELEASE ?=
SIGNOFF         := signoff run $(SIGNOFF_CONFIG) -j 4 -D build=$(BUILD) $(if $(SIGNOFF_RELEASE),--release)

include tools/tools.mk
include tools/eco.mk

# =============================================================================
# Content stamps
# =============================================================================

# A stage depends on its stamp, which holds the sha256 of the stage's inputs
# (INPUTS_name) and settings (SETTINGS_name). The stamp is rewritten only when
# that sum changes, so stages rerun on content and never on file dates.
STAMPS := $(BUILD)/stamps

# The stamp recipe runs under make -n too ('+'), so that a dry run lists only
# the stages that would rerun. A dry run must not mark a stage as done, so it
# works on a copy of the stamps. Since nothing is built, an input written by
# another stamped stage (OUTPUTS_name, its target first) counts as changed
# when that stage would rerun, and so does an input not built yet.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
ifneq ($(DRY_RUN),)
STAMPS := $(BUILD)/stamps.dry$(MAKELEVEL)
$(shell rm -rf $(STAMPS); mkdir -p $(BUILD)/stamps; cp -pr $(BUILD)/stamps $(STAMPS))
endif

# The model's stages keep their stamps in the stamp folder itself, and so do
# the bench and synthesis of design.json. A design of its own keeps them in
# a folder of its own, and a level other than redhead_rlm its layout stages.
MODEL_STAMPS  := $(STAMPS)
SHARED_STAMPS := $(STAMPS)$(if $(DESIGN_SUFFIX),/design$(DESIGN_SUFFIX))
ifneq ($(LEVEL),$(TOP))
STAMPS := $(MODEL_STAMPS)/$(LEVEL)
endif

# $(call stamp_writers,name): stamped stages whose outputs the stage reads
stamp_writers = $(foreach writer,$(patsubst OUTPUTS_%,%,$(filter OUTPUTS_%,$(.VARIABLES))), \
  $(if $(filter $(OUTPUTS_$(writer)),$(INPUTS_$(1))),$(writer)))

# $(call stamp_rerun,name): shell test that the stage would rerun
MODEL_STAGES  := tables cases
SHARED_STAGES := bench synth
stamp_file     = $(if $(filter $(MODEL_STAGES),$(1)),$(MODEL_STAMPS),$(if $(filter $(SHARED_STAGES),$(1)),$(SHARED_STAMPS),$(STAMPS)))/$(1).sha
stamp_rerun    = { [ ! -e $(firstword $(OUTPUTS_$(1))) ] || [ $(call stamp_file,$(1)) -nt $(firstword $(OUTPUTS_$(1))) ]; }

# $(call stamp_rule,folder)
define stamp_rule
$(1)/%.sha: FORCE
	+@mkdir -p $$(@D)
	+@[ -n '$$(strip $$(INPUTS_$$*))' ] || { echo "no inputs are named for the stamp $$*"; exit 1; }; \
	$$(if $$(DRY_RUN),for input in $$(INPUTS_$$*); do \
	  [ -e $$$$input ] || { touch $$@; echo "inputs of $$* changed ($$$$input is not built yet)"; exit 0; }; done;) \
	sum=$$$$( { echo '$$(SETTINGS_$$*)'; sha256sum $$(INPUTS_$$*); } | sha256sum | cut -c1-64 ); \
	if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$sum" > $$@; echo "inputs of $$* changed"; \
	$$(if $$(DRY_RUN),$$(foreach writer,$$(call stamp_writers,$$*), \
	  elif $$(call stamp_rerun,$$(writer)); then touch $$@; echo "inputs of $$* changed ($$(writer) reruns)";)) \
	fi
endef

$(foreach folder,$(sort $(STAMPS) $(SHARED_STAMPS) $(MODEL_STAMPS)),$(eval $(call stamp_rule,$(folder))))

.PRECIOUS: $(STAMPS)/%.sha $(SHARED_STAMPS)/%.sha $(MODEL_STAMPS)/%.sha
.PHONY: FORCE
FORCE:

# =============================================================================
# Model
# =============================================================================

CASES_DIR := tests/cases

INPUTS_tables := model/rlm_tables.py
INPUTS_cases  := $(wildcard model/*.py)

rtl/rlm_tables_pkg.sv: $(MODEL_STAMPS)/tables.sha
	$(PYTHON) model/rlm_tables.py --out $@

$(BUILD)/model/cases.done: $(MODEL_STAMPS)/cases.sha
	@mkdir -p $(@D)
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)
	touch $@

.PHONY: model
model: rtl/rlm_tables_pkg.sv $(BUILD)/model/cases.done

# The generator must write every case of CASES_COMMITTED again byte for
# byte. The bad input is a copy with one expected word changed.
CASES_COMMITTED ?= $(CASES_DIR)
CASES_CHECK_DIR := $(BUILD)/model/cases_check

.PHONY: model-cases model-cases-bad
model-cases:
	@rm -rf $(CASES_CHECK_DIR)
	@$(PYTHON) model/gen_cases.py --out $(CASES_CHECK_DIR) > /dev/null
	@failed=0; found=0; \
	for folder in $(CASES_CHECK_DIR)/*/; do \
	  [ -d "$$folder" ] || continue; found=$$((found + 1)); name=$$(basename $$folder); \
	  if diff -r -q $(CASES_COMMITTED)/$$name $$folder; then echo "pass  $(CASES_COMMITTED)/$$name equals the generator's"; \
	  else echo "FAIL  $(CASES_COMMITTED)/$$name differs from the generator's"; failed=1; fi; \
	done; \
	[ $$found -gt 0 ] || { echo "FAIL  the generator wrote no case"; failed=1; }; \
	exit $$failed

model-cases-bad:
	@rm -rf $(BUILD)/model/cases_bad
	@mkdir -p $(BUILD)/model/cases_bad
	@cp -r $(CASES_DIR)/. $(BUILD)/model/cases_bad/
	@sed -i '1s/^./f/' $(BUILD)/model/cases_bad/errors/packets.hex
	@if cmp -s $(CASES_DIR)/errors/packets.hex $(BUILD)/model/cases_bad/errors/packets.hex; then \
	  echo "FAIL  the bad copy equals the committed one"; exit 1; fi
	@if $(MAKE) --no-print-directory model-cases CASES_COMMITTED=$(BUILD)/model/cases_bad > $(BUILD)/model/cases_bad.log 2>&1; then \
	  echo "FAIL  model-cases passed a changed copy ($(BUILD)/model/cases_bad.log)"; exit 1; fi
	@grep '^FAIL' $(BUILD)/model/cases_bad.log | sed 's/^FAIL  /refused as it must be: /'

# =============================================================================
# Lint
# =============================================================================

.PHONY: lint
lint:
	$(LINT_RUN)
	$(LINT_VERILATOR)

# =============================================================================
# Bench
# =============================================================================

# One run for each plusargs entry of the design file, as sign-off runs them. A run
# passes when the simulator ends cleanly and the bench's last verdict line is
# BENCH PASS; the simulator's own closing report may follow it.
BENCH_DIR  := $(BUILD)/bench$(DESIGN_SUFFIX)
bench_runs  = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'
run_name    = $$(echo "$$arguments" | tr -d '+' | tr ' ' ',')
bench_judge = [ $$status -eq 0 ] && grep '^BENCH ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log

INPUTS_bench := $(DESIGN_FILE) $(RTL_FILES) $(BENCH_FILES) tools/tools.mk

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(SHARED_STAMPS)/bench.sha
	rm -rf $(@D)
	mkdir -p $(BENCH_DIR)
	$(call SIM_VERILATOR_BUILD,$(@D)) > $(BENCH_DIR)/verilator.build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator.build.log; exit 1; }

.PHONY: bench bench-verilator bench-fourstate
bench:
	@failed=0; \
	$(MAKE) --no-print-directory bench-verilator || failed=1; \
	$(MAKE) --no-print-directory bench-fourstate || failed=1; \
	exit $$failed

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; while read -r arguments; do \
	  log=$(BENCH_DIR)/verilator.$(run_name).log; \
	  status=0; $< $$arguments +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  if $(bench_judge); then echo "pass  $$log"; else echo "FAIL  $$log"; failed=1; fi; \
	done < <($(bench_runs)); exit $$failed

bench-fourstate:
	@mkdir -p $(BENCH_DIR)
	@failed=0; while read -r arguments; do \
	  log=$(BENCH_DIR)/fourstate.$(run_name).log; \
	  status=0; $(call SIM_FOURSTATE,$$arguments) > $$log 2>&1 || status=$$?; \
	  if $(bench_judge); then echo "pass  $$log"; else echo "FAIL  $$log"; failed=1; fi; \
	done < <($(bench_runs)); exit $$failed

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_DIR     := $(BUILD)/synth$(DESIGN_SUFFIX)
SYNTH_RUN_DIR := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

INPUTS_synth   := $(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
SETTINGS_synth := $(SLOW_LIBS) $(MACRO_LIBS)

# The netlist is replaced only when its text changes, so that a new run that
# gives the same netlist leaves the layout stages alone.
$(SYNTH_DIR)/synth.done: $(SHARED_STAMPS)/synth.sha
	rm -rf $(SYNTH_RUN_DIR)
	mkdir -p $(SYNTH_RUN_DIR)
	$(SYNTH_RUN) > $(SYNTH_RUN_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_RUN_DIR)/synth.log; exit 1; }
	cmp -s $(SYNTH_RUN_DIR)/$(TOP).v $(SYNTH_NETLIST) || cp $(SYNTH_RUN_DIR)/$(TOP).v $(SYNTH_NETLIST)
	@cat $(SYNTH_RUN_DIR)/counts.txt
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done ;

.PHONY: synth
synth: $(SYNTH_NETLIST)

# =============================================================================
# Layout
# =============================================================================

# The stage rules (floorplan, place, cts, route, finish, eco, views) and the
# names of their results come from the flow's own include.
FLOW_DIR       ?= $(LEVEL_FLOW_DIR)
PLACED_DEF     ?= $(FLOW_DIR)/4_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/4_place.v
FLOW_SETTINGS  ?= $(LEVEL_SETTINGS) $(wildcard flow/*.mk flow/*.tcl)

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
include flow/eco_change.mk
else
.PHONY: floorplan place cts route finish eco views
floorplan place cts route finish eco views:
	@echo "flow/flow.mk is missing, so the layout stages are not defined"; exit 1
endif

# the project's own checks beside sign-off
ifneq ($(wildcard scripts/checks.mk),)
include scripts/checks.mk
endif
include scripts/bench_bad.mk
include scripts/grid_compare.mk

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_DIR := $(BUILD)/equivalence$(DESIGN_SUFFIX)

# synthesized netlist against the RTL
$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST)
	job=$$(realpath -m $(EQUIV_DIR)/synth); rm -rf $$job; mkdir -p $$job/in; \
	$(call EQUIV_REF,$$job/in/reference.v,) > $$job/reference.log 2>&1; \
	cp $(SYNTH_NETLIST) $$job/in/netlist.v; \
	cp -r $(SYNTH_RUN_DIR)/equivalence/hints $$job/in/hints; \
	$(call EQUIV_JOB,$$job,in/hints,); \
	( $(call EQUIV_RUN,$$job) ) > $$job/run.log 2>&1 || { tail -n 20 $$job/run.log; exit 1; }; \
	grep Verdict $$job/run.log
	touch $@

# Placed netlist against the synthesized one, register by register, in
# functional mode. With the proof above it ties the placed netlist to the RTL.
# The stitched scan outputs are taken off both netlists and scan_en is held at 0.
EQUIV_PLACE := $(EQUIV_DIR)/$(if $(filter $(TOP),$(LEVEL)),place,place_$(LEVEL))

$(EQUIV_PLACE).pass: $(PLACED_NETLIST) $(EQUIV_DIR)/synth.pass
	job=$$(realpath -m $(EQUIV_PLACE)); rm -rf $$job; mkdir -p $$job/in; \
	$(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(SYNTH_NETLIST) $$job/in/golden.v; \
	$(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(PLACED_NETLIST) $$job/in/netlist.v; \
	$(call EQUIV_JOB_NETLISTS,$$job,"TAPCELL*"); \
	( $(call EQUIV_RUN,$$job) ) > $$job/run.log 2>&1 || { tail -n 20 $$job/run.log; exit 1; }; \
	grep Verdict $$job/run.log
	touch $@

.PHONY: equiv equiv-synth equiv-place
equiv: equiv-synth equiv-place
equiv-synth: $(EQUIV_DIR)/synth.pass
equiv-place: $(EQUIV_PLACE).pass

# Each patch in tests/mutants/ plants one sign-off mutant in a copy of the RTL.
# The copy is synthesized and its netlist proved against the RTL. A patch that
# does not apply, a failed synthesis, a difference or an undecided proof fails.
# The formal proofs below replace this route in mutant-proofs.
MUTANT_PATCHES ?= $(sort $(wildcard tests/mutants/*.patch))
MUTANT_DIR     := $(BUILD)/mutants$(DESIGN_SUFFIX)

.PHONY: mutant-proofs-equiv
mutant-proofs-equiv: private SYNTH_RUN_DIR = ../synth
mutant-proofs-equiv:
	@[ -n "$(strip $(MUTANT_PATCHES))" ] || { echo "no mutant patches given"; exit 1; }
	@root=$$(realpath -m $(MUTANT_DIR)); rm -rf $$root; mkdir -p $$root; \
	$(call EQUIV_REF,$$root/reference.v,) > $$root/reference.log 2>&1 || { tail -n 20 $$root/reference.log; exit 1; }; \
	failed=0; \
	for patch in $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); job=$$root/$$name; \
	  mkdir -p $$job/source/tools $$job/in; \
	  cp -r rtl constraints $$job/source/; cp tools/synth.tcl $$job/source/tools/; \
	  if ! patch -s -d $$job/source -p1 < $$patch > $$job/patch.log 2>&1; then \
	    echo "FAIL  $$name (the patch does not apply)"; failed=1; continue; \
	  fi; \
	  if ! ( cd $$job/source && $(SYNTH_RUN) ) > $$job/synth.log 2>&1; then \
	    echo "FAIL  $$name (synthesis of the copy)"; failed=1; continue; \
	  fi; \
	  cp $$root/reference.v $$root/reference.v.boxes $$job/in/; \
	  cp $$job/synth/$(TOP).v $$job/in/netlist.v; \
	  cp -r $$job/synth/equivalence/hints $$job/in/hints; \
	  $(call EQUIV_JOB_MUTANT,$$job,in/hints); \
	  status=0; ( $(call EQUIV_RUN,$$job) ) > $$job/run.log 2>&1 || status=$$?; \
	  verdict=$$(grep -o 'Verdict: [A-Z-]*' $$job/run.log | tail -n 1); \
	  if [ $$status -eq 0 ]; then \
	    echo "pass  $$name ($$verdict)"; \
	  else \
	    echo "FAIL  $$name ($${verdict:-no verdict}, exit $$status, $$job/run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# =============================================================================
# Mutant proofs
# =============================================================================

# Each proof compares a module of the RTL with the same module of a patched
# copy, in a miter of tests/mutants/ run by SymbiYosys. Only a full proof
# passes. A patch that does not apply, a missing tool, a counterexample, an
# undecided result or a run over its time limit fails. Only survivors of the
# bench are proved here. Survivor 29 of release 2.1 (the index sign of lane 1)
# was not equivalent: its proof found a counterexample. The bench's deep_fade
# run now catches it (run r26), so it has no proof, harness or bad input here,
# and its patch is a bad input of make bench-bad (tests/bench_bad/). The list
# below is that of design.json. A level with a design file of its own sets
# its list in its settings, and tests/mutants/survivors.csv pairs each
# survivor of a design file with its proof (make check-mutant-proofs).
MUTANT_PROOFS        ?= lane_magnitude_bit11 candidate_word_select capture_queue_valid grid_write_snapshot \
                        candidate_flags_load
MUTANT_PROOF_SECONDS ?= 300

# Limits above the default, as harness=seconds. The grid snapshot sweep took
# 272 s alone on the machine, and the search for its deliberate counterexample
# varies from run to run (436 s alone, over 900 s under load). On the folded
# RTL the proof itself took 597 s and then 1,739 s beside other jobs. On the
# 13-stage lane the lane magnitude proof took 1,098 s beside the bad inputs.
MUTANT_PROOF_LIMITS  ?= grid_write_snapshot=3600 lane_magnitude_bit11=1500
MUTANT_FORMAL_DIR    := $(BUILD)/mutant_proofs$(DESIGN_SUFFIX)

# $(call mutant_proof,harness,patch,job folder) leaves the verdict, the exit
# code of sby and the seconds taken in the job folder's status.txt
define mutant_proof
rm -rf $(3); mkdir -p $(3); \
cp -r rtl $(3)/original; cp -r rtl $(3)/mutated; \
if [ ! -f tests/mutants/$(1).sby ]; then \
  echo "NO-HARNESS 1 0" > $(3)/status.txt; \
elif ! patch -s -d $(3)/mutated -p2 < $(2) > $(3)/patch.log 2>&1; then \
  echo "PATCH-FAILED 1 0" > $(3)/status.txt; \
else \
  cp tests/mutants/$(1).sby tests/mutants/$(1)*.sv tests/mutants/read_pair.tcl tests/mutants/clock_gate_model.v tests/mutants/capture_unit.sv tests/mutants/capture_regs.sv $(3)/; \
  start=$$(date +%s); status=0; \
  seconds=$(MUTANT_PROOF_SECONDS); \
  for limit in $(MUTANT_PROOF_LIMITS); do [ "$${limit%%=*}" != "$(1)" ] || seconds=$${limit#*=}; done; \
  ( cd $(3) && TMPDIR=/tmp timeout $$seconds sby -j 2 -f $(1).sby ) > $(3)/sby.log 2>&1 || status=$$?; \
  result=$$(grep -o 'DONE ([A-Z]*' $(3)/sby.log | cut -c7- | sort -u | tr '\n' ' ' || true); \
  case "$$result" in "PASS ") result=PASS ;; "") ;; *) result=$$(echo $$result | tr ' ' '\n' | grep -v -x PASS | head -n 1) ;; esac; \
  [ $$status -ne 124 ] || result=TIMEOUT; \
  echo "$${result:-ERROR} $$status $$(( $$(date +%s) - start ))" > $(3)/status.txt; \
fi
endef

.PHONY: mutant-proofs mutant-proofs-formal mutant-proofs-bad tools-formal

mutant-proofs: mutant-proofs-formal

tools-formal:
	@for command in sby yosys yosys-abc yosys-smtbmc yices-smt2 patch timeout; do \
	  command -v $$command > /dev/null || { echo "FAIL  $$command is not installed"; exit 1; }; \
	done

mutant-proofs-formal: tools-formal
	@failed=0; \
	for name in $(MUTANT_PROOFS); do \
	  job=$(MUTANT_FORMAL_DIR)/$$name; \
	  $(call mutant_proof,$$name,tests/mutants/$$name.patch,$$job); \
	  read result status seconds < $$job/status.txt; \
	  if [ "$$result" = PASS ] && [ "$$status" -eq 0 ]; then \
	    echo "pass  $$name (proved in $$seconds s)"; \
	  else \
	    echo "FAIL  $$name ($$result, exit $$status, $$job)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Each harness must refuse a copy that really differs, with a trace. Each
# case is the harness and a patch of tests/mutants/bad/.
MUTANT_BAD_CASES := lane_magnitude_bit11:lane_output_bit \
                    candidate_word_select:candidate_word_packet \
                    candidate_word_select:result_buffer_idle_load \
                    capture_queue_valid:capture_queue_single \
                    capture_queue_valid:capture_queue_overfill \
                    grid_write_snapshot:grid_snapshot_inverted \
                    candidate_flags_load:candidate_missing_at_push \
                    candidate_flags_load:launch_without_space

# Only the cases of the level's own harnesses run.
MUTANT_LEVEL_BAD_CASES = $(foreach case,$(MUTANT_BAD_CASES),$(if $(filter $(firstword $(subst :, ,$(case))),$(MUTANT_PROOFS)),$(case)))

mutant-proofs-bad: tools-formal
	@[ -n "$(strip $(MUTANT_LEVEL_BAD_CASES))" ] || { echo "FAIL  no bad input for the harnesses $(MUTANT_PROOFS)"; exit 1; }
	@failed=0; \
	for case in $(MUTANT_LEVEL_BAD_CASES); do \
	  name=$${case%%:*}; patch=$${case#*:}; job=$(MUTANT_FORMAL_DIR)/bad_$$patch; \
	  $(call mutant_proof,$$name,tests/mutants/bad/$$patch.patch,$$job); \
	  read result status seconds < $$job/status.txt; \
	  trace=$$(grep -o 'counterexample trace[^:]*: .*' $$job/sby.log | head -n 1 | sed 's/.*: //' || true); \
	  if [ "$$result" = FAIL ] && [ -n "$$trace" ] && [ -f $$job/$$trace ]; then \
	    echo "refused as it must be: $$patch by $$name at $$(grep -o 'failed assertion .* at [^ ]*' $$job/sby.log | head -n 1 | sed 's/.* at //' || true)"; \
	  else \
	    echo "FAIL  $$name did not refuse $$patch ($$result, exit $$status, $$job)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# =============================================================================
# Sign-off and own checks
# =============================================================================

SIGNOFF_DIR := $(BUILD)/signoff

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) \
  --netlist $(SYNTH_NETLIST) $(addprefix --settings ,$(FLOW_SETTINGS))

.PHONY: signoff signoff-level signoff-quick early check-floorplan check-floorplan-bad

# Every level is laid out from the netlist of its design and signed off
# beside the others, each by its own configuration and with its own checks.
# Both netlists are built first, and no layout starts unless the netlist of
# design.json is still that of release 2.4. The checks that need only the
# sources run once for each design, in redhead_rlm for design.json and in a
# level with a design file of its own for that design. Each level's log is
# kept in the sign-off folder and its verdict lines printed.
SIGNOFF_LEVELS := redhead_rlm redhead_rlm_ns redhead_rlm_wide

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level synth; done
	@$(MAKE) --no-print-directory check-netlist-digest check-netlist-digest-bad
	@declare -A pids; failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff   $$level (log $(SIGNOFF_DIR)/make.$$level.log)"; \
	  $(MAKE) --no-print-directory LEVEL=$$level signoff-level > $(SIGNOFF_DIR)/make.$$level.log 2>&1 & pids[$$level]=$$!; \
	done; \
	for level in $(SIGNOFF_LEVELS); do \
	  status=0; wait $${pids[$$level]} || status=$$?; \
	  grep -E '^(SIGNOFF|FAIL|ERROR|OPEN) ' $(SIGNOFF_DIR)/$$level.log 2>/dev/null | sed "s/^/$$level  /" || true; \
	  grep -E '^(FAIL|refused as it must be|PASS  the check refused)' $(SIGNOFF_DIR)/make.$$level.log | sed "s/^/$$level  /" | grep -c . \
	    | sed "s/^/$$level  own check lines: /"; \
	  if [ $$status -eq 0 ]; then echo "pass  $$level: sign-off and every own check"; \
	  else echo "FAIL  $$level ($(SIGNOFF_DIR)/make.$$level.log)"; failed=1; fi; \
	done; \
	exit $$failed

# One level: the whole sign-off run on its finished layout and views, then
# the checks that sign-off does not make.
LEVEL_FAILED := $(SIGNOFF_DIR)/failed.$(LEVEL)

signoff-level: finish views
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(LEVEL_FAILED)
	@echo "signoff   $(SIGNOFF_CONFIG)"
	@$(SIGNOFF) --out $(SIGNOFF_DIR)/$(LEVEL) > $(SIGNOFF_DIR)/$(LEVEL).log 2>&1 || touch $(LEVEL_FAILED); \
	grep -E '^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF) ' $(SIGNOFF_DIR)/$(LEVEL).log || true
	$(FLOORPLAN_CHECK) --chains $(PLACED_CHAINS) $(PLACED_DEF) || touch $(LEVEL_FAILED)
	$(MAKE) --no-print-directory check-floorplan-bad check-chains check-chains-bad || touch $(LEVEL_FAILED)
	$(MAKE) --no-print-directory checks-level checks-level-bad views-sdc-bad || touch $(LEVEL_FAILED)
	$(MAKE) --no-print-directory check-mutant-proofs check-mutant-proofs-bad || touch $(LEVEL_FAILED)
ifneq ($(filter $(TOP),$(LEVEL))$(DESIGN_SUFFIX),)
	$(MAKE) --no-print-directory checks-source checks-source-bad bench-bad || touch $(LEVEL_FAILED)
endif
ifneq ($(DESIGN_SUFFIX),)
	$(MAKE) --no-print-directory grid-compare grid-compare-bad grid-equiv grid-equiv-bad || touch $(LEVEL_FAILED)
endif
ifeq ($(LEVEL),$(TOP))
	$(MAKE) --no-print-directory eco-wiring eco-wiring-bad || touch $(LEVEL_FAILED)
endif
	$(MAKE) --no-print-directory top-trial top-trial-bad || touch $(LEVEL_FAILED)
	@[ ! -e $(LEVEL_FAILED) ]

# the checks that need only the sources; coverage joins at RTL freeze
# Reference model checks: arithmetic, mapping and the committed cases
.PHONY: model-test
model-test:
	$(PYTHON) -m pytest -q model/tests

signoff-quick:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/quick/$(LEVEL)

early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early/$(LEVEL)

check-floorplan: $(PLACED_DEF) $(PLACED_CHAINS) $(SYNTH_NETLIST)
	$(FLOORPLAN_CHECK) --chains $(PLACED_CHAINS) $(PLACED_DEF)

# The check must refuse a layout that breaks its rules: here the placed DEF
# with the BLER table turned upside down, again with every spare cell moved
# to the south-west corner of the core, again with one pin off the level's
# pin plan, again with the first grid bank half an M4 pitch (24 nm) north of
# its place, and the placed DEF as it stands judged by the other level's
# settings.
FLOORPLAN_BAD_DIR = $(SIGNOFF_DIR)/floorplan_bad/$(LEVEL)
BAD_DEF           = $(FLOORPLAN_BAD_DIR)/placed.def
BAD_SPARES_DEF    = $(FLOORPLAN_BAD_DIR)/spares_corner.def
BAD_PIN_DEF       = $(FLOORPLAN_BAD_DIR)/pin_moved.def
BAD_BANK_DEF      = $(FLOORPLAN_BAD_DIR)/bank_half_pitch.def
BAD_BANK_SHIFT   := 24
BAD_LEVEL_LOG     = $(FLOORPLAN_BAD_DIR)/other_level.log

# An APB pin in the east half of the north edge (west_east), or bit 3 of the
# FFT output 80 nm east of its input twin (south_north)
ifeq ($(FLOW_PLAN),south_north)
BAD_PIN       := fft_out_data[3]
BAD_PIN_SHIFT := 80 0
BAD_PIN_FAULT := fft_out_data\[3\] at x [0-9.]+ um, fft_in_data\[3\] at
else
BAD_PIN       := apb_pwrite
BAD_PIN_SHIFT := 150000 0
BAD_PIN_FAULT := apb_pwrite in the east half of the north edge
endif

# The wide level has the outline of redhead_rlm, so the settings of that
# level refuse its banks and not its outline.
OTHER_LEVEL       := $(if $(filter $(TOP),$(LEVEL)),$(TOP)_ns,$(TOP))
OTHER_LEVEL_FAULT := $(if $(filter $(TOP)_wide,$(LEVEL)),macro_count,outline)
FLOORPLAN_OTHER  = $(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --netlist $(SYNTH_NETLIST) \
  $(addprefix --settings ,flow/levels/$(OTHER_LEVEL).mk $(filter-out $(LEVEL_SETTINGS),$(FLOW_SETTINGS)))

check-floorplan-bad: $(PLACED_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	sed -E '/ fakeram7_256x32 / s/\) N ;/) S ;/' $(PLACED_DEF) > $(BAD_DEF)
	@if cmp -s $(PLACED_DEF) $(BAD_DEF); then echo "the BLER table was not found in $(PLACED_DEF)"; exit 1; fi
	@if $(FLOORPLAN_CHECK) $(BAD_DEF) > $(BAD_DEF).log 2>&1; then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	fi
	@grep '^FAIL  macro_orientation' $(BAD_DEF).log | sed 's/^FAIL  /refused as it must be: /'
	sed -E '/^ *- spare_/ s/PLACED \( -?[0-9]+ -?[0-9]+ \)/PLACED ( 2160 2160 )/' $(PLACED_DEF) > $(BAD_SPARES_DEF)
	@if cmp -s $(PLACED_DEF) $(BAD_SPARES_DEF); then echo "no spare cell was found in $(PLACED_DEF)"; exit 1; fi
	@cp $(basename $(PLACED_DEF)).spares.txt $(basename $(BAD_SPARES_DEF)).spares.txt
	@if $(FLOORPLAN_CHECK) $(BAD_SPARES_DEF) > $(BAD_SPARES_DEF).log 2>&1; then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	fi
	@grep '^FAIL  spare_spread' $(BAD_SPARES_DEF).log | sed 's/^FAIL  /refused as it must be: /'
	awk -v pin='$(BAD_PIN)' -v dx=$(word 1,$(BAD_PIN_SHIFT)) -v dy=$(word 2,$(BAD_PIN_SHIFT)) \
	  '$$1 == "PINS" {pins = 1} $$1 == "END" && $$2 == "PINS" {pins = 0} pins && $$1 == "-" {hit = ($$2 == pin)} \
	  hit && ($$2 == "FIXED" || $$2 == "PLACED") {$$4 += dx; $$5 += dy; hit = 0} {print}' $(PLACED_DEF) > $(BAD_PIN_DEF)
	@if cmp -s $(PLACED_DEF) $(BAD_PIN_DEF); then echo "the pin $(BAD_PIN) was not found in $(PLACED_DEF)"; exit 1; fi
	@cp $(basename $(PLACED_DEF)).spares.txt $(basename $(BAD_PIN_DEF)).spares.txt
	@if $(FLOORPLAN_CHECK) $(BAD_PIN_DEF) > $(BAD_PIN_DEF).log 2>&1; then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	fi
	@grep -E '^FAIL  pin_sides .*$(BAD_PIN_FAULT)' $(BAD_PIN_DEF).log | sed 's/^FAIL  /refused as it must be: /'
	awk -v master='$(GRID_MACRO)' -v dy=$(BAD_BANK_SHIFT) '!moved && $$1 == "-" && $$3 == master { \
	  for (i = 4; i < NF; i++) if ($$i == "FIXED" || $$i == "PLACED") {$$(i + 3) += dy; moved = 1; break} } {print}' \
	  $(PLACED_DEF) > $(BAD_BANK_DEF)
	@if cmp -s $(PLACED_DEF) $(BAD_BANK_DEF); then echo "no $(GRID_MACRO) bank was found in $(PLACED_DEF)"; exit 1; fi
	@cp $(basename $(PLACED_DEF)).spares.txt $(basename $(BAD_BANK_DEF)).spares.txt
	@if $(FLOORPLAN_CHECK) $(BAD_BANK_DEF) > $(BAD_BANK_DEF).log 2>&1; then \
	  echo "the floorplan check passed a bad layout"; exit 1; \
	fi
	@grep '^FAIL  macro_pin_tracks' $(BAD_BANK_DEF).log | sed 's/^FAIL  /refused as it must be: /'
	@if $(FLOORPLAN_OTHER) $(PLACED_DEF) > $(BAD_LEVEL_LOG) 2>&1; then \
	  echo "the floorplan check passed $(PLACED_DEF) against the settings of $(OTHER_LEVEL)"; exit 1; \
	fi
	@grep -q '^FAIL  $(OTHER_LEVEL_FAULT)' $(BAD_LEVEL_LOG) || \
	  { cat $(BAD_LEVEL_LOG); echo "$(OTHER_LEVEL_FAULT) was not refused"; exit 1; }
	@grep '^FAIL  ' $(BAD_LEVEL_LOG) | sed 's/^FAIL  /refused as it must be ($(OTHER_LEVEL) settings): /'

# The scan rules hold again on the layout after the clock trees and on the
# routed layout, each traced against the chain list of the reordered chains.
# The check must refuse the clock-tree DEF with the SI nets of two flops of
# chain 3 swapped, which closes 100 flops into a loop, and the routed DEF with
# one flop of chain 5 taken off its chain.
CHAIN_CHECK   = $(FLOORPLAN_CHECK) --only scan --chains $(ORDERED_CHAINS)
CHAIN_BREAK   = $(PYTHON) tests/cases/bad_scan/break_chain_def.py --chains $(ORDERED_CHAINS)
CHAIN_BAD_DIR = $(SIGNOFF_DIR)/chains_bad/$(LEVEL)

# $(call chain_refused,DEF,rule and figure)
chain_refused = if $(CHAIN_CHECK) $(1) > $(1).log 2>&1; then \
    echo "FAIL  the chain check passed a bad layout ($(1))"; exit 1; fi; \
  grep -E '^FAIL  $(2)' $(1).log | sed 's/^FAIL  /refused as it must be: /' \
    || { cat $(1).log; echo "FAIL  the chain check refused $(1) for another reason"; exit 1; }

.PHONY: check-chains check-chains-cts check-chains-routed check-chains-bad check-chains-cts-bad check-chains-routed-bad
check-chains: check-chains-cts check-chains-routed
check-chains-bad: check-chains-cts-bad check-chains-routed-bad

check-chains-cts: $(CTS_DEF) $(ORDERED_CHAINS) $(SYNTH_NETLIST)
	$(CHAIN_CHECK) $(CTS_DEF)

check-chains-routed: $(ROUTED_DEF) $(ORDERED_CHAINS) $(SYNTH_NETLIST)
	$(CHAIN_CHECK) $(ROUTED_DEF)

check-chains-cts-bad: $(CTS_DEF) $(ORDERED_CHAINS) $(SYNTH_NETLIST)
	@mkdir -p $(CHAIN_BAD_DIR)
	$(CHAIN_BREAK) --swap 3:100:200 $(CTS_DEF) $(CHAIN_BAD_DIR)/cts_swapped.def
	@$(call chain_refused,$(CHAIN_BAD_DIR)/cts_swapped.def,scan_chains .*100 flip-flops on no chain)

check-chains-routed-bad: $(ROUTED_DEF) $(ORDERED_CHAINS) $(SYNTH_NETLIST)
	@mkdir -p $(CHAIN_BAD_DIR)
	$(CHAIN_BREAK) --drop 5:300 $(ROUTED_DEF) $(CHAIN_BAD_DIR)/routed_dropped.def
	@$(call chain_refused,$(CHAIN_BAD_DIR)/routed_dropped.def,scan_chains .* 1 flip-flops on no chain)

# =============================================================================
# Top trial
# =============================================================================

# The committed abstract and models in use at a small top: the block in R0
# with registers on a sample of its ports, placed and routed by OpenROAD, then
# timed at each corner with the models, whose arcs are compared with the
# routed block. A pin without a wire, a router violation, a supply shape over
# the block, a block strap on the grid's edge layer not met at its edge by
# the top's, a supply left open, a missing input or an arc off by more than
# the limit fails. The block's own models are within 0.6 ps of it (run r20),
# and a model of the other corner was off by 26 ps or more on 16 of the 18
# compared arcs. Each level keeps its trial in folders of its own
# (build/top_trial_ns).
TOP_TRIAL_SUFFIX    := $(patsubst $(TOP)%,%,$(LEVEL))
TOP_TRIAL_DIR       ?= $(BUILD)/top_trial$(TOP_TRIAL_SUFFIX)
TOP_TRIAL_LEF       ?= views/$(LEVEL).lef
TOP_TRIAL_SLOW_LIB  ?= views/$(LEVEL)_slow.lib
TOP_TRIAL_FAST_LIB  ?= views/$(LEVEL)_fast.lib
TOP_TRIAL_ARC_LIMIT ?= 10
TOP_TRIAL_PASSES    ?= 64
STA                 ?= sta

# The block is placed in a die of its level's outline with 17.28 um on every
# side. The top's grid meets the block's straps on the layer that runs out
# to the die edges (PDN_EDGE_LAYER) at the two edges that the level names in
# TOP_TRIAL_EDGES. Each level also gives the DRC strips across those edges
# and the move that puts the bad pin inside the block.
TOP_TRIAL_LAYER    ?= $(PDN_EDGE_LAYER)
TOP_TRIAL_TAG      := $(subst M,m,$(TOP_TRIAL_LAYER))
TOP_TRIAL_SETTINGS := FLOW_OUTLINE TOP_TRIAL_LAYER TOP_TRIAL_EDGES TOP_TRIAL_STRIPS TOP_TRIAL_PIN_MOVE

TOP_TRIAL_EDGE_ENV = TOP_EDGE_LAYER='$(TOP_TRIAL_LAYER)' TOP_EDGES='$(TOP_TRIAL_EDGES)'
TOP_TRIAL_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' GRID_MACRO='$(GRID_MACRO)' TOP_OUT='$(TOP_TRIAL_DIR)' TOP_THREADS='$(TOOL_THREADS)' \
  TOP_BLOCK_LEF='$(TOP_TRIAL_LEF)' TOP_NETLIST='$(TOP_TRIAL_DIR)/top.v' TOP_SDC=tests/top/top_trial.sdc \
  TOP_ROUTE_PASSES='$(TOP_TRIAL_PASSES)' TOP_BLOCK_OUTLINE='$(FLOW_OUTLINE)' $(TOP_TRIAL_EDGE_ENV) \
  TOP_M8_STRAPS='$(PDN_M8_STRAPS)'

# $(call top_trial_run,log name,command)
top_trial_run = echo "top trial $(1)"; \
  $(2) > $(TOP_TRIAL_DIR)/$(1).log 2>&1 || { tail -n 20 $(TOP_TRIAL_DIR)/$(1).log; \
  echo "FAIL  top_trial: $(1) stopped$$(grep -m1 -o '^\[ERROR .*' $(TOP_TRIAL_DIR)/$(1).log | sed 's/^/ at /')"; exit 1; }

# $(call top_trial_need,files)
top_trial_need = $(foreach name,$(TOP_TRIAL_SETTINGS),[ -n '$($(name))' ] \
    || { echo "FAIL  top_trial: $(name) is not set for level $(LEVEL) ($(LEVEL_SETTINGS))"; exit 1; };) \
  for file in $(1); do [ -f $$file ] || { echo "FAIL  top_trial: $$file is missing"; exit 1; }; done

# Every own check of the layout is judged, and each one broken prints its
# line. The top's straps must meet every block strap of the edge layer at
# both of the level's edges with nothing drawn over the block.
# $(call top_trial_judge,folder)
top_trial_judge = summary=$(1)/summary.rpt; cat $$summary; failed=0; \
  if grep -q '^\[\(WARNING\|ERROR\) DRT' $(1)/layout.log; then \
    echo "FAIL  top_trial: the router warned on the block's pins ($(1)/layout.log)"; failed=1; fi; \
  grep -qE '^sampled_pins +[1-9]' $$summary && grep -qE '^unreached_pins +0$$' $$summary \
    || { echo "FAIL  top_trial: a sampled pin of the block has no wire"; failed=1; }; \
  grep -qE '^drc_violations +0$$' $$summary || { echo "FAIL  top_trial: router violations at the top"; failed=1; }; \
  grep -qE '^strap_pieces +0$$' $$summary || { echo "FAIL  top_trial: supply shapes of the top reach into the block"; failed=1; }; \
  grep -qE '^abutted_straps +([1-9][0-9]*) of \1$$' $$summary \
    || { echo "FAIL  top_trial: $(TOP_TRIAL_LAYER) straps of the block are not abutted by the top's"; failed=1; }; \
  grep -qE '^supply +VDD joined, VSS joined$$' $$summary || { echo "FAIL  top_trial: a supply of the block is open"; failed=1; }; \
  [ $$failed = 0 ]

.PHONY: top-trial top-trial-layout top-trial-arcs top-trial-drc top-trial-drc-edges top-trial-bad

top-trial: top-trial-layout top-trial-arcs
	@$(MAKE) --no-print-directory top-trial-drc-edges

top-trial-layout:
	@$(call top_trial_need,$(TOP_TRIAL_LEF) $(TOP_TRIAL_SLOW_LIB) $(TOP_TRIAL_FAST_LIB))
	@mkdir -p $(TOP_TRIAL_DIR)
	@find $(TOP_TRIAL_DIR) -mindepth 1 -maxdepth 1 ! -name 'arcs*' -exec rm -rf {} +
	@$(PYTHON) tests/top/top_netlist.py --lef $(TOP_TRIAL_LEF) --top $(TOP_TRIAL_DIR)/top.v --wrapper $(TOP_TRIAL_DIR)/wrapper.v
	@$(call top_trial_run,layout,$(TOP_TRIAL_ENV) TOP_BLOCK_LIB='$(TOP_TRIAL_SLOW_LIB)' $(OPENROAD) -no_init -exit tests/top/top_trial.tcl)
	@$(call top_trial_run,checks,$(TOP_TRIAL_ENV) $(OPENROAD) -no_init -exit tests/top/top_checks.tcl)
	@$(call top_trial_judge,$(TOP_TRIAL_DIR))
	@for corner in slow fast; do \
	  model=$$(if [ $$corner = slow ]; then echo '$(TOP_TRIAL_SLOW_LIB)'; else echo '$(TOP_TRIAL_FAST_LIB)'; fi); \
	  $(call top_trial_run,timing_$$corner,$(TOP_TRIAL_ENV) TOP_CORNER=$$corner TOP_BLOCK_LIB=$$model $(OPENROAD) -no_init -exit tests/top/top_timing.tcl); \
	  echo "top $$corner, slack in ps"; cat $(TOP_TRIAL_DIR)/timing_$$corner.rpt; \
	done
	@echo "pass  top_trial: layout, pins, router and supply"

top-trial-arcs:
	@$(call top_trial_need,$(TOP_TRIAL_LEF) $(TOP_TRIAL_SLOW_LIB) $(TOP_TRIAL_FAST_LIB) $(VIEW_DIR)/$(TOP).v $(FLOW_DIR)/6_final.spef)
	@rm -rf $(TOP_TRIAL_DIR)/arcs*
	@mkdir -p $(TOP_TRIAL_DIR)/arcs
	@$(PYTHON) tests/top/top_netlist.py --lef $(TOP_TRIAL_LEF) --top $(TOP_TRIAL_DIR)/arcs/top.v --wrapper $(TOP_TRIAL_DIR)/arcs/wrapper.v
	@failed=0; for corner in slow fast; do \
	  model=$$(if [ $$corner = slow ]; then echo '$(TOP_TRIAL_SLOW_LIB)'; else echo '$(TOP_TRIAL_FAST_LIB)'; fi); \
	  arcs="PLATFORM_DIR=$(PLATFORM_DIR) GRID_MACRO=$(GRID_MACRO) ARC_CORNER=$$corner ARC_OUT=$(TOP_TRIAL_DIR)/arcs"; \
	  $(call top_trial_run,arcs_model_$$corner,env $$arcs ARC_DESIGN=model ARC_MODEL=$$model ARC_NETLIST='$(TOP_TRIAL_DIR)/arcs/wrapper.v' $(STA) -no_init -exit tests/top/arc_compare.tcl); \
	  $(call top_trial_run,arcs_block_$$corner,env $$arcs ARC_DESIGN=block ARC_NETLIST='$(VIEW_DIR)/$(TOP).v' ARC_SPEF='$(FLOW_DIR)/6_final.spef' $(STA) -no_init -exit tests/top/arc_compare.tcl); \
	  $(PYTHON) tests/top/compare_arcs.py --corner $$corner --limit $(TOP_TRIAL_ARC_LIMIT) \
	    --model $(TOP_TRIAL_DIR)/arcs/model_$$corner.txt --block $(TOP_TRIAL_DIR)/arcs/block_$$corner.txt \
	    --derated $(TOP_TRIAL_DIR)/arcs/derated_$$corner.txt || failed=1; \
	done; exit $$failed

# The routed top is merged with the block's GDS and the cells' layouts and
# read by the platform's KLayout deck. The deck sets its own thread count, so
# its run is held to TOOL_THREADS cores. On the whole die, and on all layers
# of small strips, its base-layer and M1 rules ran for over an hour (run r20),
# so make top-trial reads M6 to M9 with their vias in the level's two strips
# (TOP_TRIAL_STRIPS), each 10 um wide across one of the edges where the
# top's straps meet the block's. make top-trial-drc reads the whole die on
# every layer.
TOP_TRIAL_BLOCK_GDS ?= $(VIEW_DIR)/$(TOP).gds
TOP_TRIAL_DRC_DECK  ?= $(PLATFORM_DIR)/drc/asap7.lydrc
TOP_TRIAL_DRC_DIR    = $(TOP_TRIAL_DIR)/drc
TOP_TRIAL_STRIP_GDS := 60/0 65/0 70/0 75/0 80/0 85/0 90/0

# $(call top_trial_merge)
top_trial_merge = $(call top_trial_need,$(TOP_TRIAL_DIR)/top.def $(TOP_TRIAL_LEF) $(TOP_TRIAL_BLOCK_GDS) $(TOP_TRIAL_DRC_DECK)); \
  mkdir -p $(TOP_TRIAL_DRC_DIR); echo "top trial gds"; \
  $(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds_merge.py -rd def_file=$(TOP_TRIAL_DIR)/top.def -rd out=$(TOP_TRIAL_DRC_DIR)/top.gds \
  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(abspath $(TOP_TRIAL_LEF))" \
  -rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(abspath $(TOP_TRIAL_BLOCK_GDS))" -rd allow_empty='fakeram*' \
  > $(TOP_TRIAL_DRC_DIR)/merge.log 2>&1 || { tail -n 20 $(TOP_TRIAL_DRC_DIR)/merge.log; echo "FAIL  top_drc: the merge stopped"; exit 1; }

# The deck takes a relative report path from the GDS's folder, so both are
# given in full. It exits 0 even when it cannot write the report, which the
# summary then fails to read.
# $(call top_trial_deck,gds,report,log)
top_trial_deck = taskset -c 0-$$(($(TOOL_THREADS) - 1)) $(KLAYOUT) -b -r $(TOP_TRIAL_DRC_DECK) -rd in_gds=$(abspath $(1)) \
  -rd report_file=$(abspath $(2)) > $(3) 2>&1 || { tail -n 20 $(3); echo "FAIL  top_drc: the deck stopped"; exit 1; }

# $(call top_trial_drc_summary,report)
top_trial_drc_summary = $(PYTHON) tests/top/drc_summary.py --report $(1) --top rlm_top_trial --block $(TOP) \
  | tee $(basename $(1)).summary.rpt

top-trial-drc-edges:
	@rm -rf $(TOP_TRIAL_DRC_DIR)
	@$(call top_trial_merge)
	@$(KLAYOUT) -zz -r tests/top/gds_clip.py -rd gds=$(TOP_TRIAL_DRC_DIR)/top.gds -rd out=$(TOP_TRIAL_DRC_DIR)/edges.gds \
	  -rd boxes="$(TOP_TRIAL_STRIPS)" -rd layers="$(TOP_TRIAL_STRIP_GDS)" > $(TOP_TRIAL_DRC_DIR)/clip.log 2>&1 \
	  || { tail -n 20 $(TOP_TRIAL_DRC_DIR)/clip.log; echo "FAIL  top_drc: the strips were not cut"; exit 1; }
	@echo "top trial drc, edge strips"
	@$(call top_trial_deck,$(TOP_TRIAL_DRC_DIR)/edges.gds,$(TOP_TRIAL_DRC_DIR)/edges.lyrdb,$(TOP_TRIAL_DRC_DIR)/edges.log)
	@$(call top_trial_drc_summary,$(TOP_TRIAL_DRC_DIR)/edges.lyrdb)

top-trial-drc:
	@rm -rf $(TOP_TRIAL_DRC_DIR)
	@$(call top_trial_merge)
	@echo "top trial drc, whole die"
	@$(call top_trial_deck,$(TOP_TRIAL_DRC_DIR)/top.gds,$(TOP_TRIAL_DRC_DIR)/top.lyrdb,$(TOP_TRIAL_DRC_DIR)/drc.log)
	@$(call top_trial_drc_summary,$(TOP_TRIAL_DRC_DIR)/top.lyrdb)

# The trial must refuse an abstract with one pin moved 5 um inside the block,
# off its edge, an abstract whose straps on the edge layer stop at the core's
# inset (M9 as in release 1.0), the top left after one pass of the detailed
# router, two bad copies of the routed top (a strap piece on the edge layer
# over the first of the level's edges, the res_ready wire taken away), a
# small GDS with two straps of that layer 0.5 um apart for the DRC summary
# and a fast model that holds the slow corner's figures. The bad copies are
# made from the layout of make top-trial-layout. The bad cases of the edge
# layer are named after it (m9_short, m8_gap).
TOP_TRIAL_BAD_DIR := $(BUILD)/top_trial_bad$(TOP_TRIAL_SUFFIX)
TOP_TRIAL_BAD_PIN := fft_in_data[0]
TOP_TRIAL_SHORT   := $(TOP_TRIAL_TAG)_short
TOP_TRIAL_GAP     := $(TOP_TRIAL_TAG)_gap

# A strap of the edge layer spans y in fields 3 and 5 of its RECT line when
# it runs south to north, x in fields 2 and 4 when it runs west to east.
TOP_TRIAL_STRAP_FIELD = $(if $(filter south,$(TOP_TRIAL_EDGES)),3,2)

# $(call top_trial_refused,log,case,expected FAIL line)
top_trial_refused = grep -q '^FAIL  top_trial: $(3)' $(1) \
  || { tail -n 20 $(1); echo "FAIL  $(2) was refused for another reason ($(1))"; exit 1; }; \
  echo "refused as it must be: $(2), top_trial: $(3)"

top-trial-bad:
	@$(call top_trial_need,$(TOP_TRIAL_DIR)/top.odb $(TOP_TRIAL_DIR)/drc.rpt $(TOP_TRIAL_DIR)/layout.log)
	@mkdir -p $(TOP_TRIAL_BAD_DIR)
	awk -v dx=$(word 1,$(TOP_TRIAL_PIN_MOVE)) -v dy=$(word 2,$(TOP_TRIAL_PIN_MOVE)) \
	  '$$1 == "PIN" && $$2 == "$(TOP_TRIAL_BAD_PIN)" {pin = 1} pin && $$1 == "RECT" {if (dx) {$$2 += dx; $$4 += dx} if (dy) {$$3 += dy; $$5 += dy}} \
	  $$1 == "END" && $$2 == "$(TOP_TRIAL_BAD_PIN)" {pin = 0} {print}' views/$(LEVEL).lef > $(TOP_TRIAL_BAD_DIR)/pin_inside.lef
	@if cmp -s views/$(LEVEL).lef $(TOP_TRIAL_BAD_DIR)/pin_inside.lef; then echo "pin $(TOP_TRIAL_BAD_PIN) was not found in views/$(LEVEL).lef"; exit 1; fi
	@if $(MAKE) --no-print-directory top-trial-layout TOP_TRIAL_LEF=$(TOP_TRIAL_BAD_DIR)/pin_inside.lef \
	    TOP_TRIAL_DIR=$(TOP_TRIAL_BAD_DIR)/pin_inside > $(TOP_TRIAL_BAD_DIR)/pin_inside.log 2>&1; then \
	  echo "the top trial passed a bad abstract"; exit 1; \
	fi
	@grep -m1 '^FAIL  top_trial' $(TOP_TRIAL_BAD_DIR)/pin_inside.log | sed 's/^FAIL  /refused as it must be: pin_inside, /'
	awk -v layer=$(TOP_TRIAL_LAYER) -v along=$(TOP_TRIAL_STRAP_FIELD) \
	  '$$1 == "PIN" && ($$2 == "VDD" || $$2 == "VSS") {pin = 1} pin && $$1 == "LAYER" {cut = ($$2 == layer)} \
	  pin && cut && $$1 == "RECT" {if ($$(along + 2) - $$along < 1) next; $$along = 2.151; $$(along + 2) -= 2.151} \
	  $$1 == "END" && ($$2 == "VDD" || $$2 == "VSS") {pin = 0} {print}' views/$(LEVEL).lef > $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT).lef
	@if cmp -s views/$(LEVEL).lef $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT).lef; then \
	  echo "no $(TOP_TRIAL_LAYER) supply strap was found in views/$(LEVEL).lef"; exit 1; fi
	@if $(MAKE) --no-print-directory top-trial-layout TOP_TRIAL_LEF=$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT).lef \
	    TOP_TRIAL_DIR=$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT) > $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT).log 2>&1; then \
	  echo "the top trial passed an abstract whose $(TOP_TRIAL_LAYER) stops short of the edge"; exit 1; \
	fi
	@$(call top_trial_refused,$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT).log,$(TOP_TRIAL_SHORT),$(TOP_TRIAL_LAYER) straps of the block are not abutted)
	@$(call top_trial_refused,$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_SHORT).log,$(TOP_TRIAL_SHORT),a supply of the block is open)
	@if $(MAKE) --no-print-directory top-trial-layout TOP_TRIAL_PASSES=1 \
	    TOP_TRIAL_DIR=$(TOP_TRIAL_BAD_DIR)/one_pass > $(TOP_TRIAL_BAD_DIR)/one_pass.log 2>&1; then \
	  echo "the top trial passed a layout left after one pass of the router"; exit 1; \
	fi
	@$(call top_trial_refused,$(TOP_TRIAL_BAD_DIR)/one_pass.log,one_pass,router violations at the top)
	@for case in piece open_pin; do \
	  folder=$(TOP_TRIAL_BAD_DIR)/$$case; rm -rf $$folder; mkdir -p $$folder; \
	  cp $(TOP_TRIAL_DIR)/drc.rpt $(TOP_TRIAL_DIR)/layout.log $$folder/; \
	  $(TOP_TRIAL_EDGE_ENV) TOP_GOOD=$(TOP_TRIAL_DIR) TOP_OUT=$$folder TOP_BAD=$$case $(OPENROAD) -no_init -exit tests/top/top_bad_layout.tcl \
	    > $$folder/copy.log 2>&1 || { tail -n 20 $$folder/copy.log; echo "FAIL  the bad copy $$case was not made"; exit 1; }; \
	  $(TOP_TRIAL_EDGE_ENV) TOP_OUT=$$folder $(OPENROAD) -no_init -exit tests/top/top_checks.tcl > $$folder/checks.log 2>&1 \
	    || { tail -n 20 $$folder/checks.log; echo "FAIL  the checks stopped on the bad copy $$case"; exit 1; }; \
	  if ( $(call top_trial_judge,$$folder) ) > $$folder.log 2>&1; then \
	    echo "the top trial passed the bad copy $$case"; exit 1; \
	  fi; \
	done
	@$(call top_trial_refused,$(TOP_TRIAL_BAD_DIR)/piece.log,piece,supply shapes of the top reach into the block)
	@$(call top_trial_refused,$(TOP_TRIAL_BAD_DIR)/open_pin.log,open_pin,a sampled pin of the block has no wire)
	@mkdir -p $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)
	@$(KLAYOUT) -zz -r tests/top/drc_bad_gds.py -rd out=$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)/top.gds -rd layer=$(TOP_TRIAL_LAYER) \
	  > $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)/gds.log 2>&1
	@$(call top_trial_deck,$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)/top.gds,$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)/top.lyrdb,$(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)/drc.log)
	@if $(PYTHON) tests/top/drc_summary.py --report $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP)/top.lyrdb --top rlm_top_trial --block $(TOP) \
	    > $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP).log 2>&1; then \
	  echo "the top's DRC passed $(TOP_TRIAL_LAYER) straps 0.5 um apart"; exit 1; \
	fi
	@grep -m1 '^FAIL  top_drc: [1-9][0-9]* markers of M8, V8 or M9' $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP).log \
	  | sed 's/^FAIL  /refused as it must be: $(TOP_TRIAL_GAP), /' | grep . \
	  || { cat $(TOP_TRIAL_BAD_DIR)/$(TOP_TRIAL_GAP).log; echo "FAIL  $(TOP_TRIAL_GAP) was refused for another reason"; exit 1; }
	cp views/$(LEVEL)_slow.lib $(TOP_TRIAL_BAD_DIR)/fast_from_slow.lib
	@if cmp -s views/$(LEVEL)_fast.lib $(TOP_TRIAL_BAD_DIR)/fast_from_slow.lib; then echo "the two committed models are equal"; exit 1; fi
	@if $(MAKE) --no-print-directory top-trial-arcs TOP_TRIAL_FAST_LIB=$(TOP_TRIAL_BAD_DIR)/fast_from_slow.lib \
	    TOP_TRIAL_DIR=$(TOP_TRIAL_BAD_DIR)/fast_from_slow > $(TOP_TRIAL_BAD_DIR)/fast_from_slow.log 2>&1; then \
	  echo "the top trial passed a bad model"; exit 1; \
	fi
	@grep -m1 '^FAIL  arcs' $(TOP_TRIAL_BAD_DIR)/fast_from_slow.log | sed 's/^FAIL  /refused as it must be: fast_from_slow, /'

# =============================================================================
# Continuous integration
# =============================================================================

# The steps of one chain run one after another, and the chains run side by
# side, CI_JOBS steps at a time with TOOL_THREADS threads each. A step
# LEVEL/target runs for that level, and a step whose need failed is counted
# as failed without running. Each design is synthesized once, in the chain of
# its first level, and proved against its RTL in a chain of its own, so that
# no two chains build the same netlist or proof. Every step's log is kept in
# $(CI_DIR).
CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 4
NS      := $(TOP)_ns
WIDE    := $(TOP)_wide

CI_LAYOUT := place equiv-place early check-floorplan check-floorplan-bad

CI_CHAIN_$(TOP)     := synth $(CI_LAYOUT) check-chains-cts check-chains-cts-bad
CI_CHAIN_$(NS)      := $(addprefix $(NS)/,$(CI_LAYOUT))
CI_CHAIN_$(WIDE)    := $(addprefix $(WIDE)/,synth $(CI_LAYOUT))
CI_CHAIN_proofs     := equiv-synth $(WIDE)/equiv-synth
CI_CHAIN_quick      := signoff-quick
CI_CHAIN_quick_wide := $(WIDE)/signoff-quick
CI_CHAIN_model      := model-test model-cases model-cases-bad
CI_CHAINS           ?= $(TOP) $(NS) $(WIDE) proofs quick quick_wide model

# $(call ci_level_needs,level prefix,prefix of the level that synthesizes its design)
ci_level_needs = $(1)place:$(2)synth $(1)equiv-place:$(1)place $(1)equiv-place:$(2)equiv-synth \
  $(foreach step,early check-floorplan check-floorplan-bad,$(1)$(step):$(1)place)

CI_NEEDS := equiv-synth:synth $(WIDE)/equiv-synth:$(WIDE)/synth \
  $(call ci_level_needs,,) check-chains-cts:place check-chains-cts-bad:place \
  $(call ci_level_needs,$(NS)/,) $(call ci_level_needs,$(WIDE)/,$(WIDE)/)

# The steps are started through CI_MAKE rather than $(MAKE), so that make -n
# ci prints the command instead of starting every step's dry run at once.
CI_MAKE = $(MAKE)

.PHONY: ci test
ci test:
	@$(PYTHON) scripts/ci_steps.py --jobs $(CI_JOBS) --level $(TOP) --logs $(CI_DIR) \
	  $(foreach chain,$(CI_CHAINS),--chain '$(strip $(CI_CHAIN_$(chain)))') \
	  $(addprefix --need ,$(CI_NEEDS)) -- $(CI_MAKE) --no-print-directory TOOL_THREADS=$(TOOL_THREADS)

.PHONY: clean
clean:
	rm -rf $(BUILD)/stamps $(SYNTH_DIR) $(BENCH_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR) $(BUILD)/model
