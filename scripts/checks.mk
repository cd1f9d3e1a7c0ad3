# =============================================================================
# checks.mk    Own checks beside the sign-off run
# =============================================================================

# Included by the top Makefile, which gives the tool and flow variables. Every
# check has a -bad twin that runs it on a broken input from tests/cases/bad_*
# and passes only when the check refuses that input.

CHECKS_DIR  ?= $(LEVEL_BUILD)/checks
CHECK_LIBS   = $(SLOW_LIBS) $(MACRO_LIBS)
CHECK_CASES := tests/cases

# Grid banks of the level, bank b holding read-data slots b * GRID_SLOTS_PER_BANK
# on. The released levels have eight banks of one slot.
GRID_BANKS          ?= 8
GRID_SLOTS_PER_BANK ?= 1

# $(call check_tree,folder): a copy of rtl/ and tb/ in which a bad input is
# made, with the test cases linked beside it.
check_tree = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && ln -s $(CURDIR)/tests $(1)/tests

# $(call expect_failure,command,log,pattern): the command must fail, and its
# log must say why.
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "FAIL  the check passed a bad input ($(2))"; exit 1; fi; \
  grep -E '$(3)' $(2) || { cat $(2); echo "FAIL  the check failed for another reason ($(2))"; exit 1; }; \
  echo "PASS  the check refused the bad input"

# Checks of the sources, the synthesized netlist and the flow's own rules
# are made once for each design: with redhead_rlm for design.json, which
# redhead_rlm_ns shares, and with redhead_rlm_wide for its own design (make
# LEVEL=redhead_rlm_wide checks-source). Checks of a layout are made for each
# level (make LEVEL=redhead_rlm_ns checks-level). The routed DEF is held to a
# release where the level names one, and the static drop fed at the strap
# ends is checked on the edge-fed level.
SOURCE_CHECKS := check-latency check-depth check-xcheck check-stage-stamps
LEVEL_CHECKS  := check-vt-share check-clocks check-scan check-scan-routed check-scan-write check-scan-capture \
  check-targets check-lef-pins $(if $(DEF_DIGEST_REFERENCE),check-def-digest) \
  $(if $(filter $(TOP)_ns,$(LEVEL)),check-ir-edges)

.PHONY: checks checks-bad checks-source checks-source-bad checks-level checks-level-bad
checks: checks-source checks-level
checks-bad: checks-source-bad checks-level-bad
checks-source: $(SOURCE_CHECKS)
checks-source-bad: $(addsuffix -bad,$(SOURCE_CHECKS))
checks-level: $(LEVEL_CHECKS)
checks-level-bad: $(addsuffix -bad,$(LEVEL_CHECKS))

# =============================================================================
# Bank-to-lane latency in simulation
# =============================================================================

# The monitors bind into the block. One pairs every bank address register
# load of a read with the lane input register load that it feeds. The other
# follows each captured span from the edge that samples its last beat at the
# FFT input to the bank address load of the grid row that holds that beat
# (the write latency D). The bad runs simulate in their own copy, so their log
# paths must be absolute.
LATENCY_DIR     = $(abspath $(CHECKS_DIR)/latency)
LATENCY_MONITOR := tb/monitor/rlm_latency_monitor.sv
LATENCY_GRID     = +define+RLM_GRID_BANKS=$(GRID_BANKS) +define+RLM_GRID_SLOTS_PER_BANK=$(GRID_SLOTS_PER_BANK)

# $(call latency_run,log,plusargs)
latency_run = $(call SIM_FOURSTATE,$(LATENCY_GRID) +test=workload $(2)) > $(1) 2>&1 || true; \
  grep -E '^(NOTE  (write )?latency|ERROR (write )?latency|FIGURE (bank_to_lane|write_latency_d)_cycles|(WRITE )?LATENCY PASS|BENCH )' \
    $(1) | head -n 30; \
  grep -q '^FIGURE bank_to_lane_cycles 4$$' $(1) && grep -q '^LATENCY PASS' $(1) && ! grep -q '^BENCH FAIL latency' $(1) \
    || { echo "FAIL  bank-to-lane latency ($(1))"; exit 1; }; \
  grep -q '^FIGURE write_latency_d_cycles 9$$' $(1) && grep -q '^WRITE LATENCY PASS' $(1) \
    && ! grep -q '^BENCH FAIL write latency' $(1) || { echo "FAIL  estimator write latency D ($(1))"; exit 1; }; \
  grep -Eq '^BENCH (PASS|FAIL workload: [0-9]+ errors)$$' $(1) || { echo "FAIL  the workload run did not finish"; exit 1; }; \
  echo "PASS  every lane input load follows its bank address load by 4 cycles"; \
  echo "PASS  every span's last row is written 9 cycles after its last beat"

.PHONY: check-latency check-latency-bad
check-latency: BENCH_FILES += $(LATENCY_MONITOR)
check-latency:
	@mkdir -p $(LATENCY_DIR)
	@$(call latency_run,$(LATENCY_DIR)/workload.log)

# A bad copy of the level's grid, and a run whose measured D is one cycle
# late. The grid of eight banks gets one more register before the lanes. The
# wide grid gets one more register ahead of bank 1's address, so that only
# bank 1's lanes (2, 3, 6 and 7) load too soon after it.
LATENCY_GRID_RTL := $(filter %/rlm_grid.sv,$(RTL_FILES))
LATENCY_BAD_SED  := $(CHECK_CASES)/bad_latency/$(patsubst rtl/%.sv,%.sed,$(LATENCY_GRID_RTL))
ifeq ($(GRID_SLOTS_PER_BANK),1)
LATENCY_BAD_REFUSAL := ^FIGURE bank_to_lane_cycles [0-35-9]$$
else
LATENCY_BAD_REFUSAL := ^ERROR latency .*: lane [2367] input register loaded [0-35-9] cycles after
endif

