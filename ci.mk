# ---------------------------------------------------------------------------
# ci.mk
# Checks run on every landing
# ---------------------------------------------------------------------------

CI_DIR     := build/ci
CI_LEVELS  := cpr_lane cpr_top
SIGNOFF    ?= signoff

# Each level runs through routing once it has routed, and else as far as it goes.
CI_STAGE_cpr_lane := final
CI_STAGE_cpr_top  := final
CI_DONE_final     := final_reports.done
CI_DONE_place     := reports.done

CI_STEPS := $(foreach level,$(CI_LEVELS),ci-sources-$(level)) \
            ci-flow \
            $(foreach level,$(CI_LEVELS),ci-early-$(level) ci-floorplan-$(level) ci-slack-$(level)) \
            ci-isolation \
            upf-check \
            four-state \
            scan-shift \
            ci-equivalence \
            floorplan-check-bad \
            scan-regions-check-bad \
            spare-check-bad \
            bump-check-bad \
            isolation-check-bad \
            equivalence-check-bad \
            scan-shift-check-bad \
            upf-check-bad \
            handoff-sdc-check-bad \
            eco-start-check-bad

.PHONY: ci ci-flow ci-isolation ci-equivalence floorplan-check-bad scan-regions-check-bad bump-check-bad \
        isolation-check-bad equivalence-check-bad spare-check-bad

# Every step runs, and the summary line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include tests/four_state.mk
include tests/scan_shift.mk

# ===========================================================================
# Sources, testbench and mutants
# ===========================================================================

# The top's configuration includes the bump sites that the power grid step
# writes.
ci-sources-cpr_top: build/cpr_top/pdn.odb

# Mutants run once the bench passes at that level, so that survivors show at
# the first landing whose bench works. Coverage joined at RTL freeze.
ci-sources-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage --out $(CI_DIR)/sources/$*
	@if python3 scripts/signoff_passed.py $(CI_DIR)/sources/$*/report.json bench; then \
	  $(SIGNOFF) run signoff/$*.toml --only mutants --out $(CI_DIR)/mutants/$*; \
	else \
	  echo "$* bench does not pass, so mutants are not drawn"; \
	fi

# ===========================================================================
# Flow at full size
# ===========================================================================

ci-flow:
	$(MAKE) --no-print-directory $(foreach level,$(CI_LEVELS),build/$(level)/$(CI_DONE_$(CI_STAGE_$(level))))

ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early build/$*/place.def --out $(CI_DIR)/early/$*

ci-slack-%:
	python3 scripts/check_slack.py --level $* --stage $(CI_STAGE_$*) --modes $($*_MODES) --reports build/$*/reports

# ===========================================================================
# Floorplan and scan targets
# ===========================================================================

floorplan_lefs = $(TECH_LEF) $(SC_LEF) $(sort $(call macro_lefs,$(1)) $(call macro_lefs,cpr_lane))

ci-floorplan-cpr_top: CHECK_LANE_DEF = --lane-def build/cpr_lane/$(CI_STAGE_cpr_lane).def --bumps build/cpr_top/feeds.tsv

ci-floorplan-%:
	python3 scripts/check_floorplan.py --level $* --def build/$*/$(CI_STAGE_$*).def \
	  --lef $(call floorplan_lefs,$*) --settings flow/$*.cfg --netlist build/$*/synth.v $(CHECK_LANE_DEF)

# The check must fail this hand-made floorplan, so this target passes only
# when it does.
floorplan-check-bad:
	@if python3 scripts/check_floorplan.py --level cpr_lane --def tests/cases/bad_floorplan.def \
	    --lef $(call floorplan_lefs,cpr_lane) --pending /dev/null; then \
	  echo "the floorplan check passed tests/cases/bad_floorplan.def"; exit 1; \
	else \
	  echo "the floorplan check failed tests/cases/bad_floorplan.def, as it must"; \
	fi

# The scan check must fail this hand-made top, whose chain 6 reaches into
# the west column and whose chain 7 ends on a west pin, on the regions of
# its chains alone, so this target passes only when it does.
SCAN_REGIONS_BAD := tests/cases/bad_scan_regions.def

scan-regions-check-bad: build/cpr_lane/abstract.done
	@mkdir -p $(CI_DIR)
	@if python3 scripts/check_floorplan.py --level cpr_top --def $(SCAN_REGIONS_BAD) \
	    --lef $(call floorplan_lefs,cpr_top) --pending /dev/null > $(CI_DIR)/scan_regions_bad.txt; then \
	  echo "the floorplan check passed $(SCAN_REGIONS_BAD)"; exit 1; \
	fi
	@if grep -Eq '^PASS +floorplan/cpr_top/scan_chains ' $(CI_DIR)/scan_regions_bad.txt \
	    && grep -Eq '^FAIL +floorplan/cpr_top/scan_regions .*chain 6 reaches into the west column' $(CI_DIR)/scan_regions_bad.txt \
	    && grep -Eq '^FAIL +floorplan/cpr_top/scan_regions .*scan_out\[7\] .* lies beside the west column' $(CI_DIR)/scan_regions_bad.txt; then \
	  grep -E 'floorplan/cpr_top/scan_' $(CI_DIR)/scan_regions_bad.txt; \
	  echo "the floorplan check failed $(SCAN_REGIONS_BAD) on the regions of its chains, as it must"; \
	else \
	  cat $(CI_DIR)/scan_regions_bad.txt; echo "the floorplan check failed $(SCAN_REGIONS_BAD) without those findings"; exit 1; \
	fi

