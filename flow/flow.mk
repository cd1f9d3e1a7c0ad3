# =============================================================================
# flow.mk    Layout stages from netlist to GDS
# =============================================================================

# The top Makefile gives TOP, FLOW_DIR, SYNTH_NETLIST and the constraints,
# and tools/tools.mk the router's command line (PNR_RUN) and its hooks.

FLOW_SCRIPTS := flow
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_LOGS    := $(FLOW_DIR)/logs
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

PLACED_DEF     := $(FLOW_DIR)/4_place.def
PLACED_NETLIST := $(FLOW_DIR)/4_place.v
ROUTED_DEF     := $(FLOW_DIR)/6_final.def
FINAL_GDS      := $(FLOW_DIR)/6_final.gds

# =============================================================================
# Settings
# =============================================================================

FLOW_UTILIZATION := 0.46
FLOW_ASPECT      := 1.25
FLOW_CORRIDOR    := 19.44
PLACE_DENSITY    := 0.50
PLACE_GUIDES     := 1

FLOW_LEFS := \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

GDS_LIBRARIES := \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# =============================================================================
# Commands
# =============================================================================

# The scripts read their settings from the environment.
FLOW_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' DESIGN_NAME='$(TOP)' FLOW_BUILD='$(FLOW_DIR)' \
  FLOW_THREADS='$(TOOL_THREADS)' FLOW_NETLIST='$(SYNTH_NETLIST)' \
  FLOW_SDC='$(SDC_FUNC)' FLOW_SHIFT_SDC='$(SDC_SHIFT)' \
  PLACE_DENSITY='$(PLACE_DENSITY)' PLACE_GUIDES='$(PLACE_GUIDES)' \
  FLOW_HOOK_FLOORPLAN='$(PNR_HOOK_FLOORPLAN)' FLOW_HOOK_PDN='$(PNR_HOOK_PDN)' \
  FLOW_HOOK_SCAN='$(PNR_HOOK_SCAN)' FLOW_HOOK_PLACE='$(PNR_HOOK_PLACE)' \
  FLOW_HOOK_CTS='$(PNR_HOOK_CTS)' FLOW_HOOK_ROUTE='$(PNR_HOOK_ROUTE)' \
  FLOW_HOOK_FINISH='$(PNR_HOOK_FINISH)'

# $(call flow_stage,script,log name,more settings)
flow_stage = echo "layout    $(2)"; \
  $(3) $(FLOW_ENV) $(call PNR_RUN,$(FLOW_SCRIPTS)/$(1),$(FLOW_LOGS)/$(2).log) > /dev/null \
  || { tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }

# $(call flow_timing,stage,mode,constraints,tree built,parasitics)
flow_timing = echo "timing    $(1) $(2)"; \
  $(FLOW_ENV) REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_SDC='$(3)' \
  REPORT_TREE_BUILT=$(4) REPORT_PARASITICS=$(5) \
  $(call PNR_RUN,$(FLOW_SCRIPTS)/timing_report.tcl,$(FLOW_LOGS)/$(1).$(2).log) > /dev/null \
  || { tail -n 30 $(FLOW_LOGS)/$(1).$(2).log; exit 1; }

# $(call flow_pictures,stage,routed)
flow_pictures = echo "pictures  $(1)"; \
  $(FLOW_ENV) PICTURE_STAGE=$(1) PICTURE_ROUTED=$(2) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -exit -no_init -gui $(FLOW_SCRIPTS)/pictures.tcl > $(FLOW_LOGS)/$(1).pictures.log 2>&1 \
  || { tail -n 30 $(FLOW_LOGS)/$(1).pictures.log; exit 1; }

FLOW_COMMON := $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/flow.mk $(SDC_FILES)

$(FLOW_LOGS):
	@mkdir -p $@ $(FLOW_REPORTS)

# =============================================================================
# 1 Floorplan
# =============================================================================

