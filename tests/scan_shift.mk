# ---------------------------------------------------------------------------
# scan_shift.mk
# Scan shift simulation of the routed netlists
# ---------------------------------------------------------------------------

SCAN_SHIFT_DIR     := build/scan_shift
SCAN_SHIFT_BUILD   := build
SCAN_SHIFT_LEVELS  := cpr_lane cpr_top
SCAN_SHIFT_TOP     := scan_shift_tb
SCAN_SHIFT_TB      := tb/scan_shift_tb.sv
SCAN_SHIFT_SCRIPT  := python3 scripts/scan_chains.py

# The kit's models cover the regular threshold flavour only, so the other
# flavours are generated as wrappers of them. Filler and tap cells are in a
# file of their own.
SCAN_SHIFT_KIT_DIR := $(PLATFORM_DIR)/verilog/stdcell
SCAN_SHIFT_KIT     := $(sort $(wildcard $(SCAN_SHIFT_KIT_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) \
                      $(SCAN_SHIFT_KIT_DIR)/empty.v
SCAN_SHIFT_MODELS   = $(SCAN_SHIFT_KIT) $(SCAN_SHIFT_DIR)/kit_flavours.v

# Chain cut in the bad input
SCAN_SHIFT_BAD_CHAIN := 3
SCAN_SHIFT_BAD_DIR   := $(SCAN_SHIFT_DIR)/bad

scan_shift_macros = $(foreach macro,$($(1)_MACROS),macros/$(macro).v)
scan_shift_blocks = $(foreach block,$($(1)_BOXES),$(SCAN_SHIFT_DIR)/$(block)/chains.json)

# Shifting drives the SRAMs' controls with scan data, so the delay-line
# model's check of unwritten reads is off.
SCAN_SHIFT_SIM = $(SIM_RUN) $(SIM_OPTIONS) --top $(SCAN_SHIFT_TOP) +sram_reads_unchecked

.PHONY: scan-shift scan-shift-models scan-shift-check-bad \
        $(SCAN_SHIFT_LEVELS:%=scan-shift-%) $(SCAN_SHIFT_LEVELS:%=scan-shift-trace-%)

# One run at a time, each within the simulator's thread limit
.NOTPARALLEL: scan-shift

scan-shift: $(SCAN_SHIFT_LEVELS:%=scan-shift-%)

# ===========================================================================
# Cell models
# ===========================================================================

scan-shift-models:
	@mkdir -p $(SCAN_SHIFT_DIR)
	@$(SCAN_SHIFT_SCRIPT) models --model $(SCAN_SHIFT_KIT) --out $(SCAN_SHIFT_DIR)/kit_flavours.v

# ===========================================================================
# Chain trace
# ===========================================================================

# The top takes the lane's chain table for its lane instances
scan-shift-trace-cpr_top: scan-shift-trace-cpr_lane

# The netlist and its DEF are copied first, so that the trace and the run
# see the same layout while it is rebuilt. The DEF gives each chain its
# region, and a chain whose flops lie both west and east of the lanes fails
# the trace.
$(SCAN_SHIFT_LEVELS:%=scan-shift-trace-%): scan-shift-trace-%: scan-shift-models
	@echo "scan-shift trace $*"
	@mkdir -p $(SCAN_SHIFT_DIR)/$*
	@rm -f $(SCAN_SHIFT_DIR)/$*/chains.json
	@test -f $(SCAN_SHIFT_BUILD)/$*/final.v || { echo "scan-shift: $(SCAN_SHIFT_BUILD)/$*/final.v is missing"; exit 1; }
	@test -f $(SCAN_SHIFT_BUILD)/$*/final.def || { echo "scan-shift: $(SCAN_SHIFT_BUILD)/$*/final.def is missing"; exit 1; }
	@cp $(SCAN_SHIFT_BUILD)/$*/final.v $(SCAN_SHIFT_BUILD)/$*/final.def $(SCAN_SHIFT_DIR)/$*/
	@$(SCAN_SHIFT_SCRIPT) trace --netlist $(SCAN_SHIFT_DIR)/$*/final.v --top $* \
	  --sdc $(call mode_sdc,$*,shift) --lib $(SLOW_LIB_FILES) \
	  --def $(SCAN_SHIFT_DIR)/$*/final.def --lef $($*_BLOCK_LEFS) \
	  --model $(SCAN_SHIFT_MODELS) $(call scan_shift_macros,$*) \
	  --block $(call scan_shift_blocks,$*) --out $(SCAN_SHIFT_DIR)/$*/chains.json \
	  > $(SCAN_SHIFT_DIR)/$*/trace.log 2>&1 \
	  || { cat $(SCAN_SHIFT_DIR)/$*/trace.log; echo "scan-shift trace $* failed"; exit 1; }

# ===========================================================================
# Shift runs
# ===========================================================================

# Level, netlist and folder of a run
define scan_shift_files
	@printf '%s\n' $(SCAN_SHIFT_MODELS) $(call scan_shift_macros,$(1)) $(2) \
	  $(3)/scan_shift_dut.sv $(SCAN_SHIFT_TB) > $(3)/files.f
endef

$(SCAN_SHIFT_LEVELS:%=scan-shift-%): scan-shift-%: scan-shift-trace-%
	@echo "scan-shift run $*"
	@$(SCAN_SHIFT_SCRIPT) bench --chains $(SCAN_SHIFT_DIR)/$*/chains.json --out $(SCAN_SHIFT_DIR)/$*/scan_shift_dut.sv
	$(call scan_shift_files,$*,$(SCAN_SHIFT_DIR)/$*/final.v,$(SCAN_SHIFT_DIR)/$*)
	@$(SCAN_SHIFT_SIM) -f $(SCAN_SHIFT_DIR)/$*/files.f > $(SCAN_SHIFT_DIR)/$*/shift.log 2>&1; \
	  status=$$?; \
	  sed -n '/^chain /,/^SCAN SHIFT/p' $(SCAN_SHIFT_DIR)/$*/shift.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_SHIFT_DIR)/$*/shift.log)" = "SCAN SHIFT PASS" ] \
	  || { tail -n 20 $(SCAN_SHIFT_DIR)/$*/shift.log; echo "scan-shift run $* failed"; exit 1; }