check-latency-bad: BENCH_FILES += $(LATENCY_MONITOR)
check-latency-bad:
	@$(call check_tree,$(LATENCY_DIR)/bad)
	@sed -i -f $(LATENCY_BAD_SED) $(LATENCY_DIR)/bad/$(LATENCY_GRID_RTL)
	@if cmp -s $(LATENCY_GRID_RTL) $(LATENCY_DIR)/bad/$(LATENCY_GRID_RTL); then echo "FAIL  the bad grid was not made"; exit 1; fi
	@$(call expect_failure,( cd $(LATENCY_DIR)/bad && $(call latency_run,$(LATENCY_DIR)/bad/workload.log) ),$(LATENCY_DIR)/bad.log,$(LATENCY_BAD_REFUSAL))
	@$(call expect_failure,( $(call latency_run,$(LATENCY_DIR)/late_write.log,+write_latency_skew=1) ),$(LATENCY_DIR)/late_write.judge.log,^FIGURE write_latency_d_cycles 10$$)
	@grep -E '^(FAIL  estimator write latency D|ERROR write latency)' $(LATENCY_DIR)/late_write.judge.log | head -n 2

# =============================================================================
# Bank-to-lane register depth of the synthesized netlist
# =============================================================================
DEPTH_DIR     = $(CHECKS_DIR)/depth
DEPTH_NETLIST ?= $(SYNTH_NETLIST)
DEPTH_CHECK    = $(PYTHON) scripts/check_depth.py --top $(TOP) --banks $(GRID_BANKS) \
  --slots-per-bank $(GRID_SLOTS_PER_BANK) $(addprefix --lib ,$(CHECK_LIBS))

.PHONY: check-depth check-depth-bad
check-depth:
	@mkdir -p $(DEPTH_DIR)
	$(DEPTH_CHECK) $(DEPTH_NETLIST)

# Lane 5 past its transport register, and lane 5 on the data of lane 3, which
# keeps four stages but comes from banks whose slots do not feed lane 5
check-depth-bad:
	@mkdir -p $(DEPTH_DIR)
	$(PYTHON) $(CHECK_CASES)/bad_depth/bypass_transport.py $(DEPTH_NETLIST) $(DEPTH_DIR)/bad.v
	@$(call expect_failure,$(DEPTH_CHECK) $(DEPTH_DIR)/bad.v,$(DEPTH_DIR)/bad.log,^FAIL  bank [0-9] to lane 5: \[3\] stages)
	$(PYTHON) $(CHECK_CASES)/bad_depth/cross_lanes.py $(DEPTH_NETLIST) $(DEPTH_DIR)/crossed.v
	@$(call expect_failure,$(DEPTH_CHECK) $(DEPTH_DIR)/crossed.v,$(DEPTH_DIR)/crossed.log,^FAIL  bank [0-9] reaches lane 5, which none)

# =============================================================================
# Threshold flavours
# =============================================================================

# The routed DEF holds the clock trees; the synthesized netlist can be
# checked before them with VT_SHARE_INPUT=$(SYNTH_NETLIST).
VT_SHARE_DIR   = $(CHECKS_DIR)/vt_share
VT_SHARE_INPUT ?= $(ROUTED_DEF)
VT_SHARE_CHECK  = $(PYTHON) scripts/check_vt_share.py --top $(TOP)

.PHONY: check-vt-share check-vt-share-bad
check-vt-share:
	$(VT_SHARE_CHECK) $(VT_SHARE_INPUT)

check-vt-share-bad:
	@mkdir -p $(VT_SHARE_DIR)
	sed -f $(CHECK_CASES)/bad_vt_share/all_slvt.sed $(VT_SHARE_INPUT) > $(VT_SHARE_DIR)/bad$(suffix $(VT_SHARE_INPUT))
	@$(call expect_failure,$(VT_SHARE_CHECK) $(VT_SHARE_DIR)/bad$(suffix $(VT_SHARE_INPUT)),$(VT_SHARE_DIR)/bad.log,^FAIL  SLVT share)
	@grep -E '^FAIL  [0-9]+ sequential cells are not LVT' $(VT_SHARE_DIR)/bad.log

# =============================================================================
# Four-state reset check
# =============================================================================

# The xcheck run of the testbench in the four-state simulator must end in
# BENCH PASS: no control output may be unknown once the resets have acted.
XCHECK_DIR = $(abspath $(CHECKS_DIR)/xcheck)

# $(call xcheck_run,log)
xcheck_run = $(call SIM_FOURSTATE,+test=xcheck) > $(1) 2>&1 || true; \
  grep -E '^(ERROR|NOTE|BENCH)' $(1) | head -n 20; \
  if tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then \
    echo "PASS  no control output unknown after reset"; \
  else echo "FAIL  four-state reset run ($(1))"; exit 1; fi

.PHONY: check-xcheck check-xcheck-bad
check-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_run,$(XCHECK_DIR)/xcheck.log)

check-xcheck-bad:
	@$(call check_tree,$(XCHECK_DIR)/bad)
	@sed -i -f $(CHECK_CASES)/bad_xcheck/rlm_result_out.sed $(XCHECK_DIR)/bad/rtl/rlm_result_out.sv
	@if cmp -s rtl/rlm_result_out.sv $(XCHECK_DIR)/bad/rtl/rlm_result_out.sv; then echo "FAIL  the bad copy was not made"; exit 1; fi
	@$(call expect_failure,( cd $(XCHECK_DIR)/bad && $(call xcheck_run,$(XCHECK_DIR)/bad/xcheck.log) ),$(XCHECK_DIR)/bad.log,res_valid( is)? x)

# =============================================================================
# Clock skew and insertion delay
# =============================================================================
CLOCKS_DIR     = $(CHECKS_DIR)/clocks
CLOCKS_REPORTS ?= $(FLOW_DIR)/reports
CLOCKS_CHECK    = $(PYTHON) scripts/check_clocks.py

.PHONY: check-clocks check-clocks-bad
check-clocks:
	$(CLOCKS_CHECK) --skew $(CLOCKS_REPORTS)/5_cts.skew.rpt --latency $(CLOCKS_REPORTS)/5_cts.latency.rpt

check-clocks-bad:
	@mkdir -p $(CLOCKS_DIR)
	@$(call expect_failure,$(CLOCKS_CHECK) --skew $(CHECK_CASES)/bad_clocks/5_cts.skew.rpt \
	  --latency $(CHECK_CASES)/bad_clocks/5_cts.latency.rpt,$(CLOCKS_DIR)/bad.log,^FAIL  pclk: the latency report)

