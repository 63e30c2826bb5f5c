# ---------------------------------------------------------------------------
# Makefile
# Build of the Embrasure-CPR levels from RTL to GDS
# ---------------------------------------------------------------------------

THREADS ?= 4
LEVELS  ?= cpr_lane cpr_top

include tools/tools.mk
include tools/equivalence.mk

SHELL := /bin/bash
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all synth floorplan pdn place cts grt route final gds abstract equivalence signoff handoff pictures test lint sim sim-files FORCE

all: gds abstract

# ===========================================================================
# Kit
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_LIST      := LVT RVT SLVT

corner_libs   = $(filter-out %_FAKE.lib %_250407.lib.gz,$(foreach vt,$(VT_LIST),$(sort \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
SLOW_LIB_FILES    := $(call corner_libs,SS)
FAST_LIB_FILES    := $(call corner_libs,FF)
TYPICAL_LIB_FILES := $(call corner_libs,TT)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF    := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LYT  := $(PLATFORM_DIR)/KLayout/asap7.lyt
RC_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

-include macros/macros.mk

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan
# twin. The reset synchronizers keep the kit's flop with asynchronous clear.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ===========================================================================
# Levels
# ===========================================================================

RTL_FILES        ?= rtl/cpr_pkg.sv $(filter-out rtl/cpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_DIR          ?= constraints
SDC_INCLUDE_DIR  ?= /opt/signoff
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.1

# The delay-line SRAM follows the lane's width of 32N bits. A name among
# GENERATED_MACROS takes the views that macros.mk derives in build/macros.
LANE_SRAM ?= fakeram7_64x320

cpr_lane_MACROS     := $(LANE_SRAM)
cpr_lane_MODES      := func shift
cpr_lane_BOXES      :=
cpr_lane_CLOCKS     := clk
cpr_lane_PROOFS     := synth final

cpr_top_MACROS      := fakeram_256x64
cpr_top_MODES       := func half shift
cpr_top_BOXES       := cpr_lane
cpr_top_CLOCKS      := clk ring_clk
cpr_top_PROOFS      := synth final
cpr_top_BLOCK_LEFS  := build/cpr_lane/cpr_lane.lef
cpr_top_BLOCK_LIBS  := build/cpr_lane/cpr_lane.slow.lib
cpr_top_BLOCK_FAST  := build/cpr_lane/cpr_lane.fast.lib
cpr_top_BLOCK_TYP   := build/cpr_lane/cpr_lane.typical.lib
cpr_top_BLOCK_GDS   := build/cpr_lane/final.gds

# The generated SRAM and the lane have no layout of their own in the kit
cpr_lane_BLACK_BOXES = $(filter $(GENERATED_MACROS),$(cpr_lane_MACROS))
cpr_top_BLACK_BOXES  = $(cpr_lane_BLACK_BOXES) $(filter $(GENERATED_MACROS),$(cpr_top_MACROS))

macro_view = $(if $(filter $(1),$(GENERATED_MACROS)),$(MACRO_DIR)/$(1).$(2),$(3)/$(1).$(2))
sram_lefs  = $(foreach m,$($(1)_MACROS),$(call macro_view,$(m),lef,$(LEF_DIR)))
sram_libs  = $(foreach m,$($(1)_MACROS),$(call macro_view,$(m),lib,$(LIB_DIR)))
macro_lefs = $(call sram_lefs,$(1)) $($(1)_BLOCK_LEFS)
macro_libs = $(call sram_libs,$(1)) $($(1)_BLOCK_LIBS)
mode_sdc   = $(SDC_DIR)/$(1).$(2).sdc

# ===========================================================================
# Stage stamps
# ===========================================================================

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage reruns on content, never on file dates.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define logged
	@mkdir -p build/$*/logs
	@echo "$* $(1)"
	@( $(2) ) > build/$*/logs/$(1).log 2>&1 || { tail -n 40 build/$*/logs/$(1).log; exit 1; }
endef

level_env = \
	DESIGN_NAME=$* \
	FLOW_CONFIG=flow/$*.cfg \
	RESULTS_DIR=build/$* \
	REPORTS_DIR=build/$*/reports \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(THREADS) \
	TECH_LEF="$(TECH_LEF)" \
	SC_LEF="$(SC_LEF)" \
	LIB_FILES="$(SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" \
	MACRO_LEF_FILES="$(call macro_lefs,$*)" \
	MACRO_LIB_FILES="$(call macro_libs,$*)" \
	FAST_MACRO_LIB_FILES="$(call sram_libs,$*) $($*_BLOCK_FAST)" \
	TYPICAL_MACRO_LIB_FILES="$(call sram_libs,$*) $($*_BLOCK_TYP)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SDC_FILE=$(call mode_sdc,$*,func) \
	SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) \
	FLOW_HOOKS=$(PNR_HOOKS)

FLOW_COMMON  = flow/common.tcl flow/$*.cfg $(PNR_HOOKS) tools/tools.mk

# ===========================================================================
# Synthesis
# ===========================================================================

build/%/synth.stamp: $$(call sram_lefs,$$*) $$(call sram_libs,$$*) FORCE
	$(call update_stamp,$(RTL_FILES) $(call mode_sdc,$*,func) $(SYNTH_SCRIPT) tools/tools.mk flow/cell_report.py \
	  $(call sram_lefs,$*) $(call sram_libs,$*), \
	  $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $($*_BOXES) $($*_MACROS))

# Hardened blocks stay black boxes here, without their placed views
build/%/synth.v: build/%/synth.stamp
	$(call logged,synth,$(level_env) VERILOG_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$($*_BOXES)" \
	  MACRO_LEF_FILES="$(call sram_lefs,$*)" MACRO_LIB_FILES="$(call sram_libs,$*)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH_RUN))
	python3 flow/cell_report.py --netlist $@ --top $* --lef $(SC_LEF) $(call sram_lefs,$*) \
	  $(foreach box,$($*_BOXES),$(if $(wildcard build/$(box)/synth.v),--block $(box)=build/$(box)/synth.v)) \
	  > build/$*/reports/synth_cells.rst

# ===========================================================================
# Floorplan
# ===========================================================================

build/cpr_top/floorplan.stamp: build/cpr_lane/abstract.done

build/%/floorplan.stamp: build/%/synth.v FORCE
	$(call update_stamp,$< $(call mode_sdc,$*,func) $(call macro_lefs,$*) $(call macro_libs,$*) $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/floorplan.py flow/scan.tcl,$(DONT_USE_CELLS))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call logged,floorplan,$(level_env) NETLIST=build/$*/synth.v $(PNR_RUN) flow/floorplan.tcl)

# ===========================================================================
# Power grid
# ===========================================================================

build/%/pdn.stamp: build/%/floorplan.odb FORCE
	$(call update_stamp,$< $(FLOW_COMMON) flow/pdn.tcl flow/bumps.py,)

build/%/pdn.odb: build/%/pdn.stamp
	$(call logged,pdn,$(level_env) $(PNR_RUN) flow/pdn.tcl)

# Drop estimate of the floorplanned grid, which sized the M7 to M9 straps.
# It runs in the analyzer that sign-off runs, from the grid's DEF, because
# the router's own analysis spreads a block's current along its pins where
# sign-off takes it in at the middle and the west end of each pin, and read
# a third of sign-off's drop on the routed top of run r55.
IR_RUN := openroad -exit -no_init -no_splash -threads $(THREADS)

build/%/ir_estimate.done: build/%/pdn.odb flow/ir_estimate.tcl
	$(call logged,ir_estimate,$(level_env) $(IR_RUN) flow/ir_estimate.tcl)
	@grep -E '^ir:|IR drop|Worst|Average' build/$*/logs/ir_estimate.log || true
	@touch $@

# ===========================================================================
# Placement
# ===========================================================================

build/%/place.stamp: build/%/pdn.odb FORCE
	$(call update_stamp,$< $(wildcard $(foreach m,$($*_MODES),$(call mode_sdc,$*,$(m)))) $(FLOW_COMMON) \
	  flow/place.tcl flow/scan.tcl flow/spares.tcl,$($*_MODES))

build/%/place.odb: build/%/place.stamp
	$(call logged,place,$(level_env) $(PNR_RUN) flow/place.tcl)

# Reports of a stage, one run per mode. Modes whose constraints are not
# written yet are listed in the log and skipped.
define stage_reports
	@for mode in $($*_MODES); do \
	  sdc=$(call mode_sdc,$*,$$mode); \
	  if [ ! -f $$sdc ]; then echo "$* report $$mode skipped, $$sdc missing"; continue; fi; \
	  echo "$* report $(1) $$mode"; \
	  $(level_env) MODE=$$mode MODE_SDC=$$sdc STAGE=$(1) \
	    $(PNR_RUN) flow/report.tcl > build/$*/logs/report_$(1)_$$mode.log 2>&1 \
	    || { tail -n 40 build/$*/logs/report_$(1)_$$mode.log; exit 1; }; \
	done
	@touch $@
endef

build/%/reports.done: build/%/place.odb flow/report.tcl
	$(call stage_reports,place)

# ===========================================================================
# Clock tree
# ===========================================================================

build/%/cts.stamp: build/%/place.odb FORCE
	$(call update_stamp,$< $(FLOW_COMMON) flow/cts.tcl flow/scan.tcl flow/spares.tcl,)

build/%/cts.odb: build/%/cts.stamp
	$(call logged,cts,$(level_env) $(PNR_RUN) flow/cts.tcl)

build/%/cts_reports.done: build/%/cts.odb flow/report.tcl
	$(call stage_reports,cts)

# ===========================================================================
# Routing
# ===========================================================================

build/%/grt.stamp: build/%/cts.odb FORCE
	$(call update_stamp,$< $(FLOW_COMMON) flow/global_route.tcl,)

build/%/grt.odb: build/%/grt.stamp
	$(call logged,grt,$(level_env) $(PNR_RUN) flow/global_route.tcl)

build/%/grt_reports.done: build/%/grt.odb flow/report.tcl
	$(call stage_reports,grt)

build/%/route.stamp: build/%/grt.odb FORCE
	$(call update_stamp,$< $(FLOW_COMMON) flow/detail_route.tcl,)

build/%/route.odb: build/%/route.stamp
	$(call logged,route,$(level_env) $(PNR_RUN) flow/detail_route.tcl)

# ===========================================================================
# Final database and GDS
# ===========================================================================

# The last repairs are made on the routed database, and the changed nets
# are routed again.
build/%/eco.stamp: build/%/route.odb FORCE
	$(call update_stamp,$< $(FLOW_COMMON) flow/eco.tcl flow/hold_trim.tcl flow/hold_finish.tcl flow/extract.tcl,)

# A level that sets HOLD_TRIM_SETUP then gives up surplus hold buffers on
# its setup-critical paths, judged on the final extractor's parasitics.
# Every level ends with Vt recovery and hold repair on those parasitics.
build/%/eco.odb: build/%/eco.stamp
	$(call logged,eco,$(level_env) $(PNR_RUN) flow/eco.tcl)
	$(if $(call flow_setting,$*,HOLD_TRIM_SETUP),$(call logged,hold_trim,$(level_env) \
	  EXTRACT_COMMAND="$(EXTRACT_RUN)" $(PNR_RUN) flow/hold_trim.tcl))
	$(call logged,hold_finish,$(level_env) EXTRACT_COMMAND="$(EXTRACT_RUN)" $(PNR_RUN) flow/hold_finish.tcl)

build/%/final.stamp: build/%/eco.odb FORCE
	$(call update_stamp,$< $(FLOW_COMMON) flow/final.tcl flow/extract.tcl,)

# Parasitics come from the open extractor that sign-off uses, read from
# the final DEF (flow/extract.tcl).
EXTRACT_RUN := openroad -exit -no_init -no_splash -threads $(THREADS)

build/%/final.odb: build/%/final.stamp
	$(call logged,final,$(level_env) $(PNR_RUN) flow/final.tcl)
	$(call logged,extract,$(level_env) $(EXTRACT_RUN) flow/extract.tcl)

build/%/final_reports.done: build/%/final.odb flow/report.tcl
	$(call stage_reports,final)

GDS_RUN := klayout -zz -r flow/gds.py

build/%/gds.stamp: build/%/final.odb FORCE
	$(call update_stamp,$< flow/gds.py $($*_BLOCK_GDS),$(TECH_LYT) $(SC_GDS))

build/cpr_top/gds.stamp: build/cpr_lane/final.gds

build/%/final.gds: build/%/gds.stamp
	$(call logged,gds,$(GDS_RUN) -rd design=$* -rd def_file=build/$*/final.def -rd tech_file=$(TECH_LYT) \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(call macro_lefs,$*)" -rd gds_files="$(SC_GDS) $($*_BLOCK_GDS)" \
	  -rd black_boxes="$($*_BLACK_BOXES) $(filter-out $(GENERATED_MACROS),$($*_MACROS))" -rd out_file=$@)

# ===========================================================================
# Lane abstract
# ===========================================================================

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives every view the slow clock-to-output.
build/%/abstract.stamp: build/%/final.odb FORCE
	$(call update_stamp,$< $(call mode_sdc,$*,func) flow/abstract.tcl $(FLOW_COMMON),)

build/%/abstract.done: build/%/abstract.stamp
	$(call logged,abstract_slow,$(level_env) CORNER=slow $(PNR_RUN) flow/abstract.tcl)
	$(call logged,abstract_typical,$(level_env) CORNER=typical $(PNR_RUN) flow/abstract.tcl)
	$(call logged,abstract_fast,$(level_env) CORNER=fast $(PNR_RUN) flow/abstract.tcl)
	@touch $@

# ===========================================================================
# Equivalence
# ===========================================================================

# Inputs of a level's job
equivalence_inputs = --top $(1) --rtl $(RTL_FILES) --lib $(SLOW_LIB_FILES) $(call sram_libs,$(1)) \
  --blackbox $($(1)_BOXES) --clock $($(1)_CLOCKS) --stages build/$(1)/stages

# Value of a setting in a level's layout configuration
flow_setting = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1).cfg)

build/%/equivalence/synth_proof.stamp: build/%/synth.v FORCE
	$(call update_stamp,$< $(RTL_FILES) $(call sram_libs,$*) $(LEC_FILES),$($*_CLOCKS) $($*_BOXES) $(LEC_BUDGET))

build/%/equivalence/synth_proof.done: build/%/equivalence/synth_proof.stamp
	$(call logged,equivalence_synth,$(LEC_JOB) --title "synthesized netlist" $(call equivalence_inputs,$*) \
	  --netlist build/$*/synth.v --work build/$*/equivalence/synth --summary build/$*/equivalence/synth.txt)
	@touch $@

# The routed netlist is proved once the layout has been built from the
# present synthesis. Until then the check is skipped and says so, except in
# CI, where the lane is always routed first.
LAYOUT_STAGES     := floorplan pdn place cts grt route eco final
EQUIVALENCE_FINAL ?= $(if $(CI),required,current)

build/%/equivalence/final_proof.stamp: build/%/synth.v FORCE
	$(call update_stamp,$< $(wildcard build/$*/final.v $(foreach stage,$(LAYOUT_STAGES),build/$*/$(stage).stamp)) \
	  $(RTL_FILES) $(call sram_libs,$*) $(LEC_FILES) flow/$*.cfg,$($*_CLOCKS) $($*_BOXES) $(LEC_BUDGET) $(EQUIVALENCE_FINAL))

build/%/equivalence/final_proof.done: build/%/equivalence/final_proof.stamp
	$(call logged,equivalence_final,$(LEC_JOB) --title "routed netlist with scan" $(call equivalence_inputs,$*) \
	  --netlist build/$*/final.v --when $(EQUIVALENCE_FINAL) \
	  $(foreach stage,$(LAYOUT_STAGES),--layout build/$*/$(stage).stamp build/$*/$(stage).odb) \
	  --scan-enable $(call flow_setting,$*,SCAN_ENABLE) --remove-port $(call flow_setting,$*,SCAN_OUT) \
	  --work build/$*/equivalence/final --summary build/$*/equivalence/final.txt)
	@touch $@

build/%/equivalence/summary.txt: $$(foreach proof,$$($$*_PROOFS),build/$$*/equivalence/$$(proof)_proof.done)
	@cat $(foreach proof,$($*_PROOFS),build/$*/equivalence/$(proof).txt) > $@

equivalence: $(foreach level,$(LEVELS),build/$(level)/equivalence/summary.txt)
	@cat $^

# ===========================================================================
# Targets by stage
# ===========================================================================

synth:     $(foreach level,$(LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
pdn:       $(foreach level,$(LEVELS),build/$(level)/pdn.odb build/$(level)/ir_estimate.done)
place:     $(foreach level,$(LEVELS),build/$(level)/reports.done)
cts:       $(foreach level,$(LEVELS),build/$(level)/cts_reports.done)
grt:       $(foreach level,$(LEVELS),build/$(level)/grt_reports.done)
route:     $(foreach level,$(LEVELS),build/$(level)/route.odb)
final:     $(foreach level,$(LEVELS),build/$(level)/final_reports.done)
gds:       $(foreach level,$(LEVELS),build/$(level)/final.gds)
abstract:  build/cpr_lane/abstract.done

# ===========================================================================
# Sign-off and hand-off
# ===========================================================================

SIGNOFF_DIR ?= build/signoff

# Every level is rebuilt from the committed files at the thread count of the
# release's recorded hashes, and signed off lane first, since the top's
# check of its levels reads the lane's run. The project's own checks follow
# on the top. Every step runs, and any failure fails the target at the end.
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv,
# and --release applies the release bars.
SIGNOFF_FLAGS ?=
BASE_THREADS  := 8
OWN_CHECKS    := ci-isolation upf-check four-state scan-shift flat-timing equivalence path-regions \
                 $(foreach level,$(LEVELS),ci-floorplan-$(level))

signoff:
	$(MAKE) --no-print-directory THREADS=$(BASE_THREADS) gds abstract
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --out $(SIGNOFF_DIR)/$$level $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; failed=1; }; \
	done; \
	test $$failed -eq 0

HANDOFF_DIR     ?= build/handoff
HANDOFF_RUN     ?= $(shell git describe --always --dirty 2>/dev/null || echo unversioned)
HANDOFF_CORNERS := slow typical fast

# The kit's extraction rules hold one process corner, so every corner's
# SPEF is the flow's final extraction.
define handoff_spef
	@mkdir -p $(1)/$*/handoff
	for corner in $(HANDOFF_CORNERS); do cp $(1)/$*/final.spef $(1)/$*/handoff/$*.$$corner.spef; done
	@touch $@
endef

build/%/handoff/spef.done: build/%/final.odb
	$(call handoff_spef,build)

# Each mode's SDC is read on the routed level with the tree declared, and its
# port budgets are written out against a reference pin, one file a corner.
# The written SDC is then read alone and must give the same port slack.
handoff_sdc_inputs = $(foreach mode,$($(1)_MODES),$(call mode_sdc,$(1),$(mode))) $(SDC_DIR)/$(1).common.sdc

# Folder of the level's results, and the variable that holds its settings
define handoff_sdc
	@mkdir -p $(1)/$*/handoff $(1)/$*/logs
	@for mode in $($*_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    base=$(1)/$*/handoff/$*.$$mode.$$corner; \
	    log=$(1)/$*/logs/handoff_sdc_$${mode}_$$corner; \
	    echo "$* handoff sdc $$mode $$corner"; \
	    $($(2)) CORNER=$$corner READ_SDC=$(call mode_sdc,$*,$$mode) WRITE_SDC=$$base.sdc \
	      PORT_SLACK=$$base.source.tsv $(PNR_RUN) flow/handoff_sdc.tcl > $$log.log 2>&1 \
	      || { tail -n 20 $$log.log; exit 1; }; \
	    $($(2)) CORNER=$$corner READ_SDC=$$base.sdc PORT_SLACK=$$base.resolved.tsv \
	      $(PNR_RUN) flow/handoff_sdc.tcl > $$log.resolved.log 2>&1 \
	      || { tail -n 20 $$log.resolved.log; exit 1; }; \
	    python3 scripts/compare_port_slack.py --source $$base.source.tsv --resolved $$base.resolved.tsv \
	      --sdc $$base.sdc || exit 1; \
	  done; \
	done
	@touch $@
endef

build/%/handoff/sdc.done: build/%/final.odb flow/handoff_sdc.tcl \
                          scripts/compare_port_slack.py $$(call handoff_sdc_inputs,$$*)
	$(call handoff_sdc,build,level_env)

# Views for chip integration, listed with their level, mode, corner and run
# in manifest.csv. The power intent is handed off only once it agrees with
# the routed top.
handoff: gds abstract upf-check $(foreach level,$(LEVELS),build/$(level)/handoff/spef.done build/$(level)/handoff/sdc.done)
	python3 scripts/handoff.py --build build --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  --block-modes $(cpr_lane_MODES) --top-modes $(cpr_top_MODES)

# Outline, pin and bump tables of the integration notes, from the routed
# levels and the run named by HANDOFF_RUN
integration-tables: build/cpr_top/final.odb build/cpr_lane/abstract.done build/cpr_top/handoff/sdc.done
	python3 scripts/integration_tables.py --top-def build/cpr_top/final.def --lane-def build/cpr_lane/final.def \
	  --lane-lef build/cpr_lane/cpr_lane.lef --lef $(sort $(call sram_lefs,cpr_top) $(call sram_lefs,cpr_lane)) \
	  --bumps build/cpr_top/feeds.tsv --switched $(call flow_setting,cpr_top,SWITCHED_BLOCKS) \
	  --port-slack $(foreach corner,slow fast,build/cpr_top/handoff/cpr_top.func.$(corner).source.tsv) \
	  --run $(HANDOFF_RUN) --out doc/integration_tables.rst

# The top's worst setup ends by start and end region. Neither a scan output
# nor the core reset synchronizer may start or end one of the 100 worst.
path-regions: build/cpr_top/final_reports.done build/cpr_lane/abstract.done
	@for mode in func half; do \
	  echo "== $$mode"; \
	  python3 scripts/path_regions.py --def build/cpr_top/final.def --lane-lef build/cpr_lane/cpr_lane.lef \
	    --paths build/cpr_top/reports/final_$$mode.paths.tsv --count 100 --forbid '^scan_out' 'u_core_reset_sync' || exit 1; \
	done

# Timing exceptions of the top with the endpoints that sign-off found under
# each, from the last whole sign-off run of the top
exception-table:
	python3 scripts/exception_table.py --timing build/signoff/cpr_top/timing --modes $(cpr_top_MODES) \
	  --run $(HANDOFF_RUN) --commit $(shell git rev-parse --short HEAD) --out doc/constraints_exceptions.rst

# A copy of the lane's resolved SDC with the sym_data budget cut to 100 ps
# must give other port slack, so this target passes only when it does.
HANDOFF_BAD_SDC := build/cpr_lane/handoff/bad/cpr_lane.func.slow.sdc

handoff-sdc-check-bad: build/cpr_lane/handoff/sdc.done
	@mkdir -p $(dir $(HANDOFF_BAD_SDC))
	@sed -E '/sym_data/ s/^set_input_delay [0-9.]+ (.*-max )/set_input_delay 100.0 \1/' \
	  build/cpr_lane/handoff/cpr_lane.func.slow.sdc > $(HANDOFF_BAD_SDC)
	@$(MAKE) --no-print-directory study-cpr_lane STUDY_STAGE=final CORNER=slow READ_SDC=$(HANDOFF_BAD_SDC) \
	  SCRIPT=flow/handoff_sdc.tcl PORT_SLACK=$(HANDOFF_BAD_SDC:.sdc=.resolved.tsv) \
	  > $(dir $(HANDOFF_BAD_SDC))handoff_sdc.log 2>&1 \
	  || { tail -n 20 $(dir $(HANDOFF_BAD_SDC))handoff_sdc.log; exit 1; }
	@if python3 scripts/compare_port_slack.py --source build/cpr_lane/handoff/cpr_lane.func.slow.source.tsv \
	    --resolved $(HANDOFF_BAD_SDC:.sdc=.resolved.tsv) --sdc $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD_SDC:.sdc=.txt); then \
	  cat $(HANDOFF_BAD_SDC:.sdc=.txt); echo "the comparison passed $(HANDOFF_BAD_SDC)"; exit 1; \
	elif grep -q "FAIL cpr_lane.func.slow.sdc: sym_data setup_ps" $(HANDOFF_BAD_SDC:.sdc=.txt); then \
	  cat $(HANDOFF_BAD_SDC:.sdc=.txt); echo "the comparison failed $(HANDOFF_BAD_SDC) on sym_data, as it must"; \
	else \
	  echo "the comparison failed $(HANDOFF_BAD_SDC) without the sym_data difference"; exit 1; \
	fi

# ===========================================================================
# Power intent
# ===========================================================================

UPF_LEVEL := cpr_top
UPF_FILE  ?= upf/$(UPF_LEVEL).upf
UPF_BAD   := tests/cases/bad_upf_clamp.upf

# The layout tool reads the intent on the routed top, and its domains, supply
# nets and isolation strategies are compared with the netlist.
build/%/upf_check.rpt: build/%/final.odb FORCE
	$(call logged,upf_check,$(level_env) UPF_FILE=$(UPF_FILE) UPF_REPORT=$@ $(PNR_RUN) flow/upf_check.tcl)
	@tail -n 1 $@

upf-check: build/$(UPF_LEVEL)/upf_check.rpt

# The check must find lane 3's scan clamps outside every strategy of this
# intent, so this target passes only when it does.
build/%/upf_check_bad.rpt: build/%/final.odb FORCE
	@mkdir -p build/$*/logs
	@if $(level_env) UPF_FILE=$(UPF_BAD) UPF_REPORT=$@ $(PNR_RUN) flow/upf_check.tcl \
	    > build/$*/logs/upf_check_bad.log 2>&1; then \
	  echo "the UPF check passed $(UPF_BAD)"; exit 1; \
	elif grep -q "not covered by any isolation strategy: u_lane3/scan_out" $@; then \
	  echo "the UPF check failed $(UPF_BAD) on lane 3's scan clamps, as it must"; \
	else \
	  tail -n 20 build/$*/logs/upf_check_bad.log; echo "the UPF check stopped on $(UPF_BAD) without that finding"; exit 1; \
	fi

upf-check-bad: build/$(UPF_LEVEL)/upf_check_bad.rpt

.PHONY: handoff-sdc-check-bad integration-tables exception-table path-regions upf-check upf-check-bad

# ===========================================================================
# Pictures
# ===========================================================================

PICTURE_RUN   := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
PICTURE_WIDTH ?= 800

pictures: $(foreach level,$(LEVELS),build/pictures/$(level)_place.png build/pictures/$(level)_final.png)

build/pictures/%_place.png: build/%/place.odb
	@mkdir -p $(@D)
	$(call logged,picture,$(level_env) LAYOUT_DEF=build/$*/place.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_RUN) flow/picture.tcl)

build/pictures/%_final.png: build/%/final.odb
	@mkdir -p $(@D)
	$(call logged,picture_final,$(level_env) LAYOUT_DEF=build/$*/final.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_RUN) flow/picture.tcl)