$(FLOW_DIR)/1_0_plan.tcl: $(SYNTH_NETLIST) $(FLOW_SCRIPTS)/floorplan.py $(FLOW_SCRIPTS)/flow.mk | $(FLOW_LOGS)
	@$(PYTHON) $(FLOW_SCRIPTS)/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --utilization $(FLOW_UTILIZATION) --aspect $(FLOW_ASPECT) --corridor $(FLOW_CORRIDOR) --out $@

$(FLOW_DIR)/1_1_floorplan.odb: $(FLOW_DIR)/1_0_plan.tcl $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_COMMON) $(PNR_HOOK_FLOORPLAN)
	@$(call flow_stage,floorplan.tcl,1_1_floorplan)

$(FLOW_DIR)/1_2_pins.tcl: $(FLOW_DIR)/1_1_floorplan.odb $(FLOW_SCRIPTS)/pins.py
	@$(PYTHON) $(FLOW_SCRIPTS)/pins.py --def $(FLOW_DIR)/1_1_floorplan.def --out $@

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_2_pins.tcl $(FLOW_SCRIPTS)/io.tcl
	@$(call flow_stage,io.tcl,1_floorplan)

.PHONY: floorplan
floorplan: $(FLOW_DIR)/1_floorplan.odb

# =============================================================================
# 2 Power grid
# =============================================================================

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(PNR_HOOK_PDN)
	@$(call flow_stage,pdn.tcl,2_pdn)

.PHONY: pdn
pdn: $(FLOW_DIR)/2_pdn.odb

# =============================================================================
# 3 Scan flip-flops
# =============================================================================

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_pdn.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(PNR_HOOK_SCAN)
	@$(call flow_stage,scan_swap.tcl,3_scan)

# =============================================================================
# 4 Placement
# =============================================================================

$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_scan.odb $(FLOW_SCRIPTS)/global_place.tcl \
    $(FLOW_SCRIPTS)/guides.tcl $(PNR_HOOK_PLACE)
	@$(call flow_stage,global_place.tcl,4_1_global)

$(FLOW_DIR)/4_2_stitched.odb: $(FLOW_DIR)/4_1_global.odb $(FLOW_SCRIPTS)/scan_stitch.tcl
	@$(call flow_stage,scan_stitch.tcl,4_2_stitched)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_2_stitched.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/spares.tcl
	@$(call flow_stage,place.tcl,4_place)

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_DIR)/4_place.odb

# Density, congestion, grid drop, both modes and the pictures
$(FLOW_REPORTS)/4_place.done: $(FLOW_DIR)/4_place.odb $(FLOW_SCRIPTS)/place_report.tcl \
    $(FLOW_SCRIPTS)/ir_report.tcl $(FLOW_SCRIPTS)/timing_report.tcl $(FLOW_SCRIPTS)/pictures.tcl
	@$(call flow_stage,place_report.tcl,4_place.report)
	@$(call flow_stage,ir_report.tcl,4_place.ir,REPORT_STAGE=4_place)
	@$(call flow_timing,4_place,func,$(SDC_FUNC),0,placement)
	@$(call flow_timing,4_place,shift,$(SDC_SHIFT),0,placement)
	@$(call flow_pictures,4_place,0)
	@touch $@

.PHONY: place place-report
place: $(FLOW_DIR)/4_place.odb
place-report: $(FLOW_REPORTS)/4_place.done

# =============================================================================
# 5 Clock trees
# =============================================================================

$(FLOW_DIR)/5_1_cts.odb: $(FLOW_DIR)/4_place.odb $(FLOW_SCRIPTS)/cts.tcl $(PNR_HOOK_CTS)
	@$(call flow_stage,cts.tcl,5_1_cts)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_1_cts.odb $(FLOW_SCRIPTS)/cts_shift.tcl
	@$(call flow_stage,cts_shift.tcl,5_cts)

