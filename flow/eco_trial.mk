# =============================================================================
# eco_trial.mk    Metal-only fix with spare cells, as a trial
# =============================================================================

# A functional fix made in metal on a copy of the routed database, in
# eco_trial/. The routed layout and the flow stages are left as they are,
# and neither finish nor signoff builds it.
ECO_TRIAL_NAME    ?= in_sync_missing
ECO_TRIAL_PATCH   := tests/eco/$(ECO_TRIAL_NAME).patch
ECO_TRIAL_EDIT    := tests/eco/$(ECO_TRIAL_NAME).tcl
ECO_TRIAL_DIR     := $(FLOW_DIR)/eco_trial
ECO_TRIAL_DEF     := $(ECO_TRIAL_DIR)/eco_spare.def
ECO_TRIAL_NETLIST := $(ECO_TRIAL_DIR)/eco_spare.v
ECO_TRIAL_GDS     := $(ECO_TRIAL_DIR)/eco_spare.gds
ECO_TRIAL_EQUIV   := $(ECO_TRIAL_DIR)/equivalence
ECO_TRIAL_IGNORED := "TAPCELL*", "FILLER*"

# The trial reads the routed layout as it stands and never builds it, so its
# targets have no rule behind them and run again at every call.
eco_trial_needs = for file in $(1); do \
  [ -f $$file ] || { echo "FAIL  $$file is missing"; exit 1; }; done

.PHONY: eco-spare-trial eco-spare-layout eco-spare-placement eco-spare-equiv

eco-spare-trial:
	@$(MAKE) --no-print-directory eco-spare-layout
	@$(MAKE) --no-print-directory eco-spare-placement
	@$(MAKE) --no-print-directory eco-spare-equiv

# -----------------------------------------------------------------------------
# Edit, routing, GDS and timing
# -----------------------------------------------------------------------------

eco-spare-layout:
	@$(call eco_trial_needs,$(FLOW_DIR)/6_final.odb $(ROUTED_DEF) $(ECO_TRIAL_EDIT))
	@rm -rf $(ECO_TRIAL_DIR)/eco_spare.* $(FLOW_REPORTS)/eco_trial
	@mkdir -p $(ECO_TRIAL_DIR) $(FLOW_LOGS)/eco_trial $(FLOW_REPORTS)/eco_trial
	@$(call flow_stage,eco_spare.tcl,eco_trial/eco_spare,ECO_EDIT='$(ECO_TRIAL_EDIT)')
	@grep '^ECO: ' $(FLOW_LOGS)/eco_trial/eco_spare.log
	@echo "gds       eco_trial/eco_spare"
	@$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds_merge.py -rd def_file=$(ECO_TRIAL_DEF) -rd out=$(ECO_TRIAL_GDS) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  -rd gds_files="$(GDS_LIBRARIES)" -rd allow_empty='fakeram*' \
	  > $(FLOW_LOGS)/eco_trial/eco_spare.gds.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/eco_trial/eco_spare.gds.log; exit 1; }
	@$(call flow_timing,eco_trial/eco_spare,func,$(SDC_FUNC),1,extract)
	@$(call flow_timing,eco_trial/eco_spare,shift,$(SDC_SHIFT),1,extract)
	@head -n 2 $(FLOW_REPORTS)/6_final.func.timing.rpt $(FLOW_REPORTS)/eco_trial/eco_spare.func.timing.rpt \
	  $(FLOW_REPORTS)/6_final.shift.timing.rpt $(FLOW_REPORTS)/eco_trial/eco_spare.shift.timing.rpt

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------
# Same cells, masters, places and orientations as the routed layout, with the
# same pins and supply wiring. The comparison must also refuse a copy of the
# ECO layout with one cell moved by a site.

ECO_COMPARE = $(PYTHON) $(FLOW_SCRIPTS)/eco_compare.py --before $(ROUTED_DEF) \
  --nets-changed $(ECO_TRIAL_DIR)/nets_changed.txt
ECO_MOVED_DEF := $(ECO_TRIAL_DIR)/checks/moved_cell.def

eco-spare-placement:
	@$(call eco_trial_needs,$(ROUTED_DEF) $(ECO_TRIAL_DEF) $(ECO_TRIAL_DIR)/nets_changed.txt)
	@mkdir -p $(ECO_TRIAL_DIR)/checks
	$(ECO_COMPARE) --after $(ECO_TRIAL_DEF) --report $(ECO_TRIAL_DIR)/checks/placement.rpt
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$2 !~ /^(FILLER|TAP)/ && / PLACED \( / { for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; done = 1 } } \
	  { print }' $(ECO_TRIAL_DEF) > $(ECO_MOVED_DEF)
	@if cmp -s $(ECO_TRIAL_DEF) $(ECO_MOVED_DEF); then echo "FAIL  no placed cell found in $(ECO_TRIAL_DEF)"; exit 1; fi
	@if $(ECO_COMPARE) --after $(ECO_MOVED_DEF) --report $(ECO_MOVED_DEF:.def=.rpt) > $(ECO_MOVED_DEF:.def=.log) 2>&1; then \
	  echo "FAIL  the placement comparison passed a moved cell"; exit 1; \
	fi
	@grep '^FAIL  cells' $(ECO_MOVED_DEF:.def=.log) | sed 's/^FAIL  /refused as it must be: /'

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# The patched copy of the RTL is synthesized as the RTL is and proved against
# its own reference. The ECO netlist is then proved against that netlist
# register by register, and the routed netlist without the fix must be found
# to differ from it. An undecided or failed run is never taken for either.

