# ----------------------------------------------------------------------------
# sources.mk : release 2.0 cases, bench and its negative run
# ----------------------------------------------------------------------------

.PHONY: ci-compact-sources compact-bench-negative compact-bench-negative-selftest compact-bench-full

ifndef COMPACT_SUBMAKE

# ============================================================================
# Bench against the release 1.5 design
# ============================================================================

# The release 2.0 bench must pass on its own design and fail on CONFIG alone
# on the REVISION 3 design of the 1.5 copy. The 2.0 bench also reads its case
# files from the 1.5 copy.
COMPACT_NEGATIVE = SIM="$(SIM_RUN)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" compact/bench_negative.sh

compact-bench-negative: compact-src r15-src
	$(COMPACT_NEGATIVE)

compact-bench-negative-selftest: compact-src r15-src
	$(COMPACT_NEGATIVE) --selftest

# ============================================================================
# Sign-off function checks
# ============================================================================

compact-bench-full: compact-src r15-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only design,bench,coverage,mutants -j 4 --out build/signoff/compact_bench_full

# ============================================================================
# Continuous integration
# ============================================================================

# The cases of release 1.3 against a regeneration from the model of release
# 2.0, the patched bench on the patched RTL, and the negative run
ci-compact-sources: compact-src r15-src
	cat eco/r13/model.patch r14/model.patch eco/r15/model.patch compact/model.patch > $(COMPACT_DIR)/model.patch
	PYTHON=$(PYTHON) eco/r13/cases_patch.sh --check --model-patch $(COMPACT_DIR)/model.patch
	$(SIGNOFF) run $(COMPACT_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_compact_sources
	$(MAKE) --no-print-directory compact-bench-negative

endif
