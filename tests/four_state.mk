# ---------------------------------------------------------------------------
# four_state.mk
# Four-state runs of the testbench in the simulator
# ---------------------------------------------------------------------------

FOUR_STATE_DIR    := build/four_state
FOUR_STATE_TOP    := cpr_tb_four_state
FOUR_STATE_TB     := tb/cpr_tb_regulator.sv tb/cpr_tb.sv tb/cpr_tb_four_state.sv
FOUR_STATE_PERIOD := +period_ns=0.851

# ===========================================================================
# Runs
# ===========================================================================

# Each run must end with the pass line and exit 0
FOUR_STATE_RUNS     := isolation control fault
four_state_isolation = +test=half
four_state_control   = +test=reset
four_state_fault     = +test=rail

# Each bad input must fail the run with the message given
FOUR_STATE_BAD              := lanes_unknown clamps_open no_core_reset no_ring_reset
four_state_lanes_unknown     = +test=workload +lanes_unknown
four_state_clamps_open       = +test=half +clamps_open
four_state_no_core_reset     = +test=reset +skip_core_reset
four_state_no_ring_reset     = +test=reset +skip_ring_reset
four_state_bad_lanes_unknown = core outputs unknown
four_state_bad_clamps_open   = scan_out of lanes 2 and 3 is x
four_state_bad_no_core_reset = core outputs unknown
four_state_bad_no_ring_reset = ring outputs unknown

FOUR_STATE_SIM = $(SIM_RUN) $(SIM_OPTIONS) -f $(FOUR_STATE_DIR)/files.f --top $(FOUR_STATE_TOP) --seed 1

.PHONY: four-state four-state-files $(FOUR_STATE_RUNS:%=four-state-%) $(FOUR_STATE_BAD:%=four-state-bad-%)

# One run at a time, each within the simulator's thread limit
.NOTPARALLEL: four-state

four-state: $(FOUR_STATE_RUNS:%=four-state-%) $(FOUR_STATE_BAD:%=four-state-bad-%)

four-state-files:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(FOUR_STATE_TB) > $(FOUR_STATE_DIR)/files.f

$(FOUR_STATE_RUNS:%=four-state-%): four-state-%: four-state-files
	@echo "four-state $*"
	@$(FOUR_STATE_SIM) $(four_state_$*) $(FOUR_STATE_PERIOD) > $(FOUR_STATE_DIR)/$*.log 2>&1 \
	  && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/$*.log)" = "BENCH PASS" ] \
	  || { tail -n 20 $(FOUR_STATE_DIR)/$*.log; echo "four-state $* failed"; exit 1; }

$(FOUR_STATE_BAD:%=four-state-bad-%): four-state-bad-%: four-state-files
	@echo "four-state bad input $*"
	@if $(FOUR_STATE_SIM) $(four_state_$*) $(FOUR_STATE_PERIOD) > $(FOUR_STATE_DIR)/bad_$*.log 2>&1 \
	    && [ "$$(tail -n 1 $(FOUR_STATE_DIR)/bad_$*.log)" = "BENCH PASS" ]; then \
	  echo "four-state bad input $* passed"; exit 1; \
	fi
	@grep -q '^ERROR .*$(four_state_bad_$*)' $(FOUR_STATE_DIR)/bad_$*.log \
	  || { tail -n 20 $(FOUR_STATE_DIR)/bad_$*.log; echo "four-state bad input $* failed for another reason"; exit 1; }
	@grep -m 1 '^ERROR .*$(four_state_bad_$*)' $(FOUR_STATE_DIR)/bad_$*.log
