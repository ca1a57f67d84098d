# ----------------------------------------------------------------------------
# sources.mk : gate enables, negative bench and random reset
# ----------------------------------------------------------------------------

.PHONY: lowpower-gate-fanin lowpower-gate-fanin-selftest lowpower-bench-negative lowpower-bench-negative-selftest \
  lowpower-negative-synth lowpower-reset-random lowpower-reset-random-selftest lowpower-reset-random-faults \
  lowpower-bench-full ci-lowpower-sources

ifndef LOWPOWER_SUBMAKE

LOWPOWER_OWN      ?= $(LOWPOWER_CHECKS)/own
LOWPOWER_NEGATIVE  = $(LOWPOWER_DIR)/negative
LOWPOWER_THREADS   = 4

# ============================================================================
# Clock gate enables
# ============================================================================

# No enable may follow a port in function, and only scan_en and test_mode
# may reach a test enable. NETLIST=path checks the final netlist instead.
NETLIST ?= $(LOWPOWER_SYNTH)/sgpm.v
LOWPOWER_FANIN = $(PYTHON) lowpower/gate_fanin.py --netlist $(NETLIST) --liberty $(CHECK_LIBS) \
  --lef $(SC_LEFS) $(MACRO_LEFS)
LOWPOWER_FANIN_NAME = gate_fanin_$(basename $(notdir $(NETLIST)))

