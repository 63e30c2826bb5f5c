# ---------------------------------------------------------------------------
# eco.mk
# Late changes to the routed top of a frozen release
# ---------------------------------------------------------------------------

ECO_NAME    ?= noise_defaults
ECO_DIR     := eco/$(ECO_NAME)
ECO_ROOT    := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_ROOT)/src
ECO_TOP     := $(ECO_ROOT)/cpr_top

.PHONY: eco-src eco-sim

# ===========================================================================
# Patched sources
# ===========================================================================

# RTL, testbench, vectors and model are copied and patched under build/, so
# the frozen release keeps building from the committed files.
ECO_COPIED  := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/*.v tests/*.py tests/cases/* model/*.py)) design.json
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

$(ECO_SRC)/patched.stamp: FORCE
	$(call update_stamp,$(ECO_COPIED) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_NAME))

$(ECO_SRC)/design.json: $(ECO_SRC)/patched.stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/model
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --quiet < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $@

eco-src: $(ECO_SRC)/design.json

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB_FILES  = $(addprefix $(ECO_SRC)/,$(TB_FILES))
ECO_SIM_ARGS  = +cases=$(ECO_SRC)/tests/cases/

# Runs of the patched testbench on the patched RTL
eco-sim: eco-src
	$(MAKE) --no-print-directory sim RTL_FILES="$(ECO_RTL_FILES)" TB_FILES="$(ECO_TB_FILES)" \
	  TB_DIR=$(ECO_ROOT)/tb SIM_OPTIONS="$(SIM_OPTIONS) $(ECO_SIM_ARGS)"
