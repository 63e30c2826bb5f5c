# ---------------------------------------------------------------------------
# eco.mk
# Late changes to the routed top of a frozen release
# ---------------------------------------------------------------------------

# Each ECO has its folder eco/NAME (rtl.patch, an optional tb.patch,
# eco.tcl, settings.cfg) and its configuration signoff/cpr_top_NAME.toml.
# No ECO is named by default: the release is built from its RTL.
ECO_NAME    ?=
ECO_DIR     := eco/$(ECO_NAME)
ECO_ROOT    := build/eco/$(ECO_NAME)
ECO_SRC     := $(ECO_ROOT)/src
ECO_TOP     := $(ECO_ROOT)/cpr_top
ECO_CONFIG  := cpr_top_$(ECO_NAME)

.PHONY: eco-src eco-sim

include eco/base.mk

ECO_TARGETS := eco-src eco-sim eco-layout eco-checks eco-handoff eco-picture

ifeq ($(ECO_NAME),)

.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS):
	@echo "eco: no ECO is named; run make $@ ECO_NAME=NAME with the ECO's files in eco/NAME"; exit 1

else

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

# ===========================================================================
# Layout
# ===========================================================================

# The ECO edits the routed top of the frozen release, rebuilt at eight
# threads so that it equals the recorded base.
ECO_START := build/cpr_top/final.odb

define eco_logged
	@mkdir -p $(ECO_ROOT)/$*/logs
	@echo "eco $* $(1)"
	@( $(2) ) > $(ECO_ROOT)/$*/logs/$(1).log 2>&1 || { tail -n 40 $(ECO_ROOT)/$*/logs/$(1).log; exit 1; }
endef

eco_env = $(level_env) RESULTS_DIR=$(ECO_ROOT)/$* REPORTS_DIR=$(ECO_ROOT)/$*/reports \
	ECO_START_DB=$(ECO_START) ECO_SETTINGS=$(ECO_DIR)/settings.cfg

# The start check passes before the edit, or the ECO stops there
$(ECO_TOP)/eco.stamp: $(ECO_ROOT)/%/eco.stamp: $(BASE_ROOT)/base_check.txt FORCE
	$(call update_stamp,$(BASE_ROOT)/base_check.txt $(BASE_MANIFEST) $(ECO_DIR)/eco.tcl \
	  $(ECO_DIR)/settings.cfg $(FLOW_COMMON),$(ECO_START))

$(ECO_TOP)/eco.odb: $(ECO_ROOT)/%/eco.odb: $(ECO_ROOT)/%/eco.stamp
	$(call eco_logged,eco,$(eco_env) $(PNR_RUN) $(ECO_DIR)/eco.tcl)

# The flow's own final step, extraction and reports run on the edited top
$(ECO_TOP)/final.odb: $(ECO_ROOT)/%/final.odb: $(ECO_ROOT)/%/eco.odb flow/final.tcl flow/extract.tcl
	$(call eco_logged,final,$(eco_env) $(PNR_RUN) flow/final.tcl)
	$(call eco_logged,extract,$(eco_env) $(EXTRACT_RUN) flow/extract.tcl)

$(ECO_TOP)/final_reports.done: $(ECO_ROOT)/%/final_reports.done: $(ECO_ROOT)/%/final.odb flow/report.tcl
	@for mode in $($*_MODES); do \
	  echo "eco $* report final $$mode"; \
	  $(eco_env) MODE=$$mode MODE_SDC=$(call mode_sdc,$*,$$mode) STAGE=final \
	    $(PNR_RUN) flow/report.tcl > $(ECO_ROOT)/$*/logs/report_final_$$mode.log 2>&1 \
	    || { tail -n 40 $(ECO_ROOT)/$*/logs/report_final_$$mode.log; exit 1; }; \
	done
	@touch $@

# Merged with the lane of the frozen release, and written without dates so
# that a rebuild of the ECO repeats its GDS byte for byte
$(ECO_TOP)/final.gds: $(ECO_ROOT)/%/final.gds: $(ECO_ROOT)/%/final.odb flow/gds.py scripts/gds_dateless.py $$($$*_BLOCK_GDS)
	$(call eco_logged,gds,$(GDS_RUN) -rd design=$* -rd def_file=$(ECO_ROOT)/$*/final.def -rd tech_file=$(TECH_LYT) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$*)" -rd gds_files="$(SC_GDS) $($*_BLOCK_GDS)" \
	  -rd black_boxes="$($*_BLACK_BOXES) $(filter-out $(GENERATED_MACROS),$($*_MACROS))" -rd out_file=$@.dated \
	  && klayout -zz -r scripts/gds_dateless.py -rd in_file=$@.dated -rd out_file=$@ && rm -f $@.dated)

# ===========================================================================
# Synthesis of the patched RTL
# ===========================================================================

# Equivalence proves the edited netlist against this netlist, so the hand
# edit is proved and not only simulated. It is never laid out.
$(ECO_TOP)/synth.stamp: $(ECO_ROOT)/%/synth.stamp: $(ECO_SRC)/design.json $$(call sram_lefs,$$*) $$(call sram_libs,$$*) FORCE
	$(call update_stamp,$(ECO_RTL_FILES) $(call mode_sdc,$*,func) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(call sram_lefs,$*) $(call sram_libs,$*), \
	  $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $($*_BOXES) $($*_MACROS))