# ===========================================================================
# Tests
# ===========================================================================

TB_DIR      ?= build/tb
TB_FILES    := tb/cpr_tb_regulator.sv tb/cpr_tb.sv
TB_TOP      ?= cpr_tb
TB_TESTS    ?= workload loop half rate gaps reset sweep overflow rail ring accept test_mode
SEED        ?= 1
MODEL_FILES ?= $(sort $(wildcard macros/*.v)) $(wildcard tb/models/kit_cells.v)

test: lint sim

lint:
	verilator --lint-only -Wall --top-module cpr_top $(RTL_FILES) $(MODEL_FILES)

# Each run of the testbench must end with its pass line
.NOTPARALLEL: sim
sim: $(TB_TESTS:%=sim-%)

sim-files:
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) > $(TB_DIR)/files.f

$(TB_TESTS:%=sim-%): sim-%: sim-files
	@echo "sim $*"
	@$(SIM_RUN) $(SIM_OPTIONS) -f $(TB_DIR)/files.f --top $(TB_TOP) --seed $(SEED) +test=$* \
	  > $(TB_DIR)/$*.log 2>&1 && [ "$$(tail -n 1 $(TB_DIR)/$*.log)" = "BENCH PASS" ] \
	  || { tail -n 20 $(TB_DIR)/$*.log; echo "sim $* failed"; exit 1; }

FORCE:

# ===========================================================================
# Continuous integration
# ===========================================================================

-include ci.mk
include eco/eco.mk

# ===========================================================================
# Study of a saved stage
# ===========================================================================

# Runs SCRIPT on a level's settings, such as make study-cpr_top
# SCRIPT=paths.tcl STUDY_STAGE=place STUDY_MODE=func
STUDY_STAGE ?= place
STUDY_MODE  ?= func
study-%:
	$(level_env) STAGE=$(STUDY_STAGE) MODE=$(STUDY_MODE) MODE_SDC=$(call mode_sdc,$*,$(STUDY_MODE)) $(PNR_RUN) $(SCRIPT)

# ===========================================================================
# Flat timing
# ===========================================================================

# The routed top is timed with every lane's routed netlist and parasitics in
# place of the lane's timing view, one session per mode and corner.
# FLAT_BUILD can name a saved copy of the levels' folders.
FLAT_BUILD     ?= build
FLAT_DIR       ?= build/flat_timing
FLAT_LEVEL     := cpr_top
FLAT_BLOCK     := cpr_lane
FLAT_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_CORNERS   := slow fast
FLAT_STAGE     := final

flat_view      = $(FLAT_BUILD)/$(1)/$(FLAT_STAGE).$(2)
flat_netlists  = $(call flat_view,$(FLAT_LEVEL),v) $(call flat_view,$(FLAT_BLOCK),v)
flat_spefs     = $(call flat_view,$(FLAT_LEVEL),spef) $(call flat_view,$(FLAT_BLOCK),spef)
flat_sdcs      = $(foreach mode,$($(FLAT_LEVEL)_MODES),$(call mode_sdc,$(FLAT_LEVEL),$(mode)))
flat_libs      = $(sort $(call sram_libs,$(FLAT_LEVEL)) $(call sram_libs,$(FLAT_BLOCK)))

# The SRAM views of both levels take the place of the lane's timing view,
# which level_env names.
flat_env = \
	MACRO_LIB_FILES="$(flat_libs)" \
	FAST_MACRO_LIB_FILES="$(flat_libs)" \
	TOP_NETLIST=$(call flat_view,$(FLAT_LEVEL),v) \
	BLOCK_NETLIST=$(call flat_view,$(FLAT_BLOCK),v) \
	TOP_SPEF=$(call flat_view,$(FLAT_LEVEL),spef) \
	BLOCK_SPEF=$(call flat_view,$(FLAT_BLOCK),spef) \
	FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	FLAT_DIR=$(FLAT_DIR)

# A missing input stops the target here, since it never rebuilds a layout
$(FLAT_DIR)/%.stamp: FORCE
	@for file in $(flat_netlists) $(flat_spefs) $(flat_sdcs) $(flat_libs) $(SLOW_LIB_FILES) $(FAST_LIB_FILES); do \
	  [ -s $$file ] || { echo "$* flat timing: $$file is missing"; exit 1; }; \
	done
	$(call update_stamp,$(flat_netlists) $(flat_spefs) $(flat_sdcs) $(flat_libs) $(FLOW_COMMON) \
	  $(SDC_DIR)/$*.common.sdc flow/flat_timing.tcl,$(FLAT_INSTANCES) $(FLAT_CORNERS))

$(FLAT_DIR)/%.done: $(FLAT_DIR)/%.stamp
	@mkdir -p $(FLAT_DIR)/logs
	@for mode in $($*_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "$* flat timing $$mode $$corner"; \
	    $(level_env) $(flat_env) MODE=$$mode MODE_SDC=$(call mode_sdc,$*,$$mode) CORNER=$$corner \
	      $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/logs/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(FLAT_DIR)/logs/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@touch $@

# Negative slack fails the target unless signoff/pending lists it
flat-timing: $(FLAT_DIR)/$(FLAT_LEVEL).done
	python3 scripts/flat_timing_summary.py --level $(FLAT_LEVEL) --modes $($(FLAT_LEVEL)_MODES) \
	  --corners $(FLAT_CORNERS) --runs $(FLAT_DIR) --flow-reports $(FLAT_BUILD)/$(FLAT_LEVEL)/reports \
	  --stage $(FLAT_STAGE) --netlist $(call flat_view,$(FLAT_LEVEL),v) --pending signoff/pending

.PHONY: flat-timing
