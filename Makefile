# ---------------------------------------------------------------------------
# Makefile
# Build of the Embrasure-CPR levels from RTL to placement
# ---------------------------------------------------------------------------

THREADS ?= 4
LEVELS  ?= cpr_lane cpr_top

include tools/tools.mk

SHELL := /bin/bash
.SECONDARY:
.PHONY: all synth floorplan place abstract pictures test lint sim FORCE

all: place

# ===========================================================================
# Kit
# ===========================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VT_LIST      := LVT RVT SLVT

corner_libs   = $(filter-out %_FAKE.lib,$(foreach vt,$(VT_LIST),$(sort \
                $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))))
SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF   := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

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

cpr_lane_MACROS    := fakeram7_64x256
cpr_lane_MODES     := func shift
cpr_lane_BOXES     :=

cpr_top_MACROS     := fakeram_256x64
cpr_top_MODES      := func half shift
cpr_top_BOXES      := cpr_lane
cpr_top_BLOCK_LEFS := build/cpr_lane/cpr_lane.lef
cpr_top_BLOCK_LIBS := build/cpr_lane/cpr_lane.slow.lib

sram_lefs  = $(foreach m,$($(1)_MACROS),$(LEF_DIR)/$(m).lef)
sram_libs  = $(foreach m,$($(1)_MACROS),$(LIB_DIR)/$(m).lib)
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
	MACRO_LEF_FILES="$(call macro_lefs,$*)" \
	MACRO_LIB_FILES="$(call macro_libs,$*)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SDC_FILE=$(call mode_sdc,$*,func) \
	SDC_INCLUDE_DIR=$(SDC_INCLUDE_DIR) \
	FLOW_HOOKS=$(PNR_HOOKS)

FLOW_COMMON  = flow/common.tcl flow/$*.cfg $(PNR_HOOKS) tools/tools.mk

# ===========================================================================
# Synthesis
# ===========================================================================

build/%/synth.stamp: FORCE
	$(call update_stamp,$(RTL_FILES) $(call mode_sdc,$*,func) $(SYNTH_SCRIPT) tools/tools.mk flow/cell_report.py, \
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
	$(call update_stamp,$< $(call mode_sdc,$*,func) $($*_BLOCK_LEFS) $($*_BLOCK_LIBS) $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl flow/scan.tcl,$(DONT_USE_CELLS))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call logged,floorplan,$(level_env) NETLIST=build/$*/synth.v $(PNR_RUN) flow/floorplan.tcl)

# ===========================================================================
# Placement
# ===========================================================================

build/%/place.stamp: build/%/floorplan.odb FORCE
	$(call update_stamp,$< $(wildcard $(foreach m,$($*_MODES),$(call mode_sdc,$*,$(m)))) $(FLOW_COMMON) \
	  flow/place.tcl flow/scan.tcl flow/report.tcl,$($*_MODES))

build/%/place.odb: build/%/place.stamp
	$(call logged,place,$(level_env) $(PNR_RUN) flow/place.tcl)

# Modes whose constraints are not written yet are listed in the log and skipped.
build/%/reports.done: build/%/place.odb
	@for mode in $($*_MODES); do \
	  sdc=$(call mode_sdc,$*,$$mode); \
	  if [ ! -f $$sdc ]; then echo "$* report $$mode skipped, $$sdc missing"; continue; fi; \
	  echo "$* report $$mode"; \
	  $(level_env) MODE=$$mode MODE_SDC=$$sdc STAGE=place \
	    $(PNR_RUN) flow/report.tcl > build/$*/logs/report_$$mode.log 2>&1 \
	    || { tail -n 40 build/$*/logs/report_$$mode.log; exit 1; }; \
	done
	@touch $@

# ===========================================================================
# Lane abstract
# ===========================================================================

build/%/abstract.stamp: build/%/place.odb FORCE
	$(call update_stamp,$< $(call mode_sdc,$*,func) flow/abstract.tcl $(FLOW_COMMON),)

build/%/abstract.done: build/%/abstract.stamp
	$(call logged,abstract_slow,$(level_env) CORNER=slow $(PNR_RUN) flow/abstract.tcl)
	$(call logged,abstract_fast,$(level_env) CORNER=fast $(PNR_RUN) flow/abstract.tcl)
	@touch $@

# ===========================================================================
# Targets by stage
# ===========================================================================

synth:     $(foreach level,$(LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
place:     $(foreach level,$(LEVELS),build/$(level)/reports.done)
abstract:  build/cpr_lane/abstract.done

# ===========================================================================
# Pictures
# ===========================================================================

PICTURE_RUN   := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash
PICTURE_WIDTH ?= 800

pictures: $(foreach level,$(LEVELS),build/pictures/$(level)_place.png)

build/pictures/%_place.png: build/%/place.odb
	@mkdir -p $(@D)
	$(call logged,picture,$(level_env) LAYOUT_DEF=build/$*/place.def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE_RUN) flow/picture.tcl)

# ===========================================================================
# Tests
# ===========================================================================

TB_FILES    ?= tb/files.f
TB_TOP      ?= tb
SEED        ?= 1
MODEL_FILES ?= $(sort $(wildcard macros/*.v)) $(wildcard tb/models/kit_cells.v)

test: lint sim

lint:
	verilator --lint-only -Wall --top-module cpr_top $(RTL_FILES) $(MODEL_FILES)

sim:
	$(SIM_RUN) -f $(TB_FILES) --top $(TB_TOP) --seed $(SEED)

FORCE:

# ===========================================================================
# Continuous integration
# ===========================================================================

-include ci.mk
