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
