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
STA          ?= sta

PLACED_DEF     := $(FLOW_DIR)/4_place.def
PLACED_NETLIST := $(FLOW_DIR)/4_place.v
PLACED_CHAINS  := $(FLOW_DIR)/scan_chains.txt
ORDERED_CHAINS := $(FLOW_DIR)/5_2_scan_chains.txt
CTS_DEF        := $(FLOW_DIR)/5_cts.def
ROUTED_DEF     := $(FLOW_DIR)/6_final.def
FINAL_GDS      := $(FLOW_DIR)/6_final.gds

# =============================================================================
# Settings
# =============================================================================

# Outline, plan and grid settings of each level are in flow/levels/.
FLOW_BANK_ORIENT ?= upright
PLACE_DENSITY    := 0.50
PLACE_GUIDES     := 1

FLOW_LEFS := \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/$(GRID_MACRO).lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

GDS_LIBRARIES := \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# =============================================================================
# Commands
# =============================================================================

# The scripts read their settings from the environment.
FLOW_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' DESIGN_NAME='$(TOP)' GRID_MACRO='$(GRID_MACRO)' FLOW_BUILD='$(FLOW_DIR)' \
  FLOW_THREADS='$(TOOL_THREADS)' FLOW_NETLIST='$(SYNTH_NETLIST)' FLOW_PLAN='$(FLOW_PLAN)' \
  FLOW_SDC='$(SDC_FUNC)' FLOW_SHIFT_SDC='$(SDC_SHIFT)' \
  PLACE_DENSITY='$(PLACE_DENSITY)' PLACE_GUIDES='$(PLACE_GUIDES)' \
  FLOW_HOOK_FLOORPLAN='$(PNR_HOOK_FLOORPLAN)' FLOW_HOOK_PDN='$(PNR_HOOK_PDN)' \
  FLOW_HOOK_SCAN='$(PNR_HOOK_SCAN)' FLOW_HOOK_PLACE='$(PNR_HOOK_PLACE)' \
  FLOW_HOOK_CTS='$(PNR_HOOK_CTS)' FLOW_HOOK_ROUTE='$(PNR_HOOK_ROUTE)' \
  FLOW_HOOK_FINISH='$(PNR_HOOK_FINISH)' FLOW_HOOK_VIEWS='$(PNR_HOOK_VIEWS)'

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

# Inputs of the rules of a named change (eco_change.mk), which go by date
FLOW_COMMON := $(FLOW_SCRIPTS)/common.tcl $(FLOW_SCRIPTS)/flow.mk $(SDC_FILES)

$(FLOW_LOGS):
	@mkdir -p $@ $(FLOW_REPORTS)

# Every stage below depends on its content stamp (see the top Makefile). A
# stage's inputs are the results of the stage before, its scripts and hooks;
# its settings are the make variables that it reads. Each stage that runs
# the router also sums the shared script and the constraints, which every
# session reads.
FLOW_SHARED := $(FLOW_SCRIPTS)/common.tcl $(SDC_FILES)
FLOW_TOOL   := $(PNR_EXE) $(PLATFORM_DIR) $(TOP) $(FLOW_PLAN)

# $(call flow_replace,file): the new text in file.new replaces file only
# when it differs, and the file's date moves on either way.
flow_replace = if cmp -s $(1).new $(1); then rm $(1).new; touch $(1); else mv $(1).new $(1); fi

# =============================================================================
# 1 Floorplan
# =============================================================================

# The netlist is written by the synthesis stage of the top Makefile.
OUTPUTS_synth := $(SYNTH_DIR)/synth.done $(SYNTH_NETLIST)

INPUTS_1_0_plan   := $(SYNTH_NETLIST) $(FLOW_SCRIPTS)/floorplan.py
SETTINGS_1_0_plan := $(PYTHON) $(FLOW_PLAN) $(FLOW_UTILIZATION) $(FLOW_ASPECT) $(FLOW_CORRIDOR) $(FLOW_OUTLINE) $(FLOW_LEFS) \
  $(GRID_MACRO) $(FLOW_BANK_ORIENT)
OUTPUTS_1_0_plan  := $(FLOW_DIR)/1_0_plan.tcl

$(STAMPS)/1_0_plan.sha: $(INPUTS_1_0_plan)
$(FLOW_DIR)/1_0_plan.tcl: $(STAMPS)/1_0_plan.sha | $(FLOW_LOGS)
	@$(PYTHON) $(FLOW_SCRIPTS)/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --utilization $(FLOW_UTILIZATION) --aspect $(FLOW_ASPECT) --corridor $(FLOW_CORRIDOR) \
	  --outline $(FLOW_OUTLINE) --plan $(FLOW_PLAN) --bank-master $(GRID_MACRO) --bank-orient $(FLOW_BANK_ORIENT) --out $@.new
	@$(call flow_replace,$@)

INPUTS_1_1_floorplan   := $(FLOW_DIR)/1_0_plan.tcl $(SYNTH_NETLIST) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SHARED) \
  $(PNR_HOOK_FLOORPLAN)
SETTINGS_1_1_floorplan := $(FLOW_TOOL)
OUTPUTS_1_1_floorplan  := $(FLOW_DIR)/1_1_floorplan.odb $(FLOW_DIR)/1_1_floorplan.def

$(STAMPS)/1_1_floorplan.sha: $(INPUTS_1_1_floorplan)
$(FLOW_DIR)/1_1_floorplan.odb: $(STAMPS)/1_1_floorplan.sha | $(FLOW_LOGS)
	@$(call flow_stage,floorplan.tcl,1_1_floorplan)

$(FLOW_DIR)/1_1_floorplan.def: $(FLOW_DIR)/1_1_floorplan.odb ;