# =============================================================================
# Scan shift through every chain
# =============================================================================

# The stitched netlist runs with the kit's models of the RVT cells, models of
# the LVT and SLVT cells made from their Liberty functions, and the project's
# own SRAM models. scan_en stays at 1 for the whole run. The placed netlist
# takes the chain list of the stitch, and the routed netlist and every check
# on it the list of the chains as reordered after the clock tree.
SCAN_DIR            = $(CHECKS_DIR)/scan
SCAN_SYNTH_DIR      = $(CHECKS_DIR)/scan_synth

# A level without a layout can run the checks of the routed netlist on its
# synthesized netlist, with scan twins stitched in netlist order (make
# scan-synth-stitched, then the check with SCAN_FROM_SYNTH=1). Their results
# then go to folders with the suffix _synth.
SCAN_SYNTH_SUFFIX   = $(if $(SCAN_FROM_SYNTH),_synth)
ifneq ($(SCAN_FROM_SYNTH),)
SCAN_ROUTED_NETLIST ?= $(SCAN_SYNTH_DIR)/netlist.v
SCAN_ROUTED_CHAINS  ?= $(SCAN_SYNTH_DIR)/chains.txt
endif

SCAN_NETLIST       ?= $(PLACED_NETLIST)
SCAN_CHAINS        ?= $(PLACED_CHAINS)
SCAN_ROUTED_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_ROUTED_CHAINS  ?= $(ORDERED_CHAINS)
SCAN_KIT      = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_BENCH   := tb/scan/rlm_scan_tb.sv
SCAN_PREPARE  = $(PYTHON) scripts/check_scan.py prepare $(addprefix --lib ,$(SLOW_LIBS))
SCAN_SRAM_MODELS := tb/models/$(GRID_MACRO).v tb/models/fakeram7_256x32.v

.PHONY: scan-synth-stitched
scan-synth-stitched: $(SYNTH_NETLIST)
	@mkdir -p $(SCAN_SYNTH_DIR)
	$(PYTHON) tests/scan/stitch_synthesized.py $(SYNTH_NETLIST) $(SCAN_SYNTH_DIR)/netlist.v $(SCAN_SYNTH_DIR)/chains.txt

# $(call scan_run,netlist,folder)
scan_run = $(SCAN_PREPARE) --chains $(SCAN_CHAINS) --netlist $(1) --out $(2) && \
  { $(call SIM_FOURSTATE,$$(cat $(2)/plusargs)) > $(2)/shift.log 2>&1 || true; } && \
  $(PYTHON) scripts/check_scan.py judge --log $(2)/shift.log

.PHONY: check-scan check-scan-bad
check-scan check-scan-bad: BENCH_TOP    = rlm_scan_tb
check-scan check-scan-bad: BENCH_FILES  = $(SCAN_BENCH)
check-scan check-scan-bad: BENCH_INC    =
check-scan check-scan-bad: RTL_INC      =
check-scan check-scan-bad: SIM_MODELS   = $(SCAN_FOLDER)/cells.v $(SCAN_KIT) $(SCAN_SRAM_MODELS)
check-scan check-scan-bad: RTL_FILES    = $(SCAN_FOLDER)/netlist.v

check-scan: SCAN_FOLDER = $(SCAN_DIR)/good
check-scan:
	@mkdir -p $(SCAN_FOLDER)
	@if [ ! -f $(SCAN_NETLIST) ]; then echo "FAIL  no stitched netlist: $(SCAN_NETLIST) does not exist"; exit 1; fi
	@cp $(SCAN_NETLIST) $(SCAN_FOLDER)/netlist.v
	@$(call scan_run,$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER))

check-scan-bad: SCAN_FOLDER = $(SCAN_DIR)/bad
check-scan-bad:
	@mkdir -p $(SCAN_FOLDER)
	@if [ ! -f $(SCAN_NETLIST) ]; then echo "FAIL  no stitched netlist: $(SCAN_NETLIST) does not exist"; exit 1; fi
	$(PYTHON) $(CHECK_CASES)/bad_scan/tie_scan_input.py --chains $(SCAN_CHAINS) $(SCAN_NETLIST) $(SCAN_FOLDER)/netlist.v
	@$(call expect_failure,$(call scan_run,$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER)),$(SCAN_FOLDER)/judge.log,^FAIL  chain  4:)

# The same run and bad input on the routed netlist
SCAN_ROUTED = SCAN_NETLIST=$(SCAN_ROUTED_NETLIST) SCAN_CHAINS=$(SCAN_ROUTED_CHAINS) SCAN_DIR=$(CHECKS_DIR)/scan_routed$(SCAN_SYNTH_SUFFIX)

.PHONY: check-scan-routed check-scan-routed-bad
check-scan-routed:
	@$(MAKE) --no-print-directory check-scan $(SCAN_ROUTED)

check-scan-routed-bad:
	@$(MAKE) --no-print-directory check-scan-bad $(SCAN_ROUTED)

# =============================================================================
# SRAM write block under scan shift
# =============================================================================

# The routed netlist runs as in the shift check, with every SRAM preloaded.
# The probes follow each SRAM's write-enable pin back to the gate that scan_en
# blocks, and the bench watches that gate's enable with scan_en taken as 0.
SCAN_WRITE_DIR      = $(CHECKS_DIR)/scan_write$(SCAN_SYNTH_SUFFIX)
SCAN_WRITE_BENCH   := tb/scan/rlm_scan_write_tb.sv
SCAN_WRITE_ARRAY   ?= u_grid.bank[2].u_sram.u_ram
SCAN_WRITE_CHECK    = $(PYTHON) scripts/check_scan_write.py
SCAN_ROUTED_LIBS     = $(addprefix --lib ,$(SLOW_LIBS) $(RVT_LIBS) $(MACRO_LIBS))
SCAN_ROUTED_MODELS   = $(SCAN_FOLDER)/cells.v $(SCAN_KIT) $(SCAN_SRAM_MODELS)

