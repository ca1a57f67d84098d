# ----------------------------------------------------------------------------
# sources.mk : release 3.0 cases, bench, negative runs and CI
# ----------------------------------------------------------------------------

.PHONY: deep-bench-negative deep-bench-negative-selftest deep-cases deep-macro-pins deep-macro-pins-selftest \
  ci-deep-sources

ifndef DEEP_SUBMAKE

DEEP_THREADS = 4

# ============================================================================
# Bench against release 2.1 and the faulty copies
# ============================================================================

# The 3.0 bench must pass on its own design, fail first on CONFIG on the
# 2.1 design, fail the workload on its results with PBUF_LATENCY at 3, and
# fail on the ownership assertion when a set is released at the first word
# of its CU's last candidate.
DEEP_BENCH_NEGATIVE = SIM="$(SIM_RUN)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" \
  SRC=$(DEEP_SRC) OLD_SRC=$(LOWPOWER_SRC) NEGATIVE=$(DEEP_DIR)/negative THREADS=$(DEEP_THREADS) \
  deep/bench_negative.sh

deep-bench-negative: deep-src lowpower-src
	WORK=$(DEEP_DIR)/bench_negative/check $(DEEP_BENCH_NEGATIVE)

deep-bench-negative-selftest: deep-src lowpower-src
	WORK=$(DEEP_DIR)/bench_negative/selftest $(DEEP_BENCH_NEGATIVE) --selftest

# ============================================================================
# Cases against the 3.0 model
# ============================================================================

# The cases of release 1.3 against a regeneration from the model of release
# 3.0, then the model's own tests in the copy
DEEP_MODEL_PATCHES = eco/r13/model.patch r14/model.patch eco/r15/model.patch compact/model.patch \
  lowpower/model.patch deep/model.patch

DEEP_CASES_DIR = $(DEEP_DIR)/unit/cases

# No bytecode is written, so the copy keeps the files its sums list
deep-cases: deep-src
	@mkdir -p $(DEEP_CASES_DIR)
	cat $(DEEP_MODEL_PATCHES) > $(DEEP_CASES_DIR)/model.patch
	PYTHON=$(PYTHON) eco/r13/cases_patch.sh --check --model-patch $(DEEP_CASES_DIR)/model.patch
	cd $(DEEP_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

# ============================================================================
# Pins of the 256-word RAM
# ============================================================================

DEEP_MACRO_PINS = $(PYTHON) deep/macro_pins.py --kit-verilog $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
  --model deep/models/fakeram7_256x256.sv --lef $(KIT_LEF_DIR)/fakeram7_256x256.lef

deep-macro-pins:
	$(DEEP_MACRO_PINS)

deep-macro-pins-selftest:
	$(DEEP_MACRO_PINS) --selftest --work $(DEEP_DIR)/negative/macro_pins

# ============================================================================
# Continuous integration
# ============================================================================

# The cases, the patched bench on the patched RTL, the negative runs, the
# latency unit runs, the RAM pins and read behaviour, and the gates' open
# cycles. The bench reads its case files from the 1.5 copy.
DEEP_CI_OUT ?= build/signoff/ci_deep_sources

ci-deep-sources: deep-src r15-src lowpower-src
	$(MAKE) --no-print-directory deep-cases
	$(SIGNOFF) run $(DEEP_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out $(DEEP_CI_OUT)
	$(MAKE) --no-print-directory deep-bench-negative deep-bench-negative-selftest
	$(MAKE) --no-print-directory deep-latency-unit deep-latency-unit-lowpower deep-latency-unit-mutant deep-latency-unit-max
	$(MAKE) --no-print-directory deep-weight-unit-selftest
	$(MAKE) --no-print-directory deep-macro-pins deep-macro-pins-selftest
	$(MAKE) --no-print-directory deep-macro-read deep-macro-read-selftest
	$(MAKE) --no-print-directory deep-gate-activity deep-gate-activity-selftest

endif