INPUTS_1_2_pins   := $(FLOW_DIR)/1_1_floorplan.def $(FLOW_SCRIPTS)/pins.py
SETTINGS_1_2_pins := $(PYTHON) $(FLOW_PLAN)
OUTPUTS_1_2_pins  := $(FLOW_DIR)/1_2_pins.tcl

$(STAMPS)/1_2_pins.sha: $(INPUTS_1_2_pins)
$(FLOW_DIR)/1_2_pins.tcl: $(STAMPS)/1_2_pins.sha
	@$(PYTHON) $(FLOW_SCRIPTS)/pins.py --def $(FLOW_DIR)/1_1_floorplan.def --plan $(FLOW_PLAN) \
	  --bank-lef $(PLATFORM_DIR)/lef/$(GRID_MACRO).lef --bank-master $(GRID_MACRO) --out $@.new
	@$(call flow_replace,$@)

INPUTS_1_floorplan   := $(FLOW_DIR)/1_1_floorplan.odb $(FLOW_DIR)/1_2_pins.tcl $(FLOW_SCRIPTS)/io.tcl $(FLOW_SHARED)
SETTINGS_1_floorplan := $(FLOW_TOOL)
OUTPUTS_1_floorplan  := $(FLOW_DIR)/1_floorplan.odb

$(STAMPS)/1_floorplan.sha: $(INPUTS_1_floorplan)
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha
	@$(call flow_stage,io.tcl,1_floorplan)

.PHONY: floorplan
floorplan: $(FLOW_DIR)/1_floorplan.odb

# =============================================================================
# 2 Power grid
# =============================================================================

INPUTS_2_pdn   := $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_0_plan.tcl $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SHARED) \
  $(PNR_HOOK_PDN)
SETTINGS_2_pdn := $(FLOW_TOOL) $(PDN_EDGE_LAYER) $(PDN_CLEAR_LAYER) $(PDN_M8_STRAPS)
OUTPUTS_2_pdn  := $(FLOW_DIR)/2_pdn.odb

$(STAMPS)/2_pdn.sha: $(INPUTS_2_pdn)
$(FLOW_DIR)/2_pdn.odb: $(STAMPS)/2_pdn.sha
	@$(call flow_stage,pdn.tcl,2_pdn,PDN_EDGE_LAYER=$(PDN_EDGE_LAYER) PDN_CLEAR_LAYER=$(PDN_CLEAR_LAYER) \
	  PDN_M8_STRAPS='$(PDN_M8_STRAPS)')

.PHONY: pdn
pdn: $(FLOW_DIR)/2_pdn.odb

# =============================================================================
# 3 Scan flip-flops
# =============================================================================

INPUTS_3_scan   := $(FLOW_DIR)/2_pdn.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SHARED) $(PNR_HOOK_SCAN)
SETTINGS_3_scan := $(FLOW_TOOL)
OUTPUTS_3_scan  := $(FLOW_DIR)/3_scan.odb

$(STAMPS)/3_scan.sha: $(INPUTS_3_scan)
$(FLOW_DIR)/3_scan.odb: $(STAMPS)/3_scan.sha
	@$(call flow_stage,scan_swap.tcl,3_scan)

# =============================================================================
# 4 Placement
# =============================================================================

INPUTS_4_1_global   := $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/1_0_plan.tcl $(FLOW_SCRIPTS)/global_place.tcl \
  $(FLOW_SCRIPTS)/guides.tcl $(FLOW_SHARED) $(PNR_HOOK_PLACE)
SETTINGS_4_1_global := $(FLOW_TOOL) $(PLACE_DENSITY) $(PLACE_GUIDES)
OUTPUTS_4_1_global  := $(FLOW_DIR)/4_1_global.odb $(FLOW_DIR)/4_1_global.def

$(STAMPS)/4_1_global.sha: $(INPUTS_4_1_global)
$(FLOW_DIR)/4_1_global.odb: $(STAMPS)/4_1_global.sha
	@$(call flow_stage,global_place.tcl,4_1_global)

$(FLOW_DIR)/4_1_global.def: $(FLOW_DIR)/4_1_global.odb ;

INPUTS_4_2_stitched   := $(FLOW_DIR)/4_1_global.odb $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SHARED) $(PNR_HOOK_SCAN)
SETTINGS_4_2_stitched := $(FLOW_TOOL)
OUTPUTS_4_2_stitched  := $(FLOW_DIR)/4_2_stitched.odb $(PLACED_CHAINS)

$(STAMPS)/4_2_stitched.sha: $(INPUTS_4_2_stitched)
$(FLOW_DIR)/4_2_stitched.odb: $(STAMPS)/4_2_stitched.sha
	@$(call flow_stage,scan_stitch.tcl,4_2_stitched)

$(PLACED_CHAINS): $(FLOW_DIR)/4_2_stitched.odb ;

INPUTS_4_place   := $(FLOW_DIR)/4_2_stitched.odb $(FLOW_DIR)/1_0_plan.tcl $(FLOW_SCRIPTS)/place.tcl \
  $(FLOW_SCRIPTS)/spares.tcl $(FLOW_SHARED) $(PNR_HOOK_PLACE)
SETTINGS_4_place := $(FLOW_TOOL) $(PLACE_DENSITY)
OUTPUTS_4_place  := $(FLOW_DIR)/4_place.odb $(PLACED_DEF) $(PLACED_NETLIST) $(FLOW_DIR)/4_place.spares.txt

$(STAMPS)/4_place.sha: $(INPUTS_4_place)
$(FLOW_DIR)/4_place.odb: $(STAMPS)/4_place.sha
	@$(call flow_stage,place.tcl,4_place)