# $(call eco_netlist_job,job folder,netlist) leaves the exit status in status
eco_netlist_job = mkdir -p $(1)/in; \
  $(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $$root/synth/$(TOP).v $(1)/in/golden.v; \
  $(PYTHON) tools/remove_ports.py --top $(TOP) --port scan_out $(2) $(1)/in/netlist.v; \
  $(call EQUIV_JOB_NETLISTS,$(1),$(ECO_TRIAL_IGNORED)); \
  status=0; ( $(call EQUIV_RUN,$(1)) ) > $(1)/run.log 2>&1 || status=$$?

eco-spare-equiv: private SYNTH_RUN_DIR = ../synth
eco-spare-equiv:
	@$(call eco_trial_needs,$(ECO_TRIAL_PATCH) $(ECO_TRIAL_NETLIST) $(FLOW_DIR)/6_final.v)
	@root=$$(realpath -m $(ECO_TRIAL_EQUIV)); rm -rf $$root; mkdir -p $$root/source/tools $$root/rtl/in; \
	cp -r rtl constraints $$root/source/; cp tools/synth.tcl $$root/source/tools/; \
	patch -s -d $$root/source -p1 < $(ECO_TRIAL_PATCH) > $$root/patch.log 2>&1 \
	  || { echo "FAIL  $(ECO_TRIAL_PATCH) does not apply"; exit 1; }; \
	( cd $$root/source && $(SYNTH_RUN) ) > $$root/synth.log 2>&1 \
	  || { tail -n 20 $$root/synth.log; echo "FAIL  synthesis of the patched copy"; exit 1; }; \
	( cd $$root/source && $(call EQUIV_REF,$$root/rtl/in/reference.v,) ) > $$root/reference.log 2>&1 \
	  || { tail -n 20 $$root/reference.log; echo "FAIL  reference of the patched copy"; exit 1; }; \
	cp $$root/synth/$(TOP).v $$root/rtl/in/netlist.v; \
	cp -r $$root/synth/equivalence/hints $$root/rtl/in/hints; \
	$(call EQUIV_JOB,$$root/rtl,in/hints,); \
	status=0; ( $(call EQUIV_RUN,$$root/rtl) ) > $$root/rtl/run.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "FAIL  patched netlist against the patched RTL (exit $$status, $$root/rtl/run.log)"; exit 1; fi; \
	echo "pass  patched netlist against the patched RTL ($$($(call EQUIV_VERDICT,$$root/rtl)))"; \
	$(call eco_netlist_job,$$root/layout,$(ECO_TRIAL_NETLIST)); \
	if [ $$status -ne 0 ]; then echo "FAIL  ECO netlist against the patched netlist (exit $$status, $$root/layout/run.log)"; exit 1; fi; \
	echo "pass  ECO netlist against the patched netlist ($$($(call EQUIV_VERDICT,$$root/layout)))"; \
	$(call eco_netlist_job,$$root/unfixed,$(FLOW_DIR)/6_final.v); \
	if [ $$status -ne $(EQUIV_EXIT_DIFFERENT) ]; then \
	  echo "FAIL  routed netlist without the fix not found to differ (exit $$status, $$root/unfixed/run.log)"; exit 1; \
	fi; \
	echo "refused as it must be: routed netlist without the fix ($$($(call EQUIV_VERDICT,$$root/unfixed)))"

# -----------------------------------------------------------------------------
# Sign-off of the ECO layout
# -----------------------------------------------------------------------------
# The configuration finds the layout under $(build)/flow and the netlist under
# $(build)/synth, so the ECO layout and the patched netlist are copied into a
# folder of that shape and handed over as build. Only the routing, LVS and DRC
# checks are run on it.
ECO_SIGNOFF_FILES := $(ECO_TRIAL_DIR)/signoff_files

.PHONY: eco-spare-signoff
eco-spare-signoff:
	@$(call eco_trial_needs,$(ECO_TRIAL_DEF) $(ECO_TRIAL_GDS) $(ECO_TRIAL_EQUIV)/synth/$(TOP).v)
	@rm -rf $(ECO_SIGNOFF_FILES); mkdir -p $(ECO_SIGNOFF_FILES)/flow $(ECO_SIGNOFF_FILES)/synth
	cp $(ECO_TRIAL_DEF) $(ECO_SIGNOFF_FILES)/flow/6_final.def
	cp $(ECO_TRIAL_GDS) $(ECO_SIGNOFF_FILES)/flow/6_final.gds
	cp $(ECO_TRIAL_EQUIV)/synth/$(TOP).v $(ECO_SIGNOFF_FILES)/synth/$(TOP).v
	signoff run $(SIGNOFF_CONFIG) -j 4 -D build=$(ECO_SIGNOFF_FILES) --only routing,lvs,drc \
	  --out $(BUILD)/signoff/eco_trial