# $(call scan_models,netlist,folder): cell models and chain lengths
scan_models = { $(SCAN_PREPARE) --chains $(SCAN_ROUTED_CHAINS) --netlist $(1) --out $(2) > $(2)/prepare.log \
  || { cat $(2)/prepare.log; false; }; }

# $(call scan_write_run,netlist,folder)
scan_write_run = $(call scan_models,$(1),$(2)) && \
  $(SCAN_WRITE_CHECK) prepare --top $(TOP) --banks $(GRID_BANKS) --netlist $(1) --out $(2) $(SCAN_ROUTED_LIBS) && \
  { $(call SIM_FOURSTATE,$$(cat $(2)/plusargs)) > $(2)/write.log 2>&1 || true; } && \
  $(SCAN_WRITE_CHECK) judge --arrays $(2)/arrays.txt --log $(2)/write.log

.PHONY: check-scan-write check-scan-write-bad
check-scan-write check-scan-write-bad: BENCH_TOP   = rlm_scan_write_tb
check-scan-write check-scan-write-bad: BENCH_FILES = $(SCAN_WRITE_BENCH)
check-scan-write check-scan-write-bad: BENCH_INC   = $(SCAN_FOLDER)
check-scan-write check-scan-write-bad: RTL_INC     =
check-scan-write check-scan-write-bad: SIM_MODELS  = $(SCAN_ROUTED_MODELS)
check-scan-write check-scan-write-bad: RTL_FILES   = $(SCAN_FOLDER)/netlist.v

check-scan-write: SCAN_FOLDER = $(SCAN_WRITE_DIR)/good
check-scan-write:
	@rm -rf $(SCAN_FOLDER) && mkdir -p $(SCAN_FOLDER)
	@if [ ! -f $(SCAN_ROUTED_NETLIST) ]; then echo "FAIL  no routed netlist: $(SCAN_ROUTED_NETLIST) does not exist"; exit 1; fi
	@cp $(SCAN_ROUTED_NETLIST) $(SCAN_FOLDER)/netlist.v
	@$(call scan_write_run,$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER))

# The bad netlist ties the scan_en input of one array's write gate to its
# inactive level, so that array's write-enable pin follows the ungated enable.
check-scan-write-bad: SCAN_FOLDER = $(SCAN_WRITE_DIR)/bad
check-scan-write-bad:
	@rm -rf $(SCAN_FOLDER) && mkdir -p $(SCAN_FOLDER)
	@if [ ! -f $(SCAN_ROUTED_NETLIST) ]; then echo "FAIL  no routed netlist: $(SCAN_ROUTED_NETLIST) does not exist"; exit 1; fi
	$(PYTHON) $(CHECK_CASES)/bad_scan/bypass_write_gate.py --top $(TOP) --array '$(SCAN_WRITE_ARRAY)' \
	  $(SCAN_ROUTED_LIBS) $(SCAN_ROUTED_NETLIST) $(SCAN_FOLDER)/netlist.v
	@$(call expect_failure,$(call scan_write_run,$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER)),$(SCAN_FOLDER)/judge.log,^FAIL  array $(subst [,\[,$(subst ],\],$(subst .,\.,$(SCAN_WRITE_ARRAY)))): [0-9]+ of [0-9]+ words changed)

# =============================================================================
# Scan capture through register paths
# =============================================================================

# Between loads scan_en drops for one clock edge. The flops compared are those
# whose data input is another chain flop or an FFT input through buffers and
# inverters alone, and each must capture what the netlist's cells give it.
SCAN_CAPTURE_DIR    = $(CHECKS_DIR)/scan_capture$(SCAN_SYNTH_SUFFIX)
SCAN_CAPTURE_BENCH := tb/scan/rlm_scan_capture_tb.sv

# $(call scan_capture_run,netlist,folder)
scan_capture_run = $(call scan_models,$(1),$(2)) && \
  $(SCAN_WRITE_CHECK) capture-prepare --top $(TOP) --netlist $(1) --chains $(SCAN_ROUTED_CHAINS) --out $(2) \
    $(SCAN_ROUTED_LIBS) && \
  { $(call SIM_FOURSTATE,$$(cat $(2)/plusargs)) > $(2)/capture.log 2>&1 || true; } && \
  $(SCAN_WRITE_CHECK) capture-judge --pairs $(2)/pairs.txt --log $(2)/capture.log

.PHONY: check-scan-capture check-scan-capture-bad
check-scan-capture check-scan-capture-bad: BENCH_TOP   = rlm_scan_capture_tb
check-scan-capture check-scan-capture-bad: BENCH_FILES = $(SCAN_CAPTURE_BENCH)
check-scan-capture check-scan-capture-bad: BENCH_INC   = $(SCAN_FOLDER)
check-scan-capture check-scan-capture-bad: RTL_INC     =
check-scan-capture check-scan-capture-bad: SIM_MODELS  = $(SCAN_ROUTED_MODELS)
check-scan-capture check-scan-capture-bad: RTL_FILES   = $(SCAN_FOLDER)/netlist.v

check-scan-capture: SCAN_FOLDER = $(SCAN_CAPTURE_DIR)/good
check-scan-capture:
	@rm -rf $(SCAN_FOLDER) && mkdir -p $(SCAN_FOLDER)
	@if [ ! -f $(SCAN_ROUTED_NETLIST) ]; then echo "FAIL  no routed netlist: $(SCAN_ROUTED_NETLIST) does not exist"; exit 1; fi
	@cp $(SCAN_ROUTED_NETLIST) $(SCAN_FOLDER)/netlist.v
	@$(call scan_capture_run,$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER))

# The bad netlist holds SE high on eight flops of the FFT pass-through, which
# then shift in the capture cycle instead of capturing.
check-scan-capture-bad: SCAN_FOLDER = $(SCAN_CAPTURE_DIR)/bad
check-scan-capture-bad:
	@rm -rf $(SCAN_FOLDER) && mkdir -p $(SCAN_FOLDER)
	@if [ ! -f $(SCAN_ROUTED_NETLIST) ]; then echo "FAIL  no routed netlist: $(SCAN_ROUTED_NETLIST) does not exist"; exit 1; fi
	$(PYTHON) $(CHECK_CASES)/bad_scan/tie_scan_enable.py $(SCAN_ROUTED_NETLIST) $(SCAN_FOLDER)/netlist.v
	@$(call expect_failure,$(call scan_capture_run,$(SCAN_FOLDER)/netlist.v,$(SCAN_FOLDER)),$(SCAN_FOLDER)/judge.log,^FAIL  capture u_fft\.stage2_data\[[0-7]\])