$(PLACED_DEF) $(PLACED_NETLIST) $(FLOW_DIR)/4_place.spares.txt: $(FLOW_DIR)/4_place.odb ;

# Density, congestion, grid drop, both modes and the pictures
INPUTS_4_place.report   := $(FLOW_DIR)/4_place.odb $(PLACED_DEF) $(FLOW_DIR)/1_0_plan.tcl \
  $(addprefix $(FLOW_SCRIPTS)/,place_report.tcl ir_report.tcl timing_report.tcl pictures.tcl) $(FLOW_SHARED)
SETTINGS_4_place.report := $(FLOW_TOOL) $(OPENROAD)
OUTPUTS_4_place.report  := $(FLOW_REPORTS)/4_place.done $(FLOW_REPORTS)/4_place.density.csv

$(STAMPS)/4_place.report.sha: $(INPUTS_4_place.report)
$(FLOW_REPORTS)/4_place.done: $(STAMPS)/4_place.report.sha
	@$(call flow_stage,place_report.tcl,4_place.report)
	@$(call flow_stage,ir_report.tcl,4_place.ir,REPORT_STAGE=4_place)
	@$(call flow_timing,4_place,func,$(SDC_FUNC),0,placement)
	@$(call flow_timing,4_place,shift,$(SDC_SHIFT),0,placement)
	@$(call flow_pictures,4_place,0)
	@touch $@

$(FLOW_REPORTS)/4_place.density.csv: $(FLOW_REPORTS)/4_place.done ;

.PHONY: place place-report
place: $(FLOW_DIR)/4_place.odb
place-report: $(FLOW_REPORTS)/4_place.done

# Every setup endpoint under ENDPOINTS_BOUND ps at a stage, by unit and
# register (make endpoints-4_place, endpoints-5_cts, endpoints-6_final)
ENDPOINTS_BOUND  ?= 108
ENDPOINTS_STAGES := 1_floorplan 2_pdn 3_scan 4_1_global 4_2_stitched 4_place 5_1_cts 5_2_scan_order 5_3_hold \
  5_cts 6_1_groute 6_2_route 6_3_vt 6_final 7_1_eco_edit 7_eco

$(foreach stage,$(ENDPOINTS_STAGES), \
  $(eval INPUTS_endpoints.$(stage) := $(FLOW_DIR)/$(stage).odb $(FLOW_SCRIPTS)/endpoints.tcl $(FLOW_SHARED)) \
  $(eval SETTINGS_endpoints.$(stage) := $(FLOW_TOOL) $(ENDPOINTS_BOUND)) \
  $(eval $(STAMPS)/endpoints.$(stage).sha: $(INPUTS_endpoints.$(stage))))

$(FLOW_REPORTS)/endpoints.%.csv: $(STAMPS)/endpoints.%.sha | $(FLOW_LOGS)
	@$(call flow_stage,endpoints.tcl,endpoints.$*,ENDPOINTS_STAGE=$* ENDPOINTS_BOUND=$(ENDPOINTS_BOUND) ENDPOINTS_OUT=$@)

.PRECIOUS: $(FLOW_REPORTS)/endpoints.%.csv
.PHONY: endpoints-%
endpoints-%: $(FLOW_REPORTS)/endpoints.%.csv scripts/endpoints_by_unit.py
	@$(PYTHON) scripts/endpoints_by_unit.py $< --bound 0 > $(FLOW_REPORTS)/endpoints.$*.failing.txt
	@$(PYTHON) scripts/endpoints_by_unit.py $< > $(FLOW_REPORTS)/endpoints.$*.txt
	@head -n 20 $(FLOW_REPORTS)/endpoints.$*.failing.txt

# =============================================================================
# 5 Clock trees
# =============================================================================

INPUTS_5_1_cts   := $(FLOW_DIR)/4_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SHARED) $(PNR_HOOK_CTS)
SETTINGS_5_1_cts := $(FLOW_TOOL)
OUTPUTS_5_1_cts  := $(FLOW_DIR)/5_1_cts.odb

$(STAMPS)/5_1_cts.sha: $(INPUTS_5_1_cts)
$(FLOW_DIR)/5_1_cts.odb: $(STAMPS)/5_1_cts.sha
	@$(call flow_stage,cts.tcl,5_1_cts)

# The chains are stitched again in clock-leaf order, which writes the chain
# list of every later stage.
INPUTS_5_2_scan_order   := $(FLOW_DIR)/5_1_cts.odb $(FLOW_SCRIPTS)/scan_order.tcl $(FLOW_SHARED)
SETTINGS_5_2_scan_order := $(FLOW_TOOL)
OUTPUTS_5_2_scan_order  := $(FLOW_DIR)/5_2_scan_order.odb $(ORDERED_CHAINS)

$(STAMPS)/5_2_scan_order.sha: $(INPUTS_5_2_scan_order)
$(FLOW_DIR)/5_2_scan_order.odb: $(STAMPS)/5_2_scan_order.sha
	@$(call flow_stage,scan_order.tcl,5_2_scan_order)

$(ORDERED_CHAINS): $(FLOW_DIR)/5_2_scan_order.odb ;

INPUTS_5_3_hold   := $(FLOW_DIR)/5_2_scan_order.odb $(FLOW_SCRIPTS)/hold.tcl $(FLOW_SHARED)
SETTINGS_5_3_hold := $(FLOW_TOOL)
OUTPUTS_5_3_hold  := $(FLOW_DIR)/5_3_hold.odb

$(STAMPS)/5_3_hold.sha: $(INPUTS_5_3_hold)
$(FLOW_DIR)/5_3_hold.odb: $(STAMPS)/5_3_hold.sha
	@$(call flow_stage,hold.tcl,5_3_hold)

