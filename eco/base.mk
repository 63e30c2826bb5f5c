# ---------------------------------------------------------------------------
# base.mk
# Start check of an ECO against its release base
# ---------------------------------------------------------------------------

BASE_CHECK    := python3 scripts/base_manifest.py
BASE_ROOT     := build/eco/base

# Hashes of the start files of the release that the next ECO edits. The path
# belongs to the base, not to any one ECO.
BASE_MANIFEST := eco/base.manifest
BASE_FILES     = $(shell awk '!/^#/ && NF == 3 { print $$1 }' $(BASE_MANIFEST))

.PHONY: eco-base-manifest eco-start eco-start-check-bad

# ===========================================================================
# Manifest of the base
# ===========================================================================

# This makes whatever build/ holds the ECO's base. Run it only for a new
# base chosen on purpose, and commit the manifest with the reason.
eco-base-manifest:
	$(BASE_CHECK) write --build build --out $(BASE_MANIFEST)

# ===========================================================================
# Start check
# ===========================================================================

# The result is rewritten only when it changes, so the ECO's later steps
# rerun on a new base and not on every check. A failed check removes it.
$(BASE_ROOT)/base_check.txt: build/%/base_check.txt: $(BASE_MANIFEST) scripts/base_manifest.py FORCE
	$(call logged,base_check,$(BASE_CHECK) check --build build --manifest $(BASE_MANIFEST) || { rm -f $@; exit 1; })
	@cmp -s build/$*/logs/base_check.log $@ || cp build/$*/logs/base_check.log $@
	@tail -n 1 $@

eco-start: $(BASE_ROOT)/base_check.txt

# ===========================================================================
# Start check on a changed base
# ===========================================================================

# Unchanged start files are hard-linked into the scratch folder, and the
# changed file is written as a new file, so build/ is never modified.
define bad_start_copy
	@rm -rf $(1)
	@for file in $(BASE_FILES); do \
	  mkdir -p $(1)/$$(dirname $$file); \
	  ln build/$$file $(1)/$$file 2>/dev/null || cp build/$$file $(1)/$$file || exit 1; \
	done
	@rm -f $(1)/$(2)
endef

# Passes only when the check stops on the changed file and on no other
define bad_start_verdict
	@if $(BASE_CHECK) check --build $(1) --manifest $(BASE_MANIFEST) > $(1).txt 2>&1; then \
	  cat $(1).txt; echo "the start check passed $(1) with $(2) changed"; exit 1; \
	fi
	@others=$$(grep -Ev '^(same +|base_manifest: )' $(1).txt); \
	same=$$(grep -c '^same ' $(1).txt); \
	if [ "$$same" -eq $$(($(words $(BASE_FILES)) - 1)) ] && [ "$$(echo "$$others" | wc -l)" -eq 1 ] \
	    && echo "$$others" | grep -Eq '^differs +$(2) '; then \
	  echo "$$others"; echo "the start check stopped on $(2) in $(1), as it must"; \
	else \
	  cat $(1).txt; echo "the start check failed $(1) without finding $(2) alone"; exit 1; \
	fi
endef

BAD_DEF := cpr_top/final.def
BAD_GDS := cpr_top/final.gds

# The start files are made first where a build has not made them all, as
# CI's flow stops before the GDS
BASE_BUILT = $(addprefix build/,$(BASE_FILES))

# First placed instance of the top moved by one site (54 units)
$(BASE_ROOT)/bad_start_def.done: build/%/bad_start_def.done: $(BASE_MANIFEST) scripts/base_manifest.py \
    $(BASE_BUILT) FORCE
	$(call bad_start_copy,build/$*/bad_start_def,$(BAD_DEF))
	@awk '!moved && match($$0, /PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH - 1); moved = 1 } 1' \
	  build/$(BAD_DEF) > build/$*/bad_start_def/$(BAD_DEF)
	@! cmp -s build/$(BAD_DEF) build/$*/bad_start_def/$(BAD_DEF) || { echo "$(BAD_DEF) was not changed"; exit 1; }
	$(call bad_start_verdict,build/$*/bad_start_def,$(BAD_DEF))
	@touch $@

# First polygon of the top's GDS moved by 4 units (1 nm)
$(BASE_ROOT)/bad_start_gds.done: build/%/bad_start_gds.done: $(BASE_MANIFEST) scripts/base_manifest.py \
    scripts/gds_move_shape.py $(BASE_BUILT) FORCE
	$(call bad_start_copy,build/$*/bad_start_gds,$(BAD_GDS))
	@python3 scripts/gds_move_shape.py --gds build/$(BAD_GDS) --out build/$*/bad_start_gds/$(BAD_GDS) --dx 4
	$(call bad_start_verdict,build/$*/bad_start_gds,$(BAD_GDS))
	@touch $@

eco-start-check-bad: $(BASE_ROOT)/bad_start_def.done $(BASE_ROOT)/bad_start_gds.done