$(FLOW_REPORTS)/5_cts.done: $(FLOW_DIR)/5_cts.odb $(FLOW_SCRIPTS)/timing_report.tcl
	@$(call flow_timing,5_cts,func,$(SDC_FUNC),1,placement)
	@$(call flow_timing,5_cts,shift,$(SDC_SHIFT),1,placement)
	@touch $@

.PHONY: cts
cts: $(FLOW_REPORTS)/5_cts.done

# =============================================================================
# 6 Routing and finishing
# =============================================================================

$(FLOW_DIR)/6_1_groute.odb: $(FLOW_DIR)/5_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(PNR_HOOK_ROUTE)
	@$(call flow_stage,global_route.tcl,6_1_groute)

$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/6_1_groute.odb $(FLOW_SCRIPTS)/detail_route.tcl
	@$(call flow_stage,detail_route.tcl,6_2_route)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_2_route.odb $(FLOW_SCRIPTS)/finish.tcl $(PNR_HOOK_FINISH)
	@$(call flow_stage,finish.tcl,6_final)

$(ROUTED_DEF): $(FLOW_DIR)/6_final.odb

$(FINAL_GDS): $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/gds_merge.py
	@echo "gds       6_final"
	@$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds_merge.py -rd def_file=$(ROUTED_DEF) -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  -rd gds_files="$(GDS_LIBRARIES)" -rd allow_empty='fakeram*' \
	  > $(FLOW_LOGS)/6_final.gds.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/6_final.gds.log; exit 1; }

$(FLOW_REPORTS)/6_final.done: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/timing_report.tcl $(FLOW_SCRIPTS)/pictures.tcl
	@$(call flow_timing,6_final,func,$(SDC_FUNC),1,extract)
	@$(call flow_timing,6_final,shift,$(SDC_SHIFT),1,extract)
	@$(call flow_pictures,6_final,1)
	@touch $@

.PHONY: route finish
route: $(FLOW_DIR)/6_2_route.odb
finish: $(FINAL_GDS) $(FLOW_REPORTS)/6_final.done

# =============================================================================
# 7 ECO on the routed database
# =============================================================================

# ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's parasitics of the
# routed layout, which then take the place of the flow's own extraction.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

$(FLOW_DIR)/7_1_eco_edit.odb: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/eco.tcl
	@$(call flow_stage,eco.tcl,7_1_eco_edit,ECO_SPEF_SLOW='$(ECO_SPEF_SLOW)' ECO_SPEF_FAST='$(ECO_SPEF_FAST)')

$(FLOW_DIR)/7_2_eco_nets.tcl: $(FLOW_DIR)/7_1_eco_edit.odb $(FLOW_SCRIPTS)/eco.py
	@$(PYTHON) $(FLOW_SCRIPTS)/eco.py --before $(ROUTED_DEF) --after $(FLOW_DIR)/7_1_eco_edit.def --out $@

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_2_eco_nets.tcl $(FLOW_SCRIPTS)/eco_route.tcl
	@$(call flow_stage,eco_route.tcl,7_eco)

.PHONY: eco
eco: $(FLOW_DIR)/7_eco.odb

# =============================================================================
# Block views
# =============================================================================

VIEW_DIR     := $(FLOW_DIR)/views
VIEW_SDC_DIR := $(FLOW_DIR)/view_constraints
VIEW_NOTE    := Generated by make views from the routed layout by flow/views.tcl. Do not edit.

VIEW_FILES := \
  $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef) \
  $(addprefix $(VIEW_DIR)/,$(notdir $(SDC_FILES)))

# The copies in views/ that are committed and compared with each rebuild
VIEW_COMMITTED := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib

# The router stamps its name and version on the first line of what it
# writes. That line gives way to the note, so that the committed copies
# still compare equal after a tool update.
# $(call view_note,note line,raw file,view)
view_note = sed -e '1i\$(1)' -e '1{/$(PNR_STAMP)/d}' $(2) > $(3) && rm $(2)