INPUTS_5_cts   := $(FLOW_DIR)/5_3_hold.odb $(FLOW_SCRIPTS)/cts_shift.tcl $(FLOW_SHARED)
SETTINGS_5_cts := $(FLOW_TOOL)
OUTPUTS_5_cts  := $(FLOW_DIR)/5_cts.odb $(CTS_DEF)

$(STAMPS)/5_cts.sha: $(INPUTS_5_cts)
$(FLOW_DIR)/5_cts.odb: $(STAMPS)/5_cts.sha
	@$(call flow_stage,cts_shift.tcl,5_cts)

$(CTS_DEF): $(FLOW_DIR)/5_cts.odb ;

# $(call flow_sram_clocks,stage,parasitics)
flow_sram_clocks = echo "clocks    $(1) SRAM"; \
  $(FLOW_ENV) REPORT_STAGE=$(1) REPORT_SDC='$(SDC_FUNC)' REPORT_PARASITICS=$(2) \
  $(call PNR_RUN,$(FLOW_SCRIPTS)/sram_clock_report.tcl,$(FLOW_LOGS)/$(1).sram_clocks.log) > /dev/null \
  || { tail -n 30 $(FLOW_LOGS)/$(1).sram_clocks.log; exit 1; }

INPUTS_5_cts.report   := $(FLOW_DIR)/5_cts.odb $(FLOW_SCRIPTS)/timing_report.tcl $(FLOW_SCRIPTS)/sram_clock_report.tcl \
  $(FLOW_SHARED)
SETTINGS_5_cts.report := $(FLOW_TOOL)
OUTPUTS_5_cts.report  := $(FLOW_REPORTS)/5_cts.done

$(STAMPS)/5_cts.report.sha: $(INPUTS_5_cts.report)
$(FLOW_REPORTS)/5_cts.done: $(STAMPS)/5_cts.report.sha
	@$(call flow_timing,5_cts,func,$(SDC_FUNC),1,placement)
	@$(call flow_timing,5_cts,shift,$(SDC_SHIFT),1,placement)
	@$(call flow_sram_clocks,5_cts,placement)
	@touch $@

.PHONY: cts
cts: $(FLOW_REPORTS)/5_cts.done

# =============================================================================
# 6 Routing and finishing
# =============================================================================

INPUTS_6_1_groute   := $(FLOW_DIR)/5_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SHARED) $(PNR_HOOK_ROUTE)
SETTINGS_6_1_groute := $(FLOW_TOOL)
OUTPUTS_6_1_groute  := $(FLOW_DIR)/6_1_groute.odb

$(STAMPS)/6_1_groute.sha: $(INPUTS_6_1_groute)
$(FLOW_DIR)/6_1_groute.odb: $(STAMPS)/6_1_groute.sha
	@$(call flow_stage,global_route.tcl,6_1_groute)

INPUTS_6_2_route   := $(FLOW_DIR)/6_1_groute.odb $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SHARED) $(PNR_HOOK_ROUTE)
SETTINGS_6_2_route := $(FLOW_TOOL)
OUTPUTS_6_2_route  := $(FLOW_DIR)/6_2_route.odb

$(STAMPS)/6_2_route.sha: $(INPUTS_6_2_route)
$(FLOW_DIR)/6_2_route.odb: $(STAMPS)/6_2_route.sha
	@$(call flow_stage,detail_route.tcl,6_2_route)

INPUTS_6_3_vt   := $(FLOW_DIR)/6_2_route.odb $(FLOW_SCRIPTS)/vt_swap.tcl $(FLOW_SHARED)
SETTINGS_6_3_vt := $(FLOW_TOOL)
OUTPUTS_6_3_vt  := $(FLOW_DIR)/6_3_vt.odb

$(STAMPS)/6_3_vt.sha: $(INPUTS_6_3_vt)
$(FLOW_DIR)/6_3_vt.odb: $(STAMPS)/6_3_vt.sha
	@$(call flow_stage,vt_swap.tcl,6_3_vt)

# A level that sets FLOW_ECO repairs the routed database of 6_3_vt in the
# ECO stage of section 7 (6_4_1_eco_edit, 6_4_2_eco_nets, 6_4_eco), which
# reroutes only the nets that the edit touched, and finishes that result.
FLOW_ECO             ?=
FLOW_ECO_HOLD_MARGIN ?= 10
FINISH_FROM          := $(if $(FLOW_ECO),6_4_eco,6_3_vt)

ifneq ($(FLOW_ECO),)
INPUTS_6_4_1_eco_edit   := $(FLOW_DIR)/6_3_vt.odb $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SHARED) $(PNR_HOOK_FINISH)
SETTINGS_6_4_1_eco_edit := $(FLOW_TOOL) $(FLOW_ECO) $(FLOW_ECO_HOLD_MARGIN)
OUTPUTS_6_4_1_eco_edit  := $(FLOW_DIR)/6_4_1_eco_edit.odb $(FLOW_DIR)/6_4_1_eco_edit.def

$(STAMPS)/6_4_1_eco_edit.sha: $(INPUTS_6_4_1_eco_edit)
$(FLOW_DIR)/6_4_1_eco_edit.odb: $(STAMPS)/6_4_1_eco_edit.sha
	@$(call flow_stage,eco.tcl,6_4_1_eco_edit,ECO_FROM=6_3_vt ECO_EDIT=6_4_1_eco_edit ECO_OUT=6_4_eco ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN))

$(FLOW_DIR)/6_4_1_eco_edit.def: $(FLOW_DIR)/6_4_1_eco_edit.odb ;

INPUTS_6_4_2_eco_nets   := $(FLOW_DIR)/6_3_vt.def $(FLOW_DIR)/6_4_1_eco_edit.def $(FLOW_SCRIPTS)/eco.py
SETTINGS_6_4_2_eco_nets := $(PYTHON)
OUTPUTS_6_4_2_eco_nets  := $(FLOW_DIR)/6_4_2_eco_nets.tcl