# =============================================================================
# Worst path of each path group
# =============================================================================

# Timed on sign-off's own parasitics of the routed layout, one session for
# each mode and corner. PATHS_SIGNOFF may name another sign-off run of the
# same layout.
PATHS_DIR         = $(LEVEL_BUILD)/paths
PATHS_SIGNOFF    ?= $(SIGNOFF_DIR)/$(LEVEL)
PATHS_PARASITICS ?= $(PATHS_SIGNOFF)/parasitics
PATHS_DEF        ?= $(ROUTED_DEF)

# $(call path_groups,mode,corner,check,constraints)
path_groups = echo "paths     $(1) $(2) $(3)"; \
  PLATFORM_DIR='$(PLATFORM_DIR)' GRID_MACRO='$(GRID_MACRO)' PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_CHECK=$(3) PATHS_SDC='$(4)' \
  PATHS_DEF='$(PATHS_DEF)' PATHS_SPEF='$(PATHS_PARASITICS)/$(2).spef' PATHS_LIBERTY='$(PATHS_SIGNOFF)/liberty' \
  PATHS_OUT='$(PATHS_DIR)' $(OPENROAD) -exit -no_splash -no_init -threads $(TOOL_THREADS) scripts/path_groups.tcl \
  > $(PATHS_DIR)/$(1).$(2).log 2>&1 \
  || { grep -E '^FAIL' $(PATHS_DIR)/$(1).$(2).log || tail -n 20 $(PATHS_DIR)/$(1).$(2).log; exit 1; }

.PHONY: path-groups
path-groups:
	@rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	@$(call path_groups,func,SS,setup,$(SDC_FUNC))
	@$(call path_groups,func,FF,hold,$(SDC_FUNC))
	@$(call path_groups,shift,SS,setup,$(SDC_SHIFT))
	@$(call path_groups,shift,FF,hold,$(SDC_SHIFT))
	@{ head -n 1 $(PATHS_DIR)/func.SS.tsv; \
	  for session in func.SS func.FF shift.SS shift.FF; do tail -n +2 $(PATHS_DIR)/$$session.tsv; done; } > $(PATHS_DIR)/paths.tsv
	@cut -f 1,3-6,12-14 $(PATHS_DIR)/paths.tsv | column -t -s $$'\t'

# =============================================================================
# Cell growth from synthesis to the routed layout
# =============================================================================
CELLS_DIR = $(LEVEL_BUILD)/cells

.PHONY: cell-growth
cell-growth:
	@mkdir -p $(CELLS_DIR)
	$(PYTHON) scripts/cell_growth.py --top $(TOP) --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --global $(FLOW_DIR)/4_1_global.def --placed $(PLACED_DEF) --cts $(FLOW_DIR)/5_cts.def --routed $(ROUTED_DEF) \
	  | tee $(CELLS_DIR)/cell_growth.txt

# Hold buffers of one layout by what they feed, and those between chain
# neighbours, within a clock leaf and across leaves. The clock-tree layout is
# counted unless HOLD_DEF names another, such as the routed one.
HOLD_DEF    ?= $(CTS_DEF)
HOLD_CHAINS ?= $(ORDERED_CHAINS)

.PHONY: hold-buffers
hold-buffers: $(HOLD_DEF) $(HOLD_CHAINS)
	@mkdir -p $(CELLS_DIR)
	$(PYTHON) scripts/hold_buffers.py $(addprefix --lef ,$(FLOW_LEFS)) --chains $(HOLD_CHAINS) $(HOLD_DEF) \
	  | tee $(CELLS_DIR)/hold_buffers_$(basename $(notdir $(HOLD_DEF))).txt

# =============================================================================
# Hold-buffer goals, and the leakage beside release 2.0's
# =============================================================================

# Goals of releases 2.0 and 2.1 that the sign-off run does not report. Leakage
# was a goal of release 2.0 (at most release 1.0's); release 2.1 allows SLVT
# cells up to 35% of the cells, so its leakage is only printed beside that of
# release 2.0 by the same report (1.2204 mW, run r21).
TARGETS_DIR      = $(CHECKS_DIR)/targets
TARGET_LIMITS   := --max-hold-buffers 5000 --max-scan-hold-buffers 500 --reference-leakage-mw 1.2204
TARGETS_CHECK    = $(PYTHON) scripts/check_targets.py $(TARGET_LIMITS)
TARGETS_NETLIST ?= $(FLOW_DIR)/6_final.v

# $(call leakage_run,netlist,report)
leakage_run = GRID_MACRO='$(GRID_MACRO)' LEAKAGE_LIB_DIR='$(LIB_DIR)' LEAKAGE_NETLIST='$(1)' LEAKAGE_TOP='$(TOP)' \
  $(call PNR_RUN,scripts/leakage.tcl,$(2).log) > /dev/null 2>&1 || { tail -n 20 $(2).log; exit 1; }; \
  grep '^FIGURE leakage' $(2).log > $(2); cat $(2)

.PHONY: check-targets check-targets-bad
check-targets: cell-growth
	@mkdir -p $(TARGETS_DIR)
	@$(call leakage_run,$(TARGETS_NETLIST),$(TARGETS_DIR)/leakage.rpt)
	$(TARGETS_CHECK) --pending signoff/pending --cells $(CELLS_DIR)/cell_growth.txt --leakage $(TARGETS_DIR)/leakage.rpt