# ===========================================================================
# Bad input
# ===========================================================================

# A copy of the lane with one SI pin tied low must fail both the trace and
# the run against the good lane's chains, on the cut chain alone, so this
# target passes only when both checks fail for that reason.
scan-shift-check-bad: scan-shift-trace-cpr_lane
	@mkdir -p $(SCAN_SHIFT_BAD_DIR)
	@$(SCAN_SHIFT_SCRIPT) break --netlist $(SCAN_SHIFT_DIR)/cpr_lane/final.v \
	  --chains $(SCAN_SHIFT_DIR)/cpr_lane/chains.json --chain $(SCAN_SHIFT_BAD_CHAIN) \
	  --lib $(SLOW_LIB_FILES) --out $(SCAN_SHIFT_BAD_DIR)/final.v
	@if $(SCAN_SHIFT_SCRIPT) trace --netlist $(SCAN_SHIFT_BAD_DIR)/final.v --top cpr_lane \
	    --sdc $(call mode_sdc,cpr_lane,shift) --lib $(SLOW_LIB_FILES) \
	    --model $(SCAN_SHIFT_MODELS) $(call scan_shift_macros,cpr_lane) \
	    --out $(SCAN_SHIFT_BAD_DIR)/chains.json > $(SCAN_SHIFT_BAD_DIR)/trace.log 2>&1; then \
	  echo "scan-shift trace passed the cut lane"; exit 1; \
	fi
	@grep -q '^ERROR chain from scan_in\[$(SCAN_SHIFT_BAD_CHAIN)\] stops' $(SCAN_SHIFT_BAD_DIR)/trace.log \
	  || { cat $(SCAN_SHIFT_BAD_DIR)/trace.log; echo "scan-shift trace failed the cut lane for another reason"; exit 1; }
	@grep -m 1 '^ERROR chain' $(SCAN_SHIFT_BAD_DIR)/trace.log
	@$(SCAN_SHIFT_SCRIPT) bench --chains $(SCAN_SHIFT_DIR)/cpr_lane/chains.json \
	  --out $(SCAN_SHIFT_BAD_DIR)/scan_shift_dut.sv
	$(call scan_shift_files,cpr_lane,$(SCAN_SHIFT_BAD_DIR)/final.v,$(SCAN_SHIFT_BAD_DIR))
	@if $(SCAN_SHIFT_SIM) -f $(SCAN_SHIFT_BAD_DIR)/files.f > $(SCAN_SHIFT_BAD_DIR)/shift.log 2>&1 \
	    && [ "$$(tail -n 1 $(SCAN_SHIFT_BAD_DIR)/shift.log)" = "SCAN SHIFT PASS" ]; then \
	  echo "scan-shift run passed the cut lane"; exit 1; \
	fi
	@[ "$$(grep -c '^ERROR chain from' $(SCAN_SHIFT_BAD_DIR)/shift.log)" = 1 ] \
	  && grep -q '^ERROR chain from scan_in\[$(SCAN_SHIFT_BAD_CHAIN)\] differs' $(SCAN_SHIFT_BAD_DIR)/shift.log \
	  || { tail -n 20 $(SCAN_SHIFT_BAD_DIR)/shift.log; echo "scan-shift run failed the cut lane for another reason"; exit 1; }
	@grep -m 1 '^ERROR chain from' $(SCAN_SHIFT_BAD_DIR)/shift.log
	@echo "scan-shift failed the cut lane in the trace and in the run, as it must"
