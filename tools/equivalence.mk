# ---------------------------------------------------------------------------
# equivalence.mk
# Equivalence checker jobs of the Makefile
# ---------------------------------------------------------------------------

LEC_SCRIPT  := tools/equivalence.py
LEC_FILES   := $(LEC_SCRIPT) tools/equivalence.mk
LEC_BUDGET  ?= 900

LEC_JOB      = python3 $(LEC_SCRIPT) --checker "$(LEC_RUN)" --threads $(THREADS) --budget $(LEC_BUDGET)
