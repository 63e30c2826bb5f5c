# ---------------------------------------------------------------------------
# macros.mk
# SRAM views generated from the kit's macro
# ---------------------------------------------------------------------------

MACRO_DIR        := build/macros
MACRO_KIT        := fakeram7_64x256
MACRO_KIT_LEF    := $(LEF_DIR)/$(MACRO_KIT).lef
MACRO_KIT_LIB    := $(LIB_DIR)/$(MACRO_KIT).lib
MACRO_SITE_LEF   := $(firstword $(SC_LEF))
GENERATED_MACROS := fakeram7_64x320

# Words and bits from a name such as fakeram7_64x320
macro_words = $(word 1,$(subst x, ,$(lastword $(subst _, ,$(1)))))
macro_bits  = $(word 2,$(subst x, ,$(lastword $(subst _, ,$(1)))))

.PHONY: macros

macros: $(foreach macro,$(GENERATED_MACROS),$(MACRO_DIR)/$(macro).lef $(MACRO_DIR)/$(macro).lib)

$(MACRO_DIR)/%.stamp: FORCE
	$(call update_stamp,macros/gen_fakeram.py macros/check_views.py macros/$*.v \
	  $(MACRO_KIT_LEF) $(MACRO_KIT_LIB) $(TECH_LEF) $(MACRO_SITE_LEF), \
	  $(call macro_words,$*) $(call macro_bits,$*))

# Views that fail the check are removed, so that no later stage picks them up.
define generate_views
	python3 macros/gen_fakeram.py --kit-lef $(MACRO_KIT_LEF) --kit-lib $(MACRO_KIT_LIB) --tech-lef $(TECH_LEF) \
	  --site-lef $(MACRO_SITE_LEF) --words $(call macro_words,$*) --bits $(call macro_bits,$*) --out-dir $(MACRO_DIR)
	python3 macros/check_views.py --lef $(MACRO_DIR)/$*.lef --lib $(MACRO_DIR)/$*.lib --model macros/$*.v \
	  --tech-lef $(TECH_LEF) || { rm -f $(MACRO_DIR)/$*.lef $(MACRO_DIR)/$*.lib; exit 1; }
endef

$(MACRO_DIR)/%.lef: $(MACRO_DIR)/%.stamp
	$(generate_views)

# One run writes both views. A grouped rule for the pair reruns on every call
# while the stamp is remade, so the Liberty follows the LEF instead.
$(MACRO_DIR)/%.lib: $(MACRO_DIR)/%.lef
	$(generate_views)