# The cell-growth report of release 1.0 must fail on hold buffers with no miss
# listed as pending, and a leakage report without its figure must fail.
check-targets-bad: check-targets
	@$(call expect_failure,$(TARGETS_CHECK) --cells $(CHECK_CASES)/bad_targets/cell_growth_release_1.0.txt \
	  --leakage $(TARGETS_DIR)/leakage.rpt,$(TARGETS_DIR)/bad_hold.log,^FAIL  hold_buffers_scan )
	grep -v '^FIGURE leakage_mw' $(TARGETS_DIR)/leakage.rpt > $(TARGETS_DIR)/leakage_empty.rpt || true
	@$(call expect_failure,$(TARGETS_CHECK) --cells $(CELLS_DIR)/cell_growth.txt \
	  --leakage $(TARGETS_DIR)/leakage_empty.rpt,$(TARGETS_DIR)/bad_leakage.log,^FAIL  .*no figure leakage_mw)

# =============================================================================
# Pins and supply shapes of the abstract
# =============================================================================

# Level redhead_rlm keeps the pins, supply shapes and obstructions of release
# 2.0 exactly, and so does redhead_rlm_wide, which takes its place in the
# parent. The reference list was written from release 2.0's abstract by
# scripts/lef_pins.py. Another level is held to its own pin plan instead:
# every signal pin at the place, layer and size that the plan gives, and VDD
# and VSS on M8 and M9 only, the level's edge layer out to two edges of the
# outline and the other layer inset.
LEF_PINS_DIR       = $(CHECKS_DIR)/lef_pins/$(LEVEL)
LEF_PINS_LEF      ?= $(VIEW_DIR)/$(TOP).lef
LEF_PINS_BAD_PIN  := fft_in_data[0]
LEF_PINS_KEPT     := $(filter $(LEVEL),$(TOP) $(TOP)_wide)

ifneq ($(LEF_PINS_KEPT),)
LEF_PINS_REFERENCE := tests/lef/$(TOP)_2.0.pins
LEF_PINS_CHECK      = $(PYTHON) scripts/lef_pins.py --reference $(LEF_PINS_REFERENCE)
LEF_PINS_SOURCE    ?= $(if $(filter $(TOP),$(LEVEL)),views/$(LEVEL).lef,$(LEF_PINS_LEF))
else
LEF_PINS_PLAN      ?= $(FLOW_DIR)/1_2_pins.tcl
LEF_PINS_CHECK      = $(PYTHON) scripts/lef_pins.py --plan $(LEF_PINS_PLAN) --edge-layer $(PDN_EDGE_LAYER)
LEF_PINS_SOURCE    ?= $(LEF_PINS_LEF)
endif

# A supply fault of the level: the first M9 shape of VDD dropped against the
# reference list, or the first edge-to-edge strap of VDD on the edge layer
# cut 2.16 um short of its first edge.
ifneq ($(LEF_PINS_KEPT),)
LEF_PINS_SUPPLY_EDIT = awk '$$1 == "PIN" && $$2 == "VDD" {pin = 1} pin && $$1 == "LAYER" {m9 = ($$2 == "M9")} \
  pin && m9 && $$1 == "RECT" && !dropped {dropped = 1; next} $$1 == "END" && $$2 == "VDD" {pin = 0} {print}'
LEF_PINS_SUPPLY_FAULT := ^FAIL  lef_pins: missing +VDD .* M9
else
LEF_PINS_SUPPLY_EDIT = awk -v layer=$(PDN_EDGE_LAYER) '$$1 == "SIZE" {size[1] = $$2; size[2] = $$4} \
  $$1 == "PIN" && $$2 == "VDD" {pin = 1} pin && $$1 == "LAYER" {edge = ($$2 == layer); axis = (layer == "M8") ? 1 : 2} \
  pin && edge && $$1 == "RECT" && !cut && $$(axis + 1) == 0 && $$(axis + 3) == size[axis] {$$(axis + 1) = 2.16; cut = 1} \
  $$1 == "END" && $$2 == "VDD" {pin = 0} {print}'
LEF_PINS_SUPPLY_FAULT := ^FAIL  lef_pins: VDD $(PDN_EDGE_LAYER) strap .* stops 2.160 um short of the (west|south) edge
endif

.PHONY: check-lef-pins check-lef-pins-bad
check-lef-pins:
	$(LEF_PINS_CHECK) $(LEF_PINS_LEF)

# Bad copies of the level's abstract (the committed one for redhead_rlm, the
# built one otherwise): one pin moved east by one grid step (1 nm), the
# supply fault above, a statement the check does not know, and no file at all.
check-lef-pins-bad:
	@mkdir -p $(LEF_PINS_DIR)
	@[ -f $(LEF_PINS_SOURCE) ] || { echo "FAIL  no abstract to break: $(LEF_PINS_SOURCE) does not exist"; exit 1; }
	awk '$$1 == "PIN" && $$2 == "$(LEF_PINS_BAD_PIN)" {pin = 1} pin && $$1 == "RECT" {$$2 += 0.001; $$4 += 0.001} \
	  $$1 == "END" && $$2 == "$(LEF_PINS_BAD_PIN)" {pin = 0} {print}' $(LEF_PINS_SOURCE) > $(LEF_PINS_DIR)/moved.lef
	$(LEF_PINS_SUPPLY_EDIT) $(LEF_PINS_SOURCE) > $(LEF_PINS_DIR)/supply.lef
	sed '/^  PIN VSS$$/a\    SHAPE ABUTMENT ;' $(LEF_PINS_SOURCE) > $(LEF_PINS_DIR)/unknown.lef
	@for copy in moved supply unknown; do \
	  if cmp -s $(LEF_PINS_SOURCE) $(LEF_PINS_DIR)/$$copy.lef; then echo "FAIL  the bad copy $$copy was not made"; exit 1; fi; \
	done
	@$(call expect_failure,$(LEF_PINS_CHECK) $(LEF_PINS_DIR)/moved.lef,$(LEF_PINS_DIR)/moved.log,^FAIL  lef_pins: missing +$(subst [,\[,$(subst ],\],$(LEF_PINS_BAD_PIN))) )
	@$(call expect_failure,$(LEF_PINS_CHECK) $(LEF_PINS_DIR)/supply.lef,$(LEF_PINS_DIR)/supply.log,$(LEF_PINS_SUPPLY_FAULT))
	@$(call expect_failure,$(LEF_PINS_CHECK) $(LEF_PINS_DIR)/unknown.lef,$(LEF_PINS_DIR)/unknown.log,^FAIL  lef_pins: .* unparsed: SHAPE ABUTMENT)
	@$(call expect_failure,$(LEF_PINS_CHECK) $(LEF_PINS_DIR)/absent.lef,$(LEF_PINS_DIR)/absent.log,^FAIL  lef_pins: .*absent.lef does not exist)