# A model that lacks any of these arcs was timed from constraints that leave
# the ports untimed.
# $(call view_arcs,model)
view_arcs = for arc in setup_rising hold_rising rising_edge; do \
  grep -q "timing_type : $$arc;" $(1) || { echo "$(1) has no $$arc arc"; exit 1; }; done

# -----------------------------------------------------------------------------
# Layout and constraints as delivered
# -----------------------------------------------------------------------------

$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------

$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v &: $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(VIEW_DIR)
	@$(call flow_stage,views.tcl,views_abstract,VIEW=abstract VIEW_DIR='$(VIEW_DIR)' FLOW_CORNERS=slow)
	@$(call view_note,# $(VIEW_NOTE),$(VIEW_DIR)/$(TOP).lef.raw,$(VIEW_DIR)/$(TOP).lef)

# -----------------------------------------------------------------------------
# Timing models and parasitics
# -----------------------------------------------------------------------------
# Each corner is timed in a session of its own, from copies of the
# constraints without set_driving_cell, which would count the port's driver
# into every arc.

$(VIEW_SDC_DIR)/func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	@for file in $(SDC_FILES); do grep -v 'set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/6_final.odb $(VIEW_SDC_DIR)/func.sdc \
    $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(VIEW_DIR)
	@$(call flow_stage,views.tcl,views_$*,VIEW=$* VIEW_DIR='$(VIEW_DIR)' FLOW_CORNERS=$* VIEW_SDC='$(VIEW_SDC_DIR)/func.sdc')
	@$(call view_note,/* $(VIEW_NOTE) */,$(VIEW_DIR)/$(TOP)_$*.lib.raw,$(VIEW_DIR)/$(TOP)_$*.lib)
	@$(call view_arcs,$(VIEW_DIR)/$(TOP)_$*.lib)

.PHONY: views views-update
views: $(VIEW_FILES)

# Copies the abstract and the models into views/ for committing.
views-update: $(addprefix $(VIEW_DIR)/,$(VIEW_COMMITTED))
	@mkdir -p views
	cp $^ views/

# =============================================================================
# Pictures for the documents
# =============================================================================

# doc/ holds copies of these, which change only through doc-pictures.
PICTURE_DIR    := $(FLOW_DIR)/pictures
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_SCRIPT := $(FLOW_SCRIPTS)/doc_pictures.py
PICTURE_LEFS   := $(addprefix --lef ,$(FLOW_LEFS))
DOC_PICTURES   := layout.png layout_routed.png layout_density.png

# $(call doc_picture,kind,arguments)
doc_picture = echo "picture   $(notdir $@)"; mkdir -p $(PICTURE_DIR); \
  $(PICTURE_PYTHON) $(PICTURE_SCRIPT) $(1) $(PICTURE_LEFS) --out $@ $(2) > $(@:.png=.log) 2>&1 \
  || { tail -n 20 $(@:.png=.log); exit 1; }

$(PICTURE_DIR)/layout.png: $(PLACED_DEF) $(PICTURE_SCRIPT)
	@$(call doc_picture,units,--def $(PLACED_DEF) --report $(PICTURE_DIR)/layout.units.rpt)

$(PICTURE_DIR)/layout_routed.png: $(ROUTED_DEF) $(PICTURE_SCRIPT)
	@$(call doc_picture,routed,--def $(ROUTED_DEF) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)

$(PICTURE_DIR)/layout_density.png: $(PLACED_DEF) $(FLOW_REPORTS)/4_place.done $(PICTURE_SCRIPT)
	@$(call doc_picture,density,--def $(PLACED_DEF) --density $(FLOW_REPORTS)/4_place.density.csv)

.PHONY: pictures doc-pictures
pictures: $(addprefix $(PICTURE_DIR)/,$(DOC_PICTURES))

doc-pictures: pictures
	cp $(addprefix $(PICTURE_DIR)/,$(DOC_PICTURES)) doc/
