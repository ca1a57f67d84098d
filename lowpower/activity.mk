# ----------------------------------------------------------------------------
# activity.mk : release 2.0 power breakdown, release 2.1 gate activity
# ----------------------------------------------------------------------------

LOWPOWER_DIR       ?= build/lowpower
ACTIVITY_DIR        = $(LOWPOWER_DIR)/activity
ACTIVITY_WORKLOAD   = +test=workload +period_ns=0.909
ACTIVITY_ARGS       = --sim "$(SIM_RUN)" --liberty $(CHECK_LIBS) --yosys "$(YOSYS)" --threads $(THREADS) \
                      --workload "$(ACTIVITY_WORKLOAD)"
BREAKDOWN_RUN_1100 ?= build/signoff/base20_1100
BREAKDOWN_RUN_1000 ?= build/signoff/base20_1000
BREAKDOWN_NETLIST  ?= $(COMPACT_LAYOUT)/6_final.v

.PHONY: lowpower-breakdown-runs lowpower-breakdown lowpower-gate-activity lowpower-gate-activity-selftest

ifndef LOWPOWER_SUBMAKE

# ============================================================================
# Power breakdown of release 2.0
# ============================================================================

# The power of release 2.0 at both grades, from its own sign-off
# configurations; the breakdown reads these runs
lowpower-breakdown-runs: compact-layout r15-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only power -j $(SIGNOFF_JOBS) --out $(BREAKDOWN_RUN_1100)
	$(SIGNOFF) run $(COMPACT_CONFIG_1000) --only power -j $(SIGNOFF_JOBS) --out $(BREAKDOWN_RUN_1000)

# Reads the copy in build/compact/src and both sign-off runs as they stand,
# and rebuilds neither, so that nothing outside build/lowpower is written.
# The table and the expected shares go to build/lowpower/activity and are
# compared with the committed copies in lowpower/.
lowpower-breakdown:
	@mkdir -p $(ACTIVITY_DIR)
	$(PYTHON) lowpower/breakdown.py --netlist $(BREAKDOWN_NETLIST) --run $(BREAKDOWN_RUN_1100) \
	  --run $(BREAKDOWN_RUN_1000) --src $(COMPACT_SRC) $(ACTIVITY_ARGS) --work $(ACTIVITY_DIR)/compact \
	  --out $(ACTIVITY_DIR)/breakdown_2.0.rst --gates $(ACTIVITY_DIR)/gates.tsv
	@for file in breakdown_2.0.rst gates.tsv; do \
	  if cmp -s $(ACTIVITY_DIR)/$$file lowpower/$$file; then echo "lowpower/$$file is up to date"; \
	  else echo "lowpower: FAIL, lowpower/$$file differs from $(ACTIVITY_DIR)/$$file"; exit 1; fi; \
	done

# ============================================================================
# Open cycles of the release 2.1 gates
# ============================================================================

lowpower-gate-activity: lowpower-src
	$(PYTHON) lowpower/gate_activity.py --src $(LOWPOWER_SRC) --expected lowpower/gates.tsv $(ACTIVITY_ARGS) \
	  --work $(ACTIVITY_DIR)/gates

# The snapshot gate's enable tied to 1'b1 in a copy of the sources must fail
# as open in every cycle, and nothing else may fail.
lowpower-gate-activity-selftest: lowpower-src
	$(PYTHON) lowpower/gate_activity.py --src $(LOWPOWER_SRC) --expected lowpower/gates.tsv $(ACTIVITY_ARGS) \
	  --work $(ACTIVITY_DIR)/selftest --selftest

endif
