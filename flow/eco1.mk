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

# $(call eco1_stage,script,log name,settings)
eco1_stage = echo "eco1      $(2)"; mkdir -p $(ECO1_FLOW)/logs; \
  $(FLOW_ENV) FLOW_BUILD='$(ECO1_FLOW)' ECO_START='$(FLOW_DIR)/6_final.odb' ECO_CHANGE='$(ECO1_CHANGE)' $(3) \
  $(call PNR_RUN,$(FLOW_SCRIPTS)/$(1),$(ECO1_FLOW)/logs/$(2).log) > /dev/null \
  || { tail -n 30 $(ECO1_FLOW)/logs/$(2).log; exit 1; }

# $(call eco1_timing,mode,constraints)
eco1_timing = echo "timing    eco1 $(1)"; \
  $(FLOW_ENV) FLOW_BUILD='$(ECO1_FLOW)' REPORT_STAGE=6_final REPORT_MODE=$(1) REPORT_SDC='$(2)' \
  REPORT_TREE_BUILT=1 REPORT_PARASITICS=extract \
  $(call PNR_RUN,$(FLOW_SCRIPTS)/timing_report.tcl,$(ECO1_FLOW)/logs/6_final.$(1).log) > /dev/null \
  || { tail -n 30 $(ECO1_FLOW)/logs/6_final.$(1).log; exit 1; }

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

$(ECO1_FLOW)/reports/6_final.%.timing.rpt: $(ECO1_FLOW)/6_final.odb
	@$(call eco1_timing,$*,$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)))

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
# release 1.0 must be found to differ from the reference. An undecided or
# failed run is never taken for either.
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
	$(call eco1_netlist_job,$$root/release_1.0,$(FLOW_DIR)/6_final.v); \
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
