# =============================================================================
# eco1.mk    Release 1.1 sources, ECO layout and checks
# =============================================================================

ECO1_NAME    := flag_missing
ECO1_PATCHES := $(addprefix eco/$(ECO1_NAME)/,rtl.patch model.patch tb.patch design.patch)
ECO1_DIR     ?= $(BUILD)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_DESIGN  := $(ECO1_DIR)/design.json

# =============================================================================
# Patched sources
# =============================================================================

# The locked RTL, the model, the bench and design.json are copied and the
# patches of the ECO applied in order. A patch that is not there yet is left
# out; one that does not apply stops the build.
INPUTS_eco1_src := design.json $(RTL_FILES) $(wildcard model/*.py model/tests/*.py) $(BENCH_FILES) \
  $(wildcard tb/models/*.v) $(wildcard $(ECO1_PATCHES)) scripts/eco_design.py

$(ECO1_DESIGN): $(STAMPS)/eco1_src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__ $(ECO1_SRC)/model/tests/__pycache__
	for patch in $(wildcard $(ECO1_PATCHES)); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py --design $(ECO1_SRC)/design.json --root $(ECO1_SRC) --out $@

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

# =============================================================================
# ECO layout
# =============================================================================

# The change is a script on the routed database of release 1.0. The plan run
# lists the nets read, the spares claimed and the edits without making them;
# the layout run makes them, routes the changed nets and writes the results
# under the names of a finished layout.
ECO1_FLOW   := $(ECO1_DIR)/flow
ECO1_CHANGE := eco/$(ECO1_NAME)/change.tcl
ECO1_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/eco_edit.tcl $(ECO1_CHANGE) $(FLOW_COMMON)

# Nets outside the change that the detailed router may reroute, pins kept.
# The plan's bound on rerouted nets is its own count and these.
ECO1_NEIGHBOURS := 5

# $(call eco1_stage,script,log name,settings)
eco1_stage = echo "eco1      $(2)"; mkdir -p $(ECO1_FLOW)/logs; \
  $(FLOW_ENV) FLOW_BUILD='$(ECO1_FLOW)' ECO_START='$(FLOW_DIR)/6_final.odb' ECO_CHANGE='$(ECO1_CHANGE)' \
  ECO_NEIGHBOURS=$(ECO1_NEIGHBOURS) $(3) \
  $(call PNR_RUN,$(FLOW_SCRIPTS)/$(1),$(ECO1_FLOW)/logs/$(2).log) > /dev/null \
  || { tail -n 30 $(ECO1_FLOW)/logs/$(2).log; exit 1; }

$(ECO1_FLOW)/eco_plan.txt: $(ECO1_INPUTS)
	@$(call eco1_stage,eco_edit.tcl,eco_plan,ECO_PLAN_ONLY=1)

$(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.v &: $(ECO1_INPUTS) $(ECO1_FLOW)/eco_plan.txt
	@$(call eco1_stage,eco_edit.tcl,eco_edit,)
	@grep '^ECO: ' $(ECO1_FLOW)/logs/eco_edit.log

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.def
	@echo "gds       eco1"
	@$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds_merge.py -rd def_file=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  -rd gds_files="$(GDS_LIBRARIES)" -rd allow_empty='fakeram*' \
	  > $(ECO1_FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/logs/gds.log; rm -f $@; exit 1; }

.PHONY: eco1-plan eco1-layout
eco1-plan: $(ECO1_FLOW)/eco_plan.txt
	@cat $<

eco1-layout: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/reports/6_final.func.timing.rpt \
    $(ECO1_FLOW)/reports/6_final.shift.timing.rpt
	@head -n 2 $(FLOW_REPORTS)/6_final.func.timing.rpt $(ECO1_FLOW)/reports/6_final.func.timing.rpt

# =============================================================================
# Reference netlist
# =============================================================================

# The patched RTL is synthesized as the RTL is, only as the reference for
# equivalence; the layout never reads it.
ECO1_SYNTH := $(ECO1_DIR)/synth

$(ECO1_SYNTH)/$(TOP).v: private SYNTH_RUN_DIR = ../run
$(ECO1_SYNTH)/$(TOP).v: $(ECO1_DESIGN) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	@echo "synth     eco1"
	@root=$$(realpath -m $(ECO1_SYNTH)); rm -rf $$root/source $$root/run; mkdir -p $$root/source/tools; \
	cp -r $(ECO1_SRC)/rtl constraints $$root/source/; cp tools/synth.tcl $$root/source/tools/; \
	( cd $$root/source && $(SYNTH_RUN) ) > $$root/synth.log 2>&1 || { tail -n 20 $$root/synth.log; exit 1; }; \
	cp $$root/run/$(TOP).v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/$(TOP).v

# =============================================================================
# Equivalence
# =============================================================================
# The reference netlist is proved against the patched RTL, and the ECO
# netlist against the reference register by register. The routed netlist of
# release 1.0 must be found to differ from the reference. In copies of both
# netlists for the proofs, the spare flip-flop that the change wired is named
# after the register it holds. An undecided or failed run is never taken for
# either.
ECO1_EQUIV   := $(ECO1_DIR)/equivalence
ECO1_IGNORED := "TAPCELL*", "FILLER*"

# $(call eco1_netlist_job,job folder,netlist) leaves the exit status in status
eco1_netlist_job = mkdir -p $(1)/in; \
  $(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(ECO1_SYNTH)/$(TOP).v $(1)/in/golden.v; \
  $(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(2) $(1)/in/netlist.v; \
  $(call EQUIV_JOB_NETLISTS,$(1),$(ECO1_IGNORED)); \
  status=0; ( $(call EQUIV_RUN,$(1)) ) > $(1)/run.log 2>&1 || status=$$?

$(ECO1_EQUIV)/pass: $(ECO1_SYNTH)/$(TOP).v $(ECO1_FLOW)/6_final.v $(FLOW_DIR)/6_final.v
	@root=$$(realpath -m $(ECO1_EQUIV)); rm -rf $$root; mkdir -p $$root/rtl/in; \
	( cd $(ECO1_SYNTH)/source && $(call EQUIV_REF,$$root/rtl/in/reference.v,) ) > $$root/reference.log 2>&1 \
	  || { tail -n 20 $$root/reference.log; echo "FAIL  reference of the patched RTL"; exit 1; }; \
	cp $(ECO1_SYNTH)/$(TOP).v $$root/rtl/in/netlist.v; \
	cp -r $(ECO1_SYNTH)/run/equivalence/hints $$root/rtl/in/hints; \
	$(call EQUIV_JOB,$$root/rtl,in/hints,); \
	status=0; ( $(call EQUIV_RUN,$$root/rtl) ) > $$root/rtl/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "FAIL  reference netlist against the patched RTL (exit $$status, $$root/rtl/run.log)"; exit 1; fi; \
	echo "pass  reference netlist against the patched RTL ($$($(call EQUIV_VERDICT,$$root/rtl)))"; \
	$(PYTHON) scripts/eco_rename.py --map $(ECO1_FLOW)/register_map.txt --reference $(ECO1_SYNTH)/$(TOP).v \
	  $(ECO1_FLOW)/6_final.v $$root/eco_netlist.v > $$root/rename.log || { cat $$root/rename.log; exit 1; }; \
	$(call eco1_netlist_job,$$root/layout,$$root/eco_netlist.v); \
	if [ $$status -ne 0 ]; then echo "FAIL  ECO netlist against the reference (exit $$status, $$root/layout/run.log)"; exit 1; fi; \
	echo "pass  ECO netlist against the reference ($$($(call EQUIV_VERDICT,$$root/layout)))"; \
	$(PYTHON) scripts/eco_rename.py --map $(ECO1_FLOW)/register_map.txt --reference $(ECO1_SYNTH)/$(TOP).v \
	  $(FLOW_DIR)/6_final.v $$root/release_1.0_netlist.v > $$root/rename_1.0.log || { cat $$root/rename_1.0.log; exit 1; }; \
	$(call eco1_netlist_job,$$root/release_1.0,$$root/release_1.0_netlist.v); \
	if [ $$status -ne $(EQUIV_EXIT_DIFFERENT) ]; then \
	  echo "FAIL  routed netlist of release 1.0 not found to differ (exit $$status, $$root/release_1.0/run.log)"; exit 1; \
	fi; \
	echo "refused as it must be: routed netlist of release 1.0 ($$($(call EQUIV_VERDICT,$$root/release_1.0)))"
	@touch $@

.PHONY: eco1-equiv
eco1-equiv: $(ECO1_EQUIV)/pass

# =============================================================================
# Own checks on the ECO layout
# =============================================================================
# The floorplan rules of release 1.0 hold on the ECO layout too, with the
# spares that the change wired exempt from the tie rule and every other
# spare still tied. The check must refuse the layout when the record of the
# change leaves out one of the spares that it wired. The scan chains shift
# through the ECO netlist as they do through 1.0's.
ECO1_CHECKS    := $(ECO1_DIR)/checks
ECO1_FLOORPLAN  = $(FLOORPLAN_CHECK) --spares $(FLOW_DIR)/4_place.spares.txt

.PHONY: eco1-checks eco1-checks-bad
eco1-checks: $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.v
	$(ECO1_FLOORPLAN) --used $(ECO1_FLOW)/spares_used.txt $(ECO1_FLOW)/6_final.def
	@$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO1_FLOW)/6_final.v CHECKS_DIR=$(ECO1_CHECKS)

eco1-checks-bad: $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.v
	@mkdir -p $(ECO1_CHECKS)
	@grep -v '^#' $(ECO1_FLOW)/spares_used.txt | tail -n +2 > $(ECO1_CHECKS)/spares_used_short.txt
	@$(call expect_failure,$(ECO1_FLOORPLAN) --used $(ECO1_CHECKS)/spares_used_short.txt $(ECO1_FLOW)/6_final.def,$(ECO1_CHECKS)/floorplan_bad.log,^FAIL  spare_ties .* not tied)
	@$(MAKE) --no-print-directory check-scan-bad SCAN_NETLIST=$(ECO1_FLOW)/6_final.v CHECKS_DIR=$(ECO1_CHECKS)

# =============================================================================
# Picture and wiring of the ECO layout
# =============================================================================
# The picture draws the spares and nets that the change recorded, on the ECO
# layout. A recorded net that kept only its driver has no wiring and is named
# in the legend, while any other recorded net without wiring stops the
# picture. The wiring report compares the layout net by net with the routed
# layout of release 1.0 and fails when a net outside the record changed, a
# recorded net did not, or a supply shape differs. Up to ECO1_NEIGHBOURS nets
# that the router moved beside the change, pins kept, are named and pass. doc/ holds a copy of the
# picture, which changes only through eco1-doc-picture.
ECO1_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO1_RECORDS  := $(ECO1_FLOW)/spares_used.txt $(ECO1_FLOW)/nets_changed.txt
ECO1_PICTURE  := $(ECO1_FLOW)/pictures/eco1.png
ECO1_TITLE    := redhead_rlm release 1.1, ECO $(ECO1_NAME) on $(ECO1_FLOW)/6_final.def
ECO1_WIRING   := $(ECO1_FLOW)/reports/eco1_wiring.rpt

# $(call eco1_picture_run,DEF,spares list,PNG)
eco1_picture_run = $(PICTURE_PYTHON) $(FLOW_SCRIPTS)/eco_picture.py --def $(1) --spares $(2) --out $(3) \
  --nets $(ECO1_FLOW)/nets_changed.txt --tech-lef $(ECO1_TECH_LEF) $(PICTURE_LEFS) --title '$(ECO1_TITLE)'

# $(call eco1_wiring_run,ECO DEF)
eco1_wiring_run = $(PYTHON) $(FLOW_SCRIPTS)/eco_wiring.py --tech-lef $(ECO1_TECH_LEF) --neighbours $(ECO1_NEIGHBOURS) \
  --before $(FLOW_DIR)/6_final.def --after $(1) --nets $(ECO1_FLOW)/nets_changed.txt

$(ECO1_PICTURE): $(ECO1_FLOW)/6_final.def $(ECO1_RECORDS) $(FLOW_SCRIPTS)/eco_picture.py \
    $(FLOW_SCRIPTS)/eco_wiring.py $(PICTURE_SCRIPT)
	@echo "picture   eco1"
	@mkdir -p $(@D)
	@$(call eco1_picture_run,$<,$(ECO1_FLOW)/spares_used.txt,$@) > $(@:.png=.log) 2>&1 \
	  || { tail -n 20 $(@:.png=.log); exit 1; }

$(ECO1_WIRING): $(FLOW_DIR)/6_final.def $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/nets_changed.txt \
    $(FLOW_SCRIPTS)/eco_wiring.py
	@echo "wiring    eco1"
	@mkdir -p $(@D) $(ECO1_FLOW)/logs
	@$(call eco1_wiring_run,$(ECO1_FLOW)/6_final.def) --report $@ > $(ECO1_FLOW)/logs/eco1_wiring.log 2>&1 \
	  || { cat $(ECO1_FLOW)/logs/eco1_wiring.log; exit 1; }

.PHONY: eco1-picture eco1-doc-picture eco1-wiring
eco1-picture: $(ECO1_PICTURE)
	@head -n 1 $(ECO1_PICTURE:.png=.log)

eco1-doc-picture: eco1-picture
	cp $(ECO1_PICTURE) doc/eco1_layout.png

eco1-wiring: $(ECO1_WIRING)
	@cat $<

# Each bad copy must be refused for its own fault, whatever else the layout
# holds: one M2 segment of a net outside the record moved up a row, one M8
# stripe of the supplies dropped, a spare that is not on the layout, and a
# recorded net stripped of its wiring.
ECO1_BAD_DIR   := $(ECO1_CHECKS)/bad_copies
ECO1_BAD_NET   := _000001_
ECO1_BAD_WIRED := eco_header_in_sync

.PHONY: eco1-wiring-bad eco1-picture-bad
eco1-wiring-bad: $(FLOW_DIR)/6_final.def $(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/nets_changed.txt
	@mkdir -p $(ECO1_BAD_DIR)
	@if grep -qx '$(ECO1_BAD_NET)' $(ECO1_FLOW)/nets_changed.txt; then echo "$(ECO1_BAD_NET) is in the record"; exit 1; fi
	@awk -v net='$(ECO1_BAD_NET)' '/^NETS / { nets = 1 } nets && $$1 == "-" { name = $$2 } \
	  nets && name == net && !moved && $$1 == "NEW" && $$2 == "M2" && $$9 == "*" { $$5 += 270; moved = 1 } \
	  { print } END { exit !moved }' $(ECO1_FLOW)/6_final.def > $(ECO1_BAD_DIR)/moved_segment.def
	@$(call expect_failure,$(call eco1_wiring_run,$(ECO1_BAD_DIR)/moved_segment.def),$(ECO1_BAD_DIR)/moved_segment.log,^FAIL  changed outside the list .*$(ECO1_BAD_NET))
	@rm -f $(ECO1_BAD_DIR)/moved_segment.def
	@awk '/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } \
	  special && !dropped && $$1 == "NEW" && $$2 == "M8" { dropped = 1; next } \
	  { print } END { exit !dropped }' $(ECO1_FLOW)/6_final.def > $(ECO1_BAD_DIR)/supply_m8.def
	@$(call expect_failure,$(call eco1_wiring_run,$(ECO1_BAD_DIR)/supply_m8.def),$(ECO1_BAD_DIR)/supply_m8.log,^FAIL  supply net [^ ]+ differs on M8)
	@rm -f $(ECO1_BAD_DIR)/supply_m8.def

eco1-picture-bad: $(ECO1_FLOW)/6_final.def $(ECO1_RECORDS)
	@mkdir -p $(ECO1_BAD_DIR)
	@{ cat $(ECO1_FLOW)/spares_used.txt; echo "spare_nowhere NOR2x1_ASAP7_75t_L 0.0 0.0 0.0"; } \
	  > $(ECO1_BAD_DIR)/spares_extra.txt
	@$(call expect_failure,$(call eco1_picture_run,$(ECO1_FLOW)/6_final.def,$(ECO1_BAD_DIR)/spares_extra.txt,$(ECO1_BAD_DIR)/spares_extra.png),$(ECO1_BAD_DIR)/spares_extra.log,spare spare_nowhere of the list is not in the DEF)
	@awk -v net='$(ECO1_BAD_WIRED)' '/^NETS / { nets = 1 } nets && $$1 == "-" { name = $$2 } \
	  nets && name == net && ($$1 == "NEW" || $$2 == "ROUTED") { if ($$NF == ";") print "      ;"; cut = 1; next } \
	  { print } END { exit !cut }' $(ECO1_FLOW)/6_final.def > $(ECO1_BAD_DIR)/unwired_net.def
	@$(call expect_failure,$(call eco1_picture_run,$(ECO1_BAD_DIR)/unwired_net.def,$(ECO1_FLOW)/spares_used.txt,$(ECO1_BAD_DIR)/unwired_net.png),$(ECO1_BAD_DIR)/unwired_net.log,net $(ECO1_BAD_WIRED) of the list has [0-9]+ pins and no wiring)
	@rm -f $(ECO1_BAD_DIR)/unwired_net.def

# =============================================================================
# Cases of revision 1.1
# =============================================================================

# The patched generator writes every case into the build folder. A case that
# revision 1.1 changes must equal its committed copy in ECO1_CASES, and every
# other case must keep the data of tests/cases, which the patched bench reads.
ECO1_CASES     ?= eco/$(ECO1_NAME)/cases
ECO1_CASES_OUT := $(ECO1_DIR)/cases
ECO1_CASE_DATA := beats.hex apb.hex packets.hex

.PHONY: eco1-cases eco1-cases-bad eco1-model-test

eco1-cases: $(ECO1_DESIGN)
	@rm -rf $(ECO1_CASES_OUT)
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_CASES_OUT)
	@failed=0; found=0; \
	for folder in $(ECO1_CASES_OUT)/*/; do \
	  [ -d "$$folder" ] || continue; \
	  found=1; name=$$(basename $$folder); changed=0; \
	  for file in $(ECO1_CASE_DATA); do cmp -s $(CASES_DIR)/$$name/$$file $$folder$$file || changed=1; done; \
	  if [ -d $(ECO1_CASES)/$$name ]; then \
	    if [ $$changed -eq 0 ]; then \
	      echo "FAIL  $(ECO1_CASES)/$$name: revision 1.1 leaves this case as in $(CASES_DIR)"; failed=1; \
	    elif diff -r -q $(ECO1_CASES)/$$name $$folder > /dev/null; then \
	      echo "pass  $(ECO1_CASES)/$$name equals the generator's"; \
	    else \
	      diff -r -q $(ECO1_CASES)/$$name $$folder || true; \
	      echo "FAIL  $(ECO1_CASES)/$$name differs from the generator's"; failed=1; \
	    fi; \
	  elif [ $$changed -eq 0 ]; then \
	    echo "pass  $(CASES_DIR)/$$name holds the data of revision 1.1"; \
	  else \
	    echo "FAIL  $$name: revision 1.1 changes the case, but $(ECO1_CASES)/$$name is missing"; failed=1; \
	  fi; \
	done; \
	[ $$found -eq 1 ] || { echo "FAIL  the generator wrote no case"; failed=1; }; \
	for folder in $(ECO1_CASES)/*/; do \
	  [ -d "$$folder" ] || continue; \
	  [ -d $(ECO1_CASES_OUT)/$$(basename $$folder) ] || { echo "FAIL  $$folder is not written by the generator"; failed=1; }; \
	done; \
	exit $$failed

# The comparison must refuse a committed copy with one expected word changed
eco1-cases-bad: $(ECO1_DESIGN)
	@rm -rf $(ECO1_DIR)/cases_bad
	@mkdir -p $(ECO1_DIR)/cases_bad
	@cp -r $(ECO1_CASES)/. $(ECO1_DIR)/cases_bad/
	@sed -i '1s/^./f/' $(ECO1_DIR)/cases_bad/errors/packets.hex
	@if cmp -s $(ECO1_CASES)/errors/packets.hex $(ECO1_DIR)/cases_bad/errors/packets.hex; then \
	  echo "FAIL  the bad copy equals the committed one"; exit 1; fi
	@if $(MAKE) --no-print-directory eco1-cases ECO1_CASES=$(ECO1_DIR)/cases_bad > $(ECO1_DIR)/cases_bad.log 2>&1; then \
	  echo "FAIL  eco1-cases passed a changed copy ($(ECO1_DIR)/cases_bad.log)"; exit 1; fi
	@grep '^FAIL' $(ECO1_DIR)/cases_bad.log | sed 's/^FAIL  /refused as it must be: /'

# The model's tests on the patched copy, with the cases of revision 1.1 first
eco1-model-test: $(ECO1_DESIGN)
	RLM_CASES=$(CURDIR)/$(ECO1_CASES):$(CURDIR)/$(CASES_DIR) $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model/tests

# =============================================================================
# Patched bench
# =============================================================================

# Every run of the patched design.json, built and judged as make bench does,
# with the seconds that each run took
ECO1_BENCH_DIR   := $(ECO1_DIR)/bench
ECO1_BENCH_10DIR := $(ECO1_DIR)/bench_1.0

eco1_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(ECO1_DESIGN)")); print(" ".join($(1)))')
eco1_runs   = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO1_DESIGN)"))["bench"]["plusargs"]))'

# $(call eco1_run,binary or simulator command,log)
eco1_run = start=$$(date +%s%N); status=0; $(1) > $(2) 2>&1 || status=$$?; \
  seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$(printf '%d.%02d' $$((seconds / 100)) $$((seconds % 100)))

ECO1_BENCH_BINARY := $(ECO1_BENCH_DIR)/verilator/V$(BENCH_TOP)
ECO1_10_BINARY    := $(ECO1_BENCH_10DIR)/verilator/V$(BENCH_TOP)

$(ECO1_BENCH_BINARY): private RTL_FILES = $(call eco1_design,d["files"])
$(ECO1_BENCH_BINARY) $(ECO1_10_BINARY): private BENCH_FILES = $(call eco1_design,d["bench"]["files"])
$(ECO1_BENCH_BINARY) $(ECO1_10_BINARY): private BENCH_INC = $(call eco1_design,d["bench"]["inc"])
$(ECO1_BENCH_BINARY) $(ECO1_10_BINARY): $(ECO1_DESIGN)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	$(call SIM_VERILATOR_BUILD,$(@D)) > $(dir $(@D))verilator.build.log 2>&1 || { tail -n 30 $(dir $(@D))verilator.build.log; exit 1; }

.PHONY: eco1-bench eco1-bench-verilator eco1-bench-fourstate eco1-bench-on-1.0

eco1-bench:
	@failed=0; \
	$(MAKE) --no-print-directory eco1-bench-verilator || failed=1; \
	$(MAKE) --no-print-directory eco1-bench-fourstate || failed=1; \
	exit $$failed

eco1-bench-verilator: $(ECO1_BENCH_BINARY)
	@failed=0; while read -r arguments; do \
	  log=$(ECO1_BENCH_DIR)/verilator.$(run_name).log; \
	  $(call eco1_run,$< $$arguments +period_ns=$(CLK_PERIOD_NS),$$log); \
	  if $(bench_judge); then echo "pass  $$log ($$seconds s)"; else echo "FAIL  $$log ($$seconds s)"; failed=1; fi; \
	done < <($(eco1_runs)); exit $$failed

eco1-bench-fourstate: private RTL_FILES = $(call eco1_design,d["files"])
eco1-bench-fourstate: private BENCH_FILES = $(call eco1_design,d["bench"]["files"])
eco1-bench-fourstate: private BENCH_INC = $(call eco1_design,d["bench"]["inc"])
eco1-bench-fourstate: $(ECO1_DESIGN)
	@mkdir -p $(ECO1_BENCH_DIR)
	@failed=0; while read -r arguments; do \
	  log=$(ECO1_BENCH_DIR)/fourstate.$(run_name).log; \
	  $(call eco1_run,$(call SIM_FOURSTATE,$$arguments),$$log); \
	  if $(bench_judge); then echo "pass  $$log ($$seconds s)"; else echo "FAIL  $$log ($$seconds s)"; failed=1; fi; \
	done < <($(eco1_runs)); exit $$failed

# The new tests against release 1.0: the patched bench on the locked RTL.
# Every run with a test or case of revision 1.1 must fail and every other run
# must pass. The new test and the two changed cases also run alone, and each
# log must hold the misses listed for it, so a build or run that merely
# stops is not taken for the expected failure.
ECO1_10_RUNS   := +test=flag_missing +test=errors +test=coreset_configs
ECO1_10_MISSES := \
  'flag_missing|out-of-sync level missing: word 0 is' \
  'flag_missing|in-sync level missing: word 0 is' \
  'flag_missing|out-of-sync level 2 missing: word 0 is' \
  'flag_missing|in-sync level 16 missing: word 0 is' \
  'flag_missing|out-of-sync level missing: ERR reads 00000000 after word 0 moved' \
  'flag_missing|out-of-sync level missing, after a write of every other bit: ERR reads 00000000' \
  'flag_missing|collision sweep offset -15: a clearing write lost the event set in its own cycle' \
  'flag_missing|before the compute reset: ERR reads 00000000, expected 00000020' \
  'errors|case errors packet 8 word 0: 0000001300461316, expected 0000001300461116' \
  'errors|read 0x008 = 00000010, expected 00000030' \
  'coreset_configs|case coreset_configs packet 17 word 0' \
  'coreset_configs|read 0x008 = 00000000, expected 00000020'

eco1-bench-on-1.0: $(ECO1_10_BINARY)
	@failed=0; while read -r arguments; do \
	  log=$(ECO1_BENCH_10DIR)/verilator.$(run_name).log; \
	  $(call eco1_run,$< $$arguments +period_ns=$(CLK_PERIOD_NS),$$log); \
	  if $(bench_judge); then result=pass; else result=fail; fi; \
	  if echo "$$arguments" | grep -qE 'flag_missing|errors|coreset_configs'; then expected=fail; else expected=pass; fi; \
	  if ! grep -q '^BENCH ' $$log; then \
	    echo "FAIL  $$log: no verdict line, exit $$status"; failed=1; \
	  elif [ $$result = $$expected ]; then \
	    echo "$$result  $$log, as expected on 1.0 ($$seconds s)"; \
	  else \
	    echo "FAIL  $$log: $$result on 1.0, expected $$expected"; failed=1; \
	  fi; \
	done < <($(eco1_runs); printf '%s\n' $(ECO1_10_RUNS)); \
	while IFS='|' read -r run miss; do \
	  log=$(ECO1_BENCH_10DIR)/verilator.test=$$run.log; \
	  if grep -qF -- "$$miss" $$log; then echo "miss  test=$$run: $$miss"; \
	  else echo "FAIL  test=$$run on 1.0 lacks: $$miss"; failed=1; fi; \
	done < <(printf '%s\n' $(ECO1_10_MISSES)); \
	exit $$failed