lowpower-gate-fanin:
	@test -f $(NETLIST) || { echo "lowpower: FAIL, no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(LOWPOWER_OWN)
	$(LOWPOWER_FANIN) --report $(LOWPOWER_OWN)/$(LOWPOWER_FANIN_NAME).rpt

# res_ready planted into one enable, an unparsed line, no clock gate, an
# unknown cell and an empty file, each of which must fail
lowpower-gate-fanin-selftest:
	@test -f $(NETLIST) || { echo "lowpower: FAIL, no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(LOWPOWER_OWN)
	$(LOWPOWER_FANIN) --selftest --work $(LOWPOWER_OWN)/$(LOWPOWER_FANIN_NAME)_selftest \
	  --report $(LOWPOWER_OWN)/$(LOWPOWER_FANIN_NAME)_selftest.rpt

# ============================================================================
# Bench against release 2.0 and the reset faults
# ============================================================================

# The release 2.1 bench must pass on its own design, fail on CONFIG alone on
# the REVISION 4 design of the 2.0 copy, and fail its core reset run on each
# copy of the 2.1 RTL without core_rst in one gate's enable.
LOWPOWER_BENCH_NEGATIVE = SIM="$(SIM_RUN)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" \
  SRC=$(LOWPOWER_SRC) OLD_SRC=$(COMPACT_SRC) WORK=$(LOWPOWER_DIR)/bench_negative NEGATIVE=$(LOWPOWER_NEGATIVE) \
  THREADS=$(LOWPOWER_THREADS) lowpower/bench_negative.sh

lowpower-bench-negative: lowpower-src
	$(LOWPOWER_BENCH_NEGATIVE)

lowpower-bench-negative-selftest: lowpower-src
	$(LOWPOWER_BENCH_NEGATIVE) --selftest

# ============================================================================
# Core reset from random state
# ============================================================================

# The bench's core reset run on a netlist whose flops, clock gate latches and
# memories start at random, once a seed
RESET_NETLIST ?= $(LOWPOWER_LAYOUT)/6_final.v
RESET_SEEDS   ?= 1 2 3
LOWPOWER_RESET_RANDOM = SIM_VERILATE="$(SIM_VERILATE)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" \
  SRC=$(LOWPOWER_SRC) SEEDS="$(RESET_SEEDS)" THREADS=$(LOWPOWER_THREADS) lowpower/reset_random.sh

lowpower-reset-random: lowpower-src
	NETLIST=$(RESET_NETLIST) WORK=$(LOWPOWER_OWN)/reset_random $(LOWPOWER_RESET_RANDOM)

# The copy without core_rst in u_status_xfer.u_count_gate's enable,
# synthesized as release 2.1 is
LOWPOWER_COUNT_COPY = $(LOWPOWER_NEGATIVE)/count_gate
LOWPOWER_COUNT_RTL  = $(patsubst $(LOWPOWER_SRC)/rtl/%,$(LOWPOWER_COUNT_COPY)/rtl/%,$(LOWPOWER_RTL))

lowpower-negative-synth: lowpower-src
	$(LOWPOWER_BENCH_NEGATIVE) --copies
	$(MAKE) --no-print-directory R14_SUBMAKE=1 R15_SUBMAKE=1 COMPACT_SUBMAKE=1 LOWPOWER_SUBMAKE=1 ECO_SUBMAKE=1 \
	  GRADE_SUBMAKE=1 R13_SUBMAKE=1 THREADS=$(LOWPOWER_THREADS) SYNTH_DIR=$(LOWPOWER_COUNT_COPY)/synth \
	  RTL_FILES="$(LOWPOWER_COUNT_RTL)" SYNTH_SDC=$(LOWPOWER_SRC)/constraints/sgpm_func.sdc SYNTH_KEEP=$(R14_KEEP) synth

# The 2.1 netlist of the same synthesis must pass first
lowpower-reset-random-selftest: lowpower-negative-synth
	NETLIST=$(LOWPOWER_COUNT_COPY)/synth/sgpm.v REFERENCE=$(LOWPOWER_SYNTH)/sgpm.v \
	  WORK=$(LOWPOWER_OWN)/reset_random_selftest $(LOWPOWER_RESET_RANDOM) --selftest

# The copies without core_rst in u_satd.u_total_gate's and
# u_latency_check.u_max_gate's enables, which the bench's core reset run
# does not catch. A stale sum or maximum shows only where the random start
# left one, so each copy must fail in at least one of six seeds.
LOWPOWER_FAULT_COPIES = total_gate max_gate

lowpower-reset-random-faults: lowpower-src
	$(LOWPOWER_BENCH_NEGATIVE) --copies
	@for copy in $(LOWPOWER_FAULT_COPIES); do \
	  $(MAKE) --no-print-directory R14_SUBMAKE=1 R15_SUBMAKE=1 COMPACT_SUBMAKE=1 LOWPOWER_SUBMAKE=1 ECO_SUBMAKE=1 \
	    GRADE_SUBMAKE=1 R13_SUBMAKE=1 THREADS=$(LOWPOWER_THREADS) SYNTH_DIR=$(LOWPOWER_NEGATIVE)/$$copy/synth \
	    RTL_FILES="$(patsubst $(LOWPOWER_SRC)/rtl/%,$(LOWPOWER_NEGATIVE)/$$copy/rtl/%,$(LOWPOWER_RTL))" \
	    SYNTH_SDC=$(LOWPOWER_SRC)/constraints/sgpm_func.sdc SYNTH_KEEP=$(R14_KEEP) synth > /dev/null || exit 1; \
	  NETLIST=$(LOWPOWER_NEGATIVE)/$$copy/synth/sgpm.v REFERENCE=$(LOWPOWER_SYNTH)/sgpm.v MIN_FAILED=1 \
	    WORK=$(LOWPOWER_OWN)/reset_random_$$copy SEEDS="1 2 3 4 5 6" SRC=$(LOWPOWER_SRC) \
	    SIM_VERILATE="$(SIM_VERILATE)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" \
	    THREADS=$(LOWPOWER_THREADS) lowpower/reset_random.sh --selftest | tail -1 || exit 1; \
	done

# ============================================================================
# Sign-off function checks and continuous integration
# ============================================================================

# The bench, coverage and mutants of the patched RTL. The bench reads its
# case files from the 1.5 copy.
lowpower-bench-full: lowpower-src r15-src
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --only design,bench,coverage,mutants -j 4 --out build/signoff/lowpower_bench_full

# The patched bench on the patched RTL, the negative runs, the random-start
# reset on the synthesized netlist and the gate checks. The reset runs that
# must fail take three syntheses and stay in lowpower-own-selftest.
ci-lowpower-sources: lowpower-src r15-src compact-src
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_lowpower_sources
	$(MAKE) --no-print-directory lowpower-bench-negative
	$(MAKE) --no-print-directory lowpower-synth
	$(MAKE) --no-print-directory lowpower-gate-fanin lowpower-gate-fanin-selftest
	$(MAKE) --no-print-directory lowpower-gate-activity lowpower-gate-activity-selftest
	$(MAKE) --no-print-directory lowpower-reset-random RESET_NETLIST=$(LOWPOWER_SYNTH)/sgpm.v
	$(MAKE) --no-print-directory lowpower-latency-unit-selftest

endif