$(ECO_TOP)/synth.v: $(ECO_ROOT)/%/synth.v: $(ECO_ROOT)/%/synth.stamp
	$(call eco_logged,synth,$(eco_env) VERILOG_FILES="$(ECO_RTL_FILES)" SYNTH_BLACKBOXES="$($*_BOXES)" \
	  MACRO_LEF_FILES="$(call sram_lefs,$*)" MACRO_LIB_FILES="$(call sram_libs,$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH_RUN))

# The lane of the frozen release stands beside the edited top, so that the
# project's own checks find both levels in one folder.
$(ECO_ROOT)/cpr_lane:
	@mkdir -p $(ECO_ROOT)
	ln -sfn ../../cpr_lane $@

eco-layout: $(ECO_TOP)/synth.v $(ECO_TOP)/final_reports.done $(ECO_TOP)/final.gds $(ECO_ROOT)/cpr_lane

.PHONY: eco-layout

# ===========================================================================
# Own checks on the edited top
# ===========================================================================

# The same checks as for the frozen release, each on the ECO's database and
# netlists with the lane of the frozen release, and on its patched RTL and bench
ECO_CHECKS := eco-isolation eco-upf-check eco-four-state eco-scan-shift eco-flat-timing \
              eco-path-regions eco-floorplan

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks:
	@failed=0; \
	for step in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; failed=1; }; \
	done; \
	test $$failed -eq 0

eco-isolation: eco-layout
	python3 scripts/check_isolation.py --strict --netlist $(ECO_TOP)/synth.v --block-lef build/cpr_lane/cpr_lane.lef
	python3 scripts/check_isolation.py --strict --netlist $(ECO_TOP)/final.v --block-lef build/cpr_lane/cpr_lane.lef

$(ECO_TOP)/upf_check.rpt: $(ECO_ROOT)/%/upf_check.rpt: $(ECO_ROOT)/%/final.odb $(UPF_FILE) flow/upf_check.tcl
	$(call eco_logged,upf_check,$(eco_env) UPF_FILE=$(UPF_FILE) UPF_REPORT=$@ $(PNR_RUN) flow/upf_check.tcl)
	@tail -n 1 $@

eco-upf-check: $(ECO_TOP)/upf_check.rpt

eco-four-state: eco-src
	$(MAKE) --no-print-directory four-state RTL_FILES="$(ECO_RTL_FILES)" FOUR_STATE_DIR=$(ECO_ROOT)/four_state \
	  FOUR_STATE_TB="$(addprefix $(ECO_SRC)/,$(FOUR_STATE_TB))" FOUR_STATE_PERIOD="$(FOUR_STATE_PERIOD) $(ECO_SIM_ARGS)"

eco-scan-shift: eco-layout
	$(MAKE) --no-print-directory scan-shift-cpr_top SCAN_SHIFT_BUILD=$(ECO_ROOT) SCAN_SHIFT_DIR=$(ECO_ROOT)/scan_shift

eco-flat-timing: eco-layout
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(ECO_ROOT) FLAT_DIR=$(ECO_ROOT)/flat_timing

eco-path-regions: eco-layout
	@for mode in func half; do \
	  echo "== $$mode"; \
	  python3 scripts/path_regions.py --def $(ECO_TOP)/final.def --lane-lef build/cpr_lane/cpr_lane.lef \
	    --paths $(ECO_TOP)/reports/final_$$mode.paths.tsv --count 100 --forbid '^scan_out' 'u_core_reset_sync' || exit 1; \
	done

eco-floorplan: eco-layout
	python3 scripts/check_floorplan.py --level cpr_top --def $(ECO_TOP)/final.def \
	  --lef $(call floorplan_lefs,cpr_top) --settings flow/cpr_top.cfg --netlist $(ECO_TOP)/synth.v \
	  --lane-def build/cpr_lane/final.def --bumps build/cpr_top/feeds.tsv

# ===========================================================================
# Hand-off
# ===========================================================================

# The views of the edited release: its top with the lane of the frozen release,
# listed with their level, mode, corner and run in manifest.csv. The bump
# sites are the frozen grid's.
$(ECO_TOP)/feeds.tsv: build/cpr_top/feeds.tsv
	cp $< $@

$(ECO_TOP)/handoff/spef.done: $(ECO_ROOT)/%/handoff/spef.done: $(ECO_ROOT)/%/final.odb
	$(call handoff_spef,$(ECO_ROOT))

$(ECO_TOP)/handoff/sdc.done: $(ECO_ROOT)/%/handoff/sdc.done: $(ECO_ROOT)/%/final.odb flow/handoff_sdc.tcl \
                             scripts/compare_port_slack.py $$(call handoff_sdc_inputs,$$*)
	$(call handoff_sdc,$(ECO_ROOT),eco_env)

eco-handoff: eco-layout eco-upf-check $(ECO_TOP)/feeds.tsv build/cpr_lane/handoff/spef.done build/cpr_lane/handoff/sdc.done \
         $(ECO_TOP)/handoff/spef.done $(ECO_TOP)/handoff/sdc.done
	python3 scripts/handoff.py --build $(ECO_ROOT) --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  --block-modes $(cpr_lane_MODES) --top-modes $(cpr_top_MODES)

# ===========================================================================
# Picture
# ===========================================================================

build/pictures/$(ECO_CONFIG)_final.png: $(ECO_TOP)/final.odb flow/picture.tcl
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" MACRO_LEF_FILES="$(call macro_lefs,cpr_top)" \
	  LAYOUT_DEF=$(ECO_TOP)/final.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_RUN) flow/picture.tcl > $(ECO_TOP)/logs/picture_final.log 2>&1

eco-picture: build/pictures/$(ECO_CONFIG)_final.png

.PHONY: eco-picture

endif