$(STAMPS)/6_4_2_eco_nets.sha: $(INPUTS_6_4_2_eco_nets)
$(FLOW_DIR)/6_4_2_eco_nets.tcl: $(STAMPS)/6_4_2_eco_nets.sha
	@$(PYTHON) $(FLOW_SCRIPTS)/eco.py --before $(FLOW_DIR)/6_3_vt.def --after $(FLOW_DIR)/6_4_1_eco_edit.def --out $@.new
	@$(call flow_replace,$@)

INPUTS_6_4_eco   := $(FLOW_DIR)/6_4_1_eco_edit.odb $(FLOW_DIR)/6_4_2_eco_nets.tcl $(FLOW_SCRIPTS)/eco_route.tcl \
  $(FLOW_SHARED) $(PNR_HOOK_ROUTE)
SETTINGS_6_4_eco := $(FLOW_TOOL)
OUTPUTS_6_4_eco  := $(FLOW_DIR)/6_4_eco.odb

$(STAMPS)/6_4_eco.sha: $(INPUTS_6_4_eco)
$(FLOW_DIR)/6_4_eco.odb: $(STAMPS)/6_4_eco.sha
	@$(call flow_stage,eco_route.tcl,6_4_eco,ECO_EDIT=6_4_1_eco_edit ECO_NETS=6_4_2_eco_nets ECO_OUT=6_4_eco)

$(FLOW_DIR)/6_3_vt.def: $(FLOW_DIR)/6_3_vt.odb ;
endif

INPUTS_6_final   := $(FLOW_DIR)/$(FINISH_FROM).odb $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SHARED) $(PNR_HOOK_FINISH)
SETTINGS_6_final := $(FLOW_TOOL) $(FINISH_FROM)
OUTPUTS_6_final  := $(FLOW_DIR)/6_final.odb $(ROUTED_DEF) $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef

$(STAMPS)/6_final.sha: $(INPUTS_6_final)
$(FLOW_DIR)/6_final.odb: $(STAMPS)/6_final.sha
	@$(call flow_stage,finish.tcl,6_final,FINISH_FROM=$(FINISH_FROM))

$(ROUTED_DEF) $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

INPUTS_6_final.gds   := $(ROUTED_DEF) $(FLOW_SCRIPTS)/gds_merge.py
SETTINGS_6_final.gds := $(KLAYOUT) $(PLATFORM_DIR) $(FLOW_LEFS) $(GDS_LIBRARIES)
OUTPUTS_6_final.gds  := $(FINAL_GDS)

$(STAMPS)/6_final.gds.sha: $(INPUTS_6_final.gds)
$(FINAL_GDS): $(STAMPS)/6_final.gds.sha
	@echo "gds       6_final"
	@$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds_merge.py -rd def_file=$(ROUTED_DEF) -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)" \
	  -rd gds_files="$(GDS_LIBRARIES)" -rd allow_empty='fakeram*' \
	  > $(FLOW_LOGS)/6_final.gds.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/6_final.gds.log; exit 1; }

INPUTS_6_final.report   := $(FLOW_DIR)/6_final.odb $(ROUTED_DEF) \
  $(addprefix $(FLOW_SCRIPTS)/,timing_report.tcl pictures.tcl sram_clock_report.tcl) $(FLOW_SHARED)
SETTINGS_6_final.report := $(FLOW_TOOL) $(OPENROAD)
OUTPUTS_6_final.report  := $(FLOW_REPORTS)/6_final.done $(FLOW_REPORTS)/6_final.func.timing.rpt \
  $(FLOW_REPORTS)/6_final.shift.timing.rpt

$(STAMPS)/6_final.report.sha: $(INPUTS_6_final.report)
$(FLOW_REPORTS)/6_final.done: $(STAMPS)/6_final.report.sha
	@$(call flow_timing,6_final,func,$(SDC_FUNC),1,extract)
	@$(call flow_timing,6_final,shift,$(SDC_SHIFT),1,extract)
	@$(call flow_sram_clocks,6_final,extract)
	@$(call flow_pictures,6_final,1)
	@touch $@

.PHONY: route finish
route: $(FLOW_DIR)/6_2_route.odb
finish: $(FINAL_GDS) $(FLOW_REPORTS)/6_final.done

# Static drop of the routed layout with the supply fed only at the ends of
# the straps that reach the die edges, as a parent that abuts the block
# feeds it (M8 at the west and east edges of redhead_rlm_ns)
INPUTS_6_final.ir_edges   := $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/ir_report.tcl $(FLOW_SHARED)
SETTINGS_6_final.ir_edges := $(FLOW_TOOL) $(PDN_EDGE_LAYER)
OUTPUTS_6_final.ir_edges  := $(FLOW_REPORTS)/6_final.edges.ir.rpt

$(STAMPS)/6_final.ir_edges.sha: $(INPUTS_6_final.ir_edges)
$(FLOW_REPORTS)/6_final.edges.ir.rpt: $(STAMPS)/6_final.ir_edges.sha
	@$(call flow_stage,ir_report.tcl,6_final.ir_edges,REPORT_STAGE=6_final REPORT_FEED=edges PDN_EDGE_LAYER=$(PDN_EDGE_LAYER))

.PHONY: ir-edges
ir-edges: $(FLOW_REPORTS)/6_final.edges.ir.rpt
	@grep -E '^(power budget|supply fed|V[DS][DS] sources|Net|Worstcase voltage|Average voltage)' $<

# =============================================================================
# 7 ECO on the routed database
# =============================================================================

# ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's parasitics of the
# routed layout, which then take the place of the flow's own extraction.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

INPUTS_7_1_eco_edit   := $(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SHARED) $(PNR_HOOK_FINISH) \
  $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
SETTINGS_7_1_eco_edit := $(FLOW_TOOL) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
OUTPUTS_7_1_eco_edit  := $(FLOW_DIR)/7_1_eco_edit.odb $(FLOW_DIR)/7_1_eco_edit.def

$(STAMPS)/7_1_eco_edit.sha: $(INPUTS_7_1_eco_edit)
$(FLOW_DIR)/7_1_eco_edit.odb: $(STAMPS)/7_1_eco_edit.sha
	@$(call flow_stage,eco.tcl,7_1_eco_edit,ECO_SPEF_SLOW='$(ECO_SPEF_SLOW)' ECO_SPEF_FAST='$(ECO_SPEF_FAST)')

$(FLOW_DIR)/7_1_eco_edit.def: $(FLOW_DIR)/7_1_eco_edit.odb ;

INPUTS_7_2_eco_nets   := $(ROUTED_DEF) $(FLOW_DIR)/7_1_eco_edit.def $(FLOW_SCRIPTS)/eco.py
SETTINGS_7_2_eco_nets := $(PYTHON)
OUTPUTS_7_2_eco_nets  := $(FLOW_DIR)/7_2_eco_nets.tcl

$(STAMPS)/7_2_eco_nets.sha: $(INPUTS_7_2_eco_nets)
$(FLOW_DIR)/7_2_eco_nets.tcl: $(STAMPS)/7_2_eco_nets.sha
	@$(PYTHON) $(FLOW_SCRIPTS)/eco.py --before $(ROUTED_DEF) --after $(FLOW_DIR)/7_1_eco_edit.def --out $@.new
	@$(call flow_replace,$@)

INPUTS_7_eco   := $(FLOW_DIR)/7_1_eco_edit.odb $(FLOW_DIR)/7_2_eco_nets.tcl $(FLOW_SCRIPTS)/eco_route.tcl \
  $(FLOW_SHARED) $(PNR_HOOK_ROUTE)
SETTINGS_7_eco := $(FLOW_TOOL)
OUTPUTS_7_eco  := $(FLOW_DIR)/7_eco.odb

$(STAMPS)/7_eco.sha: $(INPUTS_7_eco)
$(FLOW_DIR)/7_eco.odb: $(STAMPS)/7_eco.sha
	@$(call flow_stage,eco_route.tcl,7_eco)

.PHONY: eco
eco: $(FLOW_DIR)/7_eco.odb

# =============================================================================
# Block views
# =============================================================================

# Each routed layout gets its views in a folder beside it: the flow's own
# layout and, with a change named (eco_change.mk), the layout of the change.
VIEW_LAYOUTS := $(FLOW_DIR) $(if $(CHANGE),$(BUILD)/eco/$(CHANGE)/flow)
VIEW_DIR     := $(FLOW_DIR)/views
VIEW_NOTE    := Generated by make views from the routed layout by flow/views.tcl. Do not edit.

# $(call view_files,layout folder)
view_files = $(addprefix $(1)/views/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef) \
  $(1)/views/func.sdc $(1)/views/shift.sdc

# The copies that are committed and compared with each rebuild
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

# $(call view_stage,layout folder,script,log name,more settings)
view_stage = echo "views     $(1) $(3)"; mkdir -p $(1)/logs; \
  $(FLOW_ENV) FLOW_BUILD='$(1)' $(4) $(call PNR_RUN,$(FLOW_SCRIPTS)/$(2),$(1)/logs/$(3).log) > /dev/null \
  || { tail -n 30 $(1)/logs/$(3).log; exit 1; }

# -----------------------------------------------------------------------------
# Stand-alone SDC
# -----------------------------------------------------------------------------
# The SDC of each mode is written with the clock arrivals of its layout
# resolved and then read by OpenSTA alone at each corner. The read fails on a
# sourced file, an unknown command or object, a port left unconstrained, or a
# setup WNS, TNS or hold WNS more than VIEW_SDC_TOLERANCE ps from the
# project's own timing of the layout at that corner. The project's timing
# counts each port budget from the reference register's late arrival for
# setup and its early arrival for hold, as OpenSTA and sign-off do, so only
# the delay calculation of the two timers is left: under 1 ps on release 2.1,
# and up to 3 ps at FF on the res_ready path of release 1.0, in the delay of
# one RVT cell.
VIEW_SDC_TOLERANCE ?= 5

# $(call view_sdc_run,layout folder,mode,corner,SDC file,log)
view_sdc_run = PLATFORM_DIR='$(PLATFORM_DIR)' GRID_MACRO='$(GRID_MACRO)' READ_DESIGN=$(TOP) READ_VIEWS='$(1)/views' READ_SDC="$(4)" \
  READ_MODE=$(2) READ_CORNER=$(3) READ_REFERENCE='$(1)/reports/6_final.$(2).timing.rpt' \
  READ_TOLERANCE=$(VIEW_SDC_TOLERANCE) $(STA) -no_init -exit $(FLOW_SCRIPTS)/view_sdc_read.tcl > $(5) 2>&1

# $(call view_sdc_read,layout folder,mode,corner,SDC file,log)
view_sdc_read = { $(call view_sdc_run,$(1),$(2),$(3),$(4),$(5)) && grep '^pass  ' $(5); } \
  || { grep -A 30 '^FAIL  ' $(5) || tail -n 20 $(5); exit 1; }

# -----------------------------------------------------------------------------
# Rules of one layout
# -----------------------------------------------------------------------------

# $(call view_rules,layout folder,stamp name)
define view_rules