# =============================================================================
# Layout stages rerun on content
# =============================================================================

# A scratch copy of the project holds a copy of the level's routed layout in
# the level's own layout folder, taken as built by make -t. Dry runs then
# must rerun nothing after every flow script and constraint file is touched,
# and exactly the stages from the clock tree on after a comment is added to
# the clock-tree script. The bad copy puts the hold stage back on file dates.
STAGE_STAMPS_DIR      = $(abspath $(CHECKS_DIR)/stage_stamps)
STAGE_STAMPS_LAYOUT  ?= $(FLOW_DIR)
STAGE_STAMPS_NETLIST ?= $(SYNTH_NETLIST)
STAGE_STAMPS_GOALS   := place-report cts finish views eco pictures
STAGE_STAMPS_CHANGE  := flow/cts.tcl
STAGE_STAMPS_RERUN   := 5_1_cts 5_2_scan_order 5_3_hold 5_cts 5_cts.report 6_1_groute 6_2_route 6_3_vt \
  $(if $(FLOW_ECO),6_4_1_eco_edit 6_4_2_eco_nets 6_4_eco) 6_final \
  6_final.gds 6_final.report views.gds views.abstract views.slow views.fast views.func_sdc views.shift_sdc \
  7_1_eco_edit 7_2_eco_nets 7_eco picture.routed

# $(call stage_stamps_run,folder,sed script)
stage_stamps_run = $(PYTHON) scripts/check_stage_stamps.py --source $(CURDIR) --layout $(STAGE_STAMPS_LAYOUT) \
  --netlist $(STAGE_STAMPS_NETLIST) --out $(1) --goals '$(STAGE_STAMPS_GOALS)' --change $(STAGE_STAMPS_CHANGE) \
  --level $(LEVEL) --layout-folder $(LEVEL_FLOW_DIR:$(BUILD)/%=build/%) --synth-folder $(SYNTH_DIR:$(BUILD)/%=build/%) \
  --expect '$(STAGE_STAMPS_RERUN)' $(if $(2),--edit "$$(grep -v '^#' $(2))")

.PHONY: check-stage-stamps check-stage-stamps-bad
check-stage-stamps:
	@$(call stage_stamps_run,$(STAGE_STAMPS_DIR)/good)
	@rm -rf $(STAGE_STAMPS_DIR)/good/project

check-stage-stamps-bad:
	@mkdir -p $(STAGE_STAMPS_DIR)
	@$(call expect_failure,$(call stage_stamps_run,$(STAGE_STAMPS_DIR)/bad,tests/stage_stamps/hold_by_date.sed), \
	  $(STAGE_STAMPS_DIR)/bad.log,^FAIL  stage_stamps: touching the flow scripts reruns .*5_3_hold)
	@rm -rf $(STAGE_STAMPS_DIR)/bad/project

# =============================================================================
# Digests of released netlists and layouts
# =============================================================================

# $(call digest_check,name,file,reference,what): the file's sha256 must be the
# one recorded in the reference file, on its one line that is not a comment.
digest_check = ( [ -f '$(3)' ] || { echo "FAIL  $(1): no reference digest for level $(LEVEL)$(if $(3), ($(3) is missing))"; exit 1; }; \
  [ -f $(2) ] || { echo "FAIL  $(1): $(2) does not exist"; exit 1; }; \
  expected=$$(grep -v '^\#' $(3) | awk 'NF == 2 {print $$1}'); \
  [ $$(echo "$$expected" | grep -cE '^[0-9a-f]{64}$$') = 1 ] || { echo "FAIL  $(1): no single digest in $(3)"; exit 1; }; \
  actual=$$(sha256sum $(2) | cut -c1-64); \
  if [ "$$actual" = "$$expected" ]; then echo "pass  $(1): $(2) is $(4) ($$actual)"; \
  else echo "FAIL  $(1): $(2) has sha256 $$actual, $(4) has $$expected"; exit 1; fi )

# The synthesized netlist of design.json must stay that of release 2.4, whose
# routed DEFs the digests of the levels hold. make signoff checks it before any layout
# starts. The bad input is the netlist with one character of a port name
# changed.
NETLIST_DIGEST_DIR        = $(BUILD)/checks/netlist_digest
NETLIST_DIGEST_NETLIST   := $(BUILD)/synth/$(TOP).v
NETLIST_DIGEST_REFERENCE := tests/layout/$(TOP)_2.4.netlist.sha256
NETLIST_DIGEST_RELEASE    = the netlist of release 2.4

.PHONY: check-netlist-digest check-netlist-digest-bad
check-netlist-digest:
	@$(call digest_check,netlist_digest,$(NETLIST_DIGEST_NETLIST),$(NETLIST_DIGEST_REFERENCE),$(NETLIST_DIGEST_RELEASE))

check-netlist-digest-bad:
	@mkdir -p $(NETLIST_DIGEST_DIR)
	@[ -f $(NETLIST_DIGEST_NETLIST) ] || { echo "FAIL  no netlist to break: $(NETLIST_DIGEST_NETLIST) does not exist"; exit 1; }
	sed '0,/^  input rst_n;$$/ s//  input rst_m;/' $(NETLIST_DIGEST_NETLIST) > $(NETLIST_DIGEST_DIR)/renamed.v
	@[ "$$(cmp -l $(NETLIST_DIGEST_NETLIST) $(NETLIST_DIGEST_DIR)/renamed.v | wc -l)" = 1 ] \
	  || { echo "FAIL  the bad copy does not differ in exactly one character"; exit 1; }
	@$(call expect_failure,$(call digest_check,netlist_digest,$(NETLIST_DIGEST_DIR)/renamed.v,$(NETLIST_DIGEST_REFERENCE),$(NETLIST_DIGEST_RELEASE)),$(NETLIST_DIGEST_DIR)/renamed.log,^FAIL  netlist_digest: .* has sha256)

