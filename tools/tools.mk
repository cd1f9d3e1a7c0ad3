# =============================================================================
# tools.mk    Tool command lines for every flow step
# =============================================================================

# Every command that names a tool of the team lives here. The Makefile and
# flow/flow.mk reach them only through these variables.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# =============================================================================
# Libraries
# =============================================================================

# LVT first: its units hold, and it alone gives flip-flops and clock gates.
SLOW_LIBS := \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

# Repair in the layout may also take RVT cells, which the equivalence check
# must know.
RVT_LIBS := \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# GRID_MACRO comes from the level's settings.
MACRO_LIBS := \
  $(LIB_DIR)/$(GRID_MACRO).lib \
  $(LIB_DIR)/fakeram7_256x32.lib

# =============================================================================
# Lint
# =============================================================================

LINT_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/$(GRID_MACRO).v tb/models/fakeram7_256x32.v

LINT_RUN = gatesyn lint --top $(TOP) --rules chip --no-async --rising-only \
  $(addprefix --ours ,$(LINT_MODELS)) $(addprefix -I ,$(RTL_INC)) $(RTL_FILES)

LINT_VERILATOR = verilator --lint-only --timing -Wno-fatal --top-module $(TOP) \
  $(addprefix -I,$(RTL_INC)) $(LINT_MODELS) $(RTL_FILES)

# =============================================================================
# Simulation
# =============================================================================

# Own models of the macros and the clock gate stand in for the kit's.
SIM_MODELS := $(LINT_MODELS)

# $(call SIM_FOURSTATE,plusargs)
SIM_FOURSTATE = poppy sim --top $(BENCH_TOP) --threads $(TOOL_THREADS) --timescale 1ns/1ps \
  $(addprefix -I ,$(RTL_INC) $(BENCH_INC)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(1) +period_ns=$(CLK_PERIOD_NS)

# Verilator builds the bench once; each run then starts the binary.
SIM_VERILATOR_BUILD = verilator --binary --timing --assert -j $(TOOL_THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
  --timescale 1ns/1ps -Mdir $(1) $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_RUN = SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_INCLUDE='$(RTL_INC)' \
  SYNTH_SDC='$(SDC_FUNC)' SYNTH_OUT='$(SYNTH_RUN_DIR)' SYNTH_THREADS='$(TOOL_THREADS)' \
  SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)' \
  gatesyn tools/synth.tcl

# =============================================================================
# Place and route
# =============================================================================

# $(call PNR_RUN,script,log)
PNR_EXE = laypnr
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(TOOL_THREADS) -log $(2) $(1)

# Commands of the router's own go in hooks here, tools/pnr_STAGE.tcl for each
# stage that needs them; the flow's scripts source a hook where one is given.
PNR_HOOK_FLOORPLAN := $(wildcard tools/pnr_floorplan.tcl)
PNR_HOOK_PDN       := $(wildcard tools/pnr_pdn.tcl)
PNR_HOOK_SCAN      := $(wildcard tools/pnr_scan.tcl)
PNR_HOOK_PLACE     := $(wildcard tools/pnr_place.tcl)
PNR_HOOK_CTS       := $(wildcard tools/pnr_cts.tcl)
PNR_HOOK_ROUTE     := $(wildcard tools/pnr_route.tcl)
PNR_HOOK_FINISH    := $(wildcard tools/pnr_finish.tcl)
PNR_HOOK_VIEWS     := $(wildcard tools/pnr_views.tcl)

# =============================================================================
# Equivalence
# =============================================================================

# The check refuses inputs in its working folder and paths through links, so
# each job runs in the real folder with its inputs in in/ below it.

# $(call EQUIV_REF,output,removed output ports)
EQUIV_REF = gatesyn ref --top $(TOP) --threads $(TOOL_THREADS) \
  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --remove-port ,$(2)) \
  $(addprefix -I ,$(RTL_INC)) --findings $(1).findings -o $(1) $(RTL_FILES)

# $(call EQUIV_FILL,template,job folder,hints folder,ignored cells)
EQUIV_FILL = sed -e 's|@TOP@|$(TOP)|g' \
  -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS) $(RVT_LIBS) $(MACRO_LIBS),'"'"'$(lib)'"'"',)|' \
  -e 's|,\]|]|' -e 's|@HINTS@|$(3)|' -e 's|@IGNORED@|$(4)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
  $(1) > $(2)/job.yaml

# RTL reference against a netlist, guided by the synthesis stages.
# $(call EQUIV_JOB,job folder,hints folder,ignored cells)
EQUIV_JOB = $(call EQUIV_FILL,tools/eqcheck.yaml,$(1),$(2),$(3))

# Two netlists whose registers keep their names, paired one to one.
# $(call EQUIV_JOB_NETLISTS,job folder,ignored cells)
EQUIV_JOB_NETLISTS = $(call EQUIV_FILL,tools/eqcheck_netlists.yaml,$(1),,$(2))

# RTL reference against the netlist of a mutant copy of the RTL.
# $(call EQUIV_JOB_MUTANT,job folder,hints folder)
EQUIV_JOB_MUTANT = $(call EQUIV_FILL,tools/eqcheck_mutant.yaml,$(1),$(2),)

# $(call EQUIV_RUN,job folder)
EQUIV_RUN = cd $(1) && eqcheck --config job.yaml

# =============================================================================
# Presence
# =============================================================================

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck verilator

.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; \
	done

# =============================================================================
# Views
# =============================================================================

# The router's first line in every view it writes; the views rule replaces it.
PNR_STAMP := generated-by
