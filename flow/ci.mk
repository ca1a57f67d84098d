# ----------------------------------------------------------------------------
# ci.mk : continuous-integration targets
# ----------------------------------------------------------------------------

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_DB         = $(LAYOUT_DIR)/3_2_place_gp
CI_NETLIST    = $(CHECKS_DIR)/netlist/3_2_place_gp.v

.PHONY: ci-sources ci-model ci-early ci-equiv

ci: ci-sources ci-model ci-equiv ci-early ci-grade-early ci-r14-sources ci-r14-early ci-compact-sources ci-lowpower-sources ci-area-sources ci-area-early pred-rate pred-rate-derivatives pred-rate-negative checks-selftest sync-delay

# ============================================================================
# Sources
# ============================================================================

ci-sources:
	$(SIGNOFF) run signoff/sgpm.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_sources

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# ============================================================================
# Placed database
# ============================================================================

# The netlist after global placement carries swapped scan flops but no
# chains yet, so only scan_en needs holding.
ci-equiv: ci-flow $(CI_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(CI_NETLIST) EQUIV_IGNORED=TAPCELL_ASAP7_75t_L

ci-early: ci-flow
	$(SIGNOFF) run signoff/sgpm.toml --early $(CI_DB).def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_early