# A level may hold its routed DEF to that of a release, byte for byte, by
# naming the reference in its settings (DEF_DIGEST_REFERENCE, a file
# tests/layout/LEVEL_RELEASE.sha256). The bad input is that DEF with one
# placement moved by one database unit.
DEF_DIGEST_DIR     = $(CHECKS_DIR)/def_digest
DEF_DIGEST_RELEASE = the routed DEF of release $(lastword $(subst _, ,$(basename $(notdir $(DEF_DIGEST_REFERENCE)))))

.PHONY: check-def-digest check-def-digest-bad
check-def-digest:
	@$(call digest_check,def_digest,$(ROUTED_DEF),$(DEF_DIGEST_REFERENCE),$(DEF_DIGEST_RELEASE))

check-def-digest-bad:
	@mkdir -p $(DEF_DIGEST_DIR)
	@[ -f $(ROUTED_DEF) ] || { echo "FAIL  no routed DEF to break: $(ROUTED_DEF) does not exist"; exit 1; }
	awk '!moved && match($$0, /PLACED \( -?[0-9]+ /) { split(substr($$0, RSTART, RLENGTH), place, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " place[3] + 1 " " substr($$0, RSTART + RLENGTH); moved = 1 } {print}' \
	  $(ROUTED_DEF) > $(DEF_DIGEST_DIR)/moved.def
	@if cmp -s $(ROUTED_DEF) $(DEF_DIGEST_DIR)/moved.def; then echo "FAIL  the bad copy was not made"; exit 1; fi
	@$(call expect_failure,$(call digest_check,def_digest,$(DEF_DIGEST_DIR)/moved.def,$(DEF_DIGEST_REFERENCE),$(DEF_DIGEST_RELEASE)),$(DEF_DIGEST_DIR)/moved.log,^FAIL  def_digest: .* has sha256)

# =============================================================================
# Static drop with the supply fed at the strap ends
# =============================================================================

# The parent of redhead_rlm_ns feeds the block only at the M8 strap ends on
# its west and east edges, and the 2% limit covers the drop in both levels.
# The block takes at most 1.5% of it at the planned 51 mW, which leaves the
# parent 0.5%. The bad input is the report with the VDD drop raised to 2%.
IR_EDGES_DIR    = $(CHECKS_DIR)/ir_edges
IR_EDGES_REPORT = $(FLOW_REPORTS)/6_final.edges.ir.rpt
IR_EDGES_CHECK  = $(PYTHON) scripts/check_ir_edges.py --max-pct 1.5

.PHONY: check-ir-edges check-ir-edges-bad
check-ir-edges: $(IR_EDGES_REPORT)
	$(IR_EDGES_CHECK) $(IR_EDGES_REPORT)

check-ir-edges-bad: $(IR_EDGES_REPORT)
	@mkdir -p $(IR_EDGES_DIR)
	awk '/^Net / {net = $$3} net == "VDD" && /^Percentage drop/ {$$0 = "Percentage drop  : 2.00 %"} {print}' \
	  $(IR_EDGES_REPORT) > $(IR_EDGES_DIR)/raised.rpt
	@if cmp -s $(IR_EDGES_REPORT) $(IR_EDGES_DIR)/raised.rpt; then echo "FAIL  the bad copy was not made"; exit 1; fi
	@$(call expect_failure,$(IR_EDGES_CHECK) $(IR_EDGES_DIR)/raised.rpt,$(IR_EDGES_DIR)/raised.log,^FAIL  ir_edges: VDD .* 2.00%)

# =============================================================================
# Mutant survivors and their proofs
# =============================================================================

# Every mutant that survives the bench in a sign-off run of the level's
# design file must be listed for that file in tests/mutants/survivors.csv,
# with a harness in the level's MUTANT_PROOFS. MUTANTS_RUN is the output
# folder of a sign-off run with the mutants check on this tree's RTL. The
# bad inputs are that run with its first caught mutant turned into a
# survivor, and the run as it stands judged with the first proof left out.
MUTANTS_RUN       ?= $(SIGNOFF_DIR)/$(LEVEL)
MUTANT_CHECK_DIR   = $(CHECKS_DIR)/mutant_proofs
MUTANT_CHECK       = $(PYTHON) scripts/check_mutant_proofs.py --design $(DESIGN_FILE) \
  --survivors tests/mutants/survivors.csv

.PHONY: check-mutant-proofs check-mutant-proofs-bad
check-mutant-proofs:
	@$(MUTANT_CHECK) --proofs "$(MUTANT_PROOFS)" --run $(MUTANTS_RUN)

check-mutant-proofs-bad:
	@rm -rf $(MUTANT_CHECK_DIR); mkdir -p $(MUTANT_CHECK_DIR)/survivor/mutants
	@[ -f $(MUTANTS_RUN)/report.json ] || { echo "FAIL  $(MUTANTS_RUN)/report.json does not exist"; exit 1; }
	cp $(MUTANTS_RUN)/report.json $(MUTANT_CHECK_DIR)/survivor/
	sed '0,/^\([0-9]*,[a-z]*\),caught,test=[a-z_]*,/s//\1,survived,,/' $(MUTANTS_RUN)/mutants/mutants.csv \
	  > $(MUTANT_CHECK_DIR)/survivor/mutants/mutants.csv
	@if cmp -s $(MUTANTS_RUN)/mutants/mutants.csv $(MUTANT_CHECK_DIR)/survivor/mutants/mutants.csv; then \
	  echo "FAIL  the bad copy was not made"; exit 1; fi
	@$(call expect_failure,$(MUTANT_CHECK) --proofs "$(MUTANT_PROOFS)" --run $(MUTANT_CHECK_DIR)/survivor, \
	  $(MUTANT_CHECK_DIR)/survivor.log,^FAIL  mutant_proofs: mutant [0-9]+ .* has no proof for)
	@$(call expect_failure,$(MUTANT_CHECK) --proofs "$(wordlist 2,99,$(MUTANT_PROOFS))" --run $(MUTANTS_RUN), \
	  $(MUTANT_CHECK_DIR)/proof_left_out.log,^FAIL  mutant_proofs: mutant [0-9]+ .* is proved by $(firstword $(MUTANT_PROOFS)))