# Layout as delivered
INPUTS_$(2).gds := $(1)/6_final.gds

$(STAMPS)/$(2).gds.sha: $$(INPUTS_$(2).gds)
$(1)/views/$(TOP).gds: $(STAMPS)/$(2).gds.sha
	@mkdir -p $$(@D)
	cp $(1)/6_final.gds $$@

# Abstract and netlist
INPUTS_$(2).abstract   := $(1)/6_final.odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SHARED) $(PNR_HOOK_VIEWS)
SETTINGS_$(2).abstract := $(FLOW_TOOL) $(VIEW_NOTE)
OUTPUTS_$(2).abstract  := $(1)/views/$(TOP).lef $(1)/views/$(TOP).v

$(STAMPS)/$(2).abstract.sha: $$(INPUTS_$(2).abstract)
$(1)/views/$(TOP).lef $(1)/views/$(TOP).v &: $(STAMPS)/$(2).abstract.sha
	@mkdir -p $(1)/views
	@$$(call view_stage,$(1),views.tcl,views_abstract,VIEW=abstract VIEW_DIR='$(1)/views' FLOW_CORNERS=slow)
	@$$(call view_note,# $$(VIEW_NOTE),$(1)/views/$(TOP).lef.raw,$(1)/views/$(TOP).lef)

# Timing models and parasitics. Each corner is timed in a session of its own,
# from copies of the constraints without set_driving_cell, which would count
# the port's driver into every arc.
INPUTS_$(2).constraints  := $(SDC_FILES)
OUTPUTS_$(2).constraints := $(1)/view_constraints/func.sdc $(addprefix $(1)/view_constraints/,$(notdir $(SDC_FILES)))

$(STAMPS)/$(2).constraints.sha: $$(INPUTS_$(2).constraints)
$(1)/view_constraints/func.sdc: $(STAMPS)/$(2).constraints.sha
	@mkdir -p $$(@D)
	@for file in $(SDC_FILES); do grep -v 'set_driving_cell' $$$$file > $$(@D)/$$$$(basename $$$$file); done

$(filter-out $(1)/view_constraints/func.sdc,$(addprefix $(1)/view_constraints/,$(notdir $(SDC_FILES)))): \
    $(1)/view_constraints/func.sdc ;

INPUTS_$(2).model := $(1)/6_final.odb $(addprefix $(1)/view_constraints/,$(notdir $(SDC_FILES))) \
  $(FLOW_SCRIPTS)/views.tcl $(FLOW_SHARED) $(PNR_HOOK_VIEWS)

$(foreach corner,slow fast,
INPUTS_$(2).$(corner)   := $$(INPUTS_$(2).model)
SETTINGS_$(2).$(corner) := $(FLOW_TOOL) $(VIEW_NOTE)
OUTPUTS_$(2).$(corner)  := $(1)/views/$(TOP)_$(corner).lib $(1)/views/$(TOP)_$(corner).spef
$(STAMPS)/$(2).$(corner).sha: $$(INPUTS_$(2).model)
)

$(1)/views/$(TOP)_%.lib $(1)/views/$(TOP)_%.spef: $(STAMPS)/$(2).%.sha
	@mkdir -p $(1)/views
	@$$(call view_stage,$(1),views.tcl,views_$$*,VIEW=$$* VIEW_DIR='$(1)/views' FLOW_CORNERS=$$* \
	  VIEW_SDC='$(1)/view_constraints/func.sdc')
	@$$(call view_note,/* $$(VIEW_NOTE) */,$(1)/views/$(TOP)_$$*.lib.raw,$(1)/views/$(TOP)_$$*.lib)
	@$$(call view_arcs,$(1)/views/$(TOP)_$$*.lib)

# The project's own timing of the layout, as the flow reports it after
# routing. The flow's own layout takes the reports of the finishing stage.
ifeq ($(1),$(FLOW_DIR))
$(FLOW_REPORTS)/6_final.func.timing.rpt $(FLOW_REPORTS)/6_final.shift.timing.rpt: $(FLOW_REPORTS)/6_final.done ;
else
INPUTS_$(2).timing   := $(1)/6_final.odb $(FLOW_SCRIPTS)/timing_report.tcl $(FLOW_SHARED)
SETTINGS_$(2).timing := $(FLOW_TOOL)
OUTPUTS_$(2).timing  := $(1)/reports/6_final.func.timing.rpt $(1)/reports/6_final.shift.timing.rpt

$(STAMPS)/$(2).timing.sha: $$(INPUTS_$(2).timing)
$(1)/reports/6_final.func.timing.rpt $(1)/reports/6_final.shift.timing.rpt &: $(STAMPS)/$(2).timing.sha
	@$$(foreach mode,func shift,$$(call view_stage,$(1),timing_report.tcl,6_final.$$(mode),REPORT_STAGE=6_final \
	  REPORT_MODE=$$(mode) REPORT_SDC=constraints/$$(mode).sdc REPORT_TREE_BUILT=1 REPORT_PARASITICS=extract);)
endif

# Stand-alone SDC. The mode files of constraints/ source common.sdc and the
# sign-off helper, which the delivered SDC replaces.
$(foreach mode,func shift,
INPUTS_$(2).$(mode)_sdc   := $(1)/6_final.odb $(1)/views/$(TOP).v $(1)/views/$(TOP)_slow.spef \
  $(1)/views/$(TOP)_fast.spef $(1)/reports/6_final.$(mode).timing.rpt $(FLOW_SCRIPTS)/view_sdc.tcl \
  $(FLOW_SCRIPTS)/view_sdc_read.tcl $(FLOW_SHARED)
SETTINGS_$(2).$(mode)_sdc := $(FLOW_TOOL) $(STA) $(VIEW_SDC_TOLERANCE)
$(STAMPS)/$(2).$(mode)_sdc.sha: $$(INPUTS_$(2).$(mode)_sdc)
)

$(1)/views/func.sdc $(1)/views/shift.sdc: $(1)/views/%.sdc: $(STAMPS)/$(2).%_sdc.sha
	@rm -f $(1)/views/common.sdc
	@$$(call view_stage,$(1),view_sdc.tcl,views_$$*_sdc,VIEW_MODE=$$* VIEW_DIR='$(1)/views' VIEW_SDC=constraints/$$*.sdc)
	@$$(call view_sdc_read,$(1),$$*,slow,$$@,$(1)/logs/views_$$*_sdc.slow.log)
	@$$(call view_sdc_read,$(1),$$*,fast,$$@,$(1)/logs/views_$$*_sdc.fast.log)

endef

$(foreach layout,$(VIEW_LAYOUTS),$(eval $(call view_rules,$(layout),$(if $(filter $(FLOW_DIR),$(layout)),views,views.$(CHANGE)))))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: views views-update views-sdc-bad
views: $(foreach layout,$(VIEW_LAYOUTS),$(call view_files,$(layout)))

# Copies the abstract and the models of the flow's own layout into views/ for
# committing, under the level's name.
views-update: $(addprefix $(FLOW_DIR)/views/,$(VIEW_COMMITTED))
	@for view in $(VIEW_COMMITTED); do cp -v $(FLOW_DIR)/views/$$view views/$(LEVEL)$${view#$(TOP)}; done

# The read must refuse copies of the functional SDC that source the
# sign-off helper, that leave the clk arrival as a call, and that leave the
# result outputs without a budget.
VIEW_SDC_BAD_DIR := $(LEVEL_BUILD)/views_sdc_bad
VIEW_SDC_BAD     := sourced:'sources /opt/signoff/sdc.tcl' \
                    arrival_call:'invalid command name "at_mean_arrival"' \
                    result_open:'^res_valid \(unconstrained endpoint'

views-sdc-bad: $(VIEW_DIR)/func.sdc
	@mkdir -p $(VIEW_SDC_BAD_DIR)
	@sed '0,/^create_clock/s//source \/opt\/signoff\/sdc.tcl\n&/' $(VIEW_DIR)/func.sdc > $(VIEW_SDC_BAD_DIR)/sourced.sdc
	@sed 's/-clock clk -reference_pin \[get_pins {[^}]*}\]/{*}[at_mean_arrival clk]/' $(VIEW_DIR)/func.sdc \
	  > $(VIEW_SDC_BAD_DIR)/arrival_call.sdc
	@grep -v '^set_output_delay .*res_valid' $(VIEW_DIR)/func.sdc > $(VIEW_SDC_BAD_DIR)/result_open.sdc
	@for case in $(VIEW_SDC_BAD); do \
	  name=$${case%%:*}; expected=$${case#*:}; sdc=$(VIEW_SDC_BAD_DIR)/$$name.sdc; log=$(VIEW_SDC_BAD_DIR)/$$name.log; \
	  if cmp -s $(VIEW_DIR)/func.sdc $$sdc; then echo "FAIL  the bad copy $$name was not made"; exit 1; fi; \
	  if $(call view_sdc_run,$(FLOW_DIR),func,slow,$$sdc,$$log); then \
	    echo "FAIL  the stand-alone read passed the bad SDC $$sdc"; exit 1; \
	  fi; \
	  grep -qE "$$expected" $$log || { tail -n 20 $$log; echo "FAIL  $$name was refused for another reason ($$log)"; exit 1; }; \
	  echo "refused as it must be: $$name, $$(grep -m1 '^FAIL  ' $$log | sed 's/^FAIL  //')"; \
	done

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

INPUTS_picture.layout   := $(PLACED_DEF) $(PICTURE_SCRIPT)
INPUTS_picture.routed   := $(ROUTED_DEF) $(PICTURE_SCRIPT) $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
INPUTS_picture.density  := $(PLACED_DEF) $(FLOW_REPORTS)/4_place.density.csv $(PICTURE_SCRIPT)
SETTINGS_picture.layout  = $(PICTURE_PYTHON) $(PICTURE_LEFS)
SETTINGS_picture.routed  = $(PICTURE_PYTHON) $(PICTURE_LEFS)
SETTINGS_picture.density = $(PICTURE_PYTHON) $(PICTURE_LEFS)

$(STAMPS)/picture.layout.sha: $(INPUTS_picture.layout)
$(PICTURE_DIR)/layout.png: $(STAMPS)/picture.layout.sha
	@$(call doc_picture,units,--def $(PLACED_DEF) --report $(PICTURE_DIR)/layout.units.rpt)

$(STAMPS)/picture.routed.sha: $(INPUTS_picture.routed)
$(PICTURE_DIR)/layout_routed.png: $(STAMPS)/picture.routed.sha
	@$(call doc_picture,routed,--def $(ROUTED_DEF) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef)

$(STAMPS)/picture.density.sha: $(INPUTS_picture.density)
$(PICTURE_DIR)/layout_density.png: $(STAMPS)/picture.density.sha
	@$(call doc_picture,density,--def $(PLACED_DEF) --density $(FLOW_REPORTS)/4_place.density.csv)

.PHONY: pictures doc-pictures
pictures: $(addprefix $(PICTURE_DIR)/,$(DOC_PICTURES))

# A level's pictures carry the end of its name (layout_ns.png for
# redhead_rlm_ns).
doc-pictures: pictures
	@for picture in $(DOC_PICTURES); do \
	  cp -v $(PICTURE_DIR)/$$picture doc/$${picture/layout/layout$(patsubst $(TOP)%,%,$(LEVEL))}; done