# The spare checks must fail two copies of each routed level, one with a
# cluster removed and one with a cluster moved into a keep-out, each on its
# own item while the other spare items pass, so this target passes only
# when they do.
SPARE_BAD_DIR   := $(CI_DIR)/spares_bad
SPARE_UNTOUCHED := spare_cells spare_rails spare_clock_leaves

spare-check-bad-cpr_top: CHECK_LANE_DEF = --lane-def build/cpr_lane/$(CI_STAGE_cpr_lane).def --bumps build/cpr_top/feeds.tsv

# Level, case, the item that must fail, its finding and the items that must pass
spare_bad_case = \
	cluster=$$(awk '$$1 == "$(2)" {print $$2}' $(SPARE_BAD_DIR)/$(1)_cases.txt); \
	report=$(SPARE_BAD_DIR)/$(1)_$(2).txt; \
	if python3 scripts/check_floorplan.py --level $(1) --def $(SPARE_BAD_DIR)/$(1)_$(2).def \
	    --lef $(call floorplan_lefs,$(1)) --settings flow/$(1).cfg --netlist build/$(1)/synth.v $(CHECK_LANE_DEF) \
	    --pending /dev/null > $$report; then \
	  echo "the floorplan check passed the $(1) layout with $$cluster $(2)"; exit 1; \
	fi; \
	if ! grep -Eq "^FAIL +floorplan/$(1)/$(3) .*$(4)" $$report; then \
	  cat $$report; echo "the floorplan check failed the $(1) layout with $$cluster $(2) without that finding"; exit 1; \
	fi; \
	for item in $(5); do \
	  grep -Eq "^PASS +floorplan/$(1)/$$item " $$report || { cat $$report; echo "$$item does not pass with $$cluster $(2)"; exit 1; }; \
	done; \
	grep -E 'floorplan/$(1)/spare_' $$report; \
	echo "the floorplan check failed the $(1) layout with $$cluster $(2) on $(3), as it must"

spare-check-bad: $(foreach level,$(CI_LEVELS),spare-check-bad-$(level))

spare-check-bad-%:
	@mkdir -p $(SPARE_BAD_DIR)
	@python3 scripts/spare_bad_layouts.py --level $* --def build/$*/final.def --lef $(call floorplan_lefs,$*) \
	  --settings flow/$*.cfg --missing $(SPARE_BAD_DIR)/$*_missing.def --moved $(SPARE_BAD_DIR)/$*_moved.def \
	  > $(SPARE_BAD_DIR)/$*_cases.txt
	@$(call spare_bad_case,$*,missing,spare_clusters,lacks $$cluster,$(SPARE_UNTOUCHED) spare_keepouts)
	@$(call spare_bad_case,$*,moved,spare_keepouts,clusters $$cluster,$(SPARE_UNTOUCHED) spare_clusters)

# The bump check must fail these sites on the 30 um grid of release 1.0,
# so this target passes only when the pitch line fails.
bump-check-bad:
	@if python3 scripts/check_floorplan.py --level cpr_top --def tests/cases/bad_bumps.def \
	    --lef $(call floorplan_lefs,cpr_top) --settings flow/cpr_top.cfg --bumps tests/cases/bad_bumps.tsv \
	    --pending /dev/null | grep -E '^FAIL +floorplan/cpr_top/bump_pitch'; then \
	  echo "the floorplan check failed the bumps of tests/cases/bad_bumps.tsv, as it must"; \
	else \
	  echo "the floorplan check passed the 30 um bumps of tests/cases/bad_bumps.tsv"; exit 1; \
	fi

# ===========================================================================
# Equivalence of the last netlist
# ===========================================================================

ci-equivalence:
	$(MAKE) --no-print-directory equivalence CI=1

# A copy of the lane's netlist with one XOR turned into an XNOR must be found
# different, so this target passes only on that verdict.
EQUIVALENCE_BAD_CELL := XOR2x2_ASAP7_75t_R=XNOR2x2_ASAP7_75t_R

equivalence-check-bad: build/cpr_lane/synth.v
	@$(LEC_JOB) --title "synthesized netlist with one gate changed" $(call equivalence_inputs,cpr_lane) \
	  --netlist $< --swap-cell $(EQUIVALENCE_BAD_CELL) --expect different \
	  --work $(CI_DIR)/equivalence_bad --summary $(CI_DIR)/equivalence_bad.txt

# ===========================================================================
# Isolation of the switched lanes
# ===========================================================================

# The routed netlist must keep each clamp as a cell of its own, with nothing
# between the lane's pin and the clamp.
ci-isolation: build/cpr_top/synth.v build/cpr_top/final.odb build/cpr_lane/abstract.done
	python3 scripts/check_isolation.py --strict --netlist build/cpr_top/synth.v --block-lef build/cpr_lane/cpr_lane.lef
	python3 scripts/check_isolation.py --strict --netlist build/cpr_top/final.v --block-lef build/cpr_lane/cpr_lane.lef

# The check must fail this hand-made netlist, so this target passes only
# when it does.
isolation-check-bad:
	@if python3 scripts/check_isolation.py --strict --netlist tests/cases/bad_isolation.v \
	    --block-lef tests/cases/bad_isolation.lef --switched u_lane2; then \
	  echo "the isolation check passed tests/cases/bad_isolation.v"; exit 1; \
	else \
	  echo "the isolation check failed tests/cases/bad_isolation.v, as it must"; \
	fi
