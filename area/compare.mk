# ----------------------------------------------------------------------------
# compare.mk : release 3.1 against release 3.0 at the ports
# ----------------------------------------------------------------------------

.PHONY: area-compare area-compare-negative

ifndef AREA_SUBMAKE

AREA_COMPARE_DIR   = $(AREA_DIR)/compare
AREA_COMPARE_JOBS  = 4
AREA_COMPARE_LIMIT = 120

AREA_COMPARE = $(PYTHON) area/compare.py --sim "$(SIM_RUN)" --yosys "$(YOSYS)" --liberty $(DEEP_CHECK_LIBS) \
  --reference $(DEEP_SRC) --release $(AREA_SRC) --jobs $(AREA_COMPARE_JOBS) --limit $(AREA_COMPARE_LIMIT)

# ============================================================================
# Comparison
# ============================================================================

# Every bench run and the run of the SATD bound CUs, on both designs at once
area-compare: $(AREA_SRC)/patched.sha256 $(DEEP_SRC)/patched.sha256
	$(AREA_COMPARE) --work $(AREA_COMPARE_DIR)/check

# Copies of 3.1 with one SATD sum a bit short, which only the bound run may
# catch. Not part of CI.
area-compare-negative: $(AREA_SRC)/patched.sha256 $(DEEP_SRC)/patched.sha256
	$(AREA_COMPARE) --work $(AREA_COMPARE_DIR)/negative --negative

endif
