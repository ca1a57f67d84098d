# ----------------------------------------------------------------------------
# activity.mk : release 3.0 gate activity and cell power split
# ----------------------------------------------------------------------------

.PHONY: deep-gate-activity deep-gate-activity-selftest deep-gate-table deep-power-split

ifndef DEEP_SUBMAKE

DEEP_ACTIVITY_DIR      = $(DEEP_DIR)/activity
DEEP_ACTIVITY_WORKLOAD = +test=workload +period_ns=1.0
DEEP_ACTIVITY_ARGS     = --sim "$(SIM_RUN) +define+BENCH_LANES=$(DEEP_LANES)" --liberty $(DEEP_CHECK_LIBS) \
                         --yosys "$(YOSYS)" --threads $(DEEP_THREADS) --workload "$(DEEP_ACTIVITY_WORKLOAD)"

# The 256-word RAM is instantiated by the RTL, so its model must be known
# to the kit cell models as well as compiled from the copy
DEEP_GATE_TABLE    = deep/gates.tsv
DEEP_GATE_ACTIVITY = EXTRA_MACRO_MODELS="$(DEEP_MODELS)" $(PYTHON) lowpower/gate_activity.py --src $(DEEP_SRC) \
                     --expected $(DEEP_GATE_TABLE) $(DEEP_ACTIVITY_ARGS)

# ============================================================================
# Open cycles of every clock gate
# ============================================================================

deep-gate-activity: deep-src
	$(DEEP_GATE_ACTIVITY) --work $(DEEP_ACTIVITY_DIR)/gates

# The snapshot gate's enable tied to 1'b1 in a copy of the sources must fail
# as open in every cycle, and nothing else may fail.
deep-gate-activity-selftest: deep-src
	$(DEEP_GATE_ACTIVITY) --work $(DEEP_ACTIVITY_DIR)/selftest --selftest

# The expected table, written again from the enables on the workload. The
# gate list comes from the check's own probe run.
deep-gate-table: deep-gate-activity
	EXTRA_MACRO_MODELS="$(DEEP_MODELS)" $(PYTHON) deep/gate_table.py --src $(DEEP_SRC) \
	  --gates-log $(DEEP_ACTIVITY_DIR)/gates/sim.log --sim "$(SIM_RUN) +define+BENCH_LANES=$(DEEP_LANES)" \
	  --liberty $(DEEP_CHECK_LIBS) --yosys "$(YOSYS)" --threads $(DEEP_THREADS) \
	  --workload "$(DEEP_ACTIVITY_WORKLOAD)" --work $(DEEP_ACTIVITY_DIR)/table --out $(DEEP_GATE_TABLE)

# ============================================================================
# Cell power by class
# ============================================================================

# A whole sign-off of signoff/sgpm_deep.toml, as it stands
DEEP_POWER_RUN ?= build/signoff/sgpm_deep

deep-power-split:
	@mkdir -p $(DEEP_ACTIVITY_DIR)
	$(PYTHON) deep/power_split.py $(DEEP_POWER_RUN)/power --report $(DEEP_POWER_RUN)/report.json \
	  --out $(DEEP_ACTIVITY_DIR)/power_split.rpt

endif
