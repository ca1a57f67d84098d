# ----------------------------------------------------------------------------
# unit.mk : unit testbench of the latency check
# ----------------------------------------------------------------------------

.PHONY: lowpower-latency-unit lowpower-latency-unit-selftest

ifndef LOWPOWER_SUBMAKE

LATENCY_UNIT_DIR       = $(LOWPOWER_DIR)/unit
LATENCY_UNIT_SRC      ?= $(LOWPOWER_SRC)
LATENCY_UNIT_NAME      = $(notdir $(patsubst %/src,%,$(LATENCY_UNIT_SRC)))
LATENCY_UNIT_SEEDS    ?= 1 2 3 4 5 6
LATENCY_UNIT_CYCLES   ?= 20000
LATENCY_UNIT_THREADS   = 2
LATENCY_UNIT_TB        = lowpower/latency_check_tb.sv
LATENCY_UNIT_MUTANT    = $(LATENCY_UNIT_DIR)/mutant
LATENCY_UNIT_CONDITION = measured_valid && measured > latency_max

# ============================================================================
# Seed runs
# ============================================================================

# $(call latency_unit_runs,rtl folder,module file,work folder,PASS or FAIL)
#
# A seed passes with exit code 0, its one PASS line and no message of the
# module's assertions. A seed fails as expected only on a mismatch of
# latency_max, so a build error or an illegal drive never counts as caught.
define latency_unit_runs
	@for file in $(1)/sgpm_pkg.sv $(1)/sgpm_clock_gate.sv tb/scan/icg_cells.sv $(2) $(LATENCY_UNIT_TB); do \
	  test -f $$file || { echo "latency unit: FAIL, no $$file"; exit 1; }; \
	done
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); runs=0; expected=0; \
	for seed in $(LATENCY_UNIT_SEEDS); do \
	  runs=$$((runs + 1)); log=$(3)/seed$$seed.log; \
	  $(SIM_RUN) --threads $(LATENCY_UNIT_THREADS) --build-threads $(LATENCY_UNIT_THREADS) \
	    $(1)/sgpm_pkg.sv $(1)/sgpm_clock_gate.sv tb/scan/icg_cells.sv $(2) $(LATENCY_UNIT_TB) \
	    --top latency_check_tb --seed $$seed +seed=$$seed +cycles=$(LATENCY_UNIT_CYCLES) > $$log 2>&1; status=$$?; \
	  asserts=$$(grep -c 'sgpm_latency_check:' $$log); \
	  passes=$$(grep -c "^LATENCY UNIT PASS seed $$seed:" $$log); \
	  mismatches=$$(grep -c '^LATENCY UNIT MISMATCH' $$log); \
	  fails=$$(grep -c "^LATENCY UNIT FAIL seed $$seed: [0-9]* mismatches" $$log); \
	  if [ $$status -eq 0 ] && [ $$passes -eq 1 ] && [ $$mismatches -eq 0 ] && [ $$asserts -eq 0 ]; then verdict=PASS; \
	  elif [ $$status -ne 0 ] && [ $$fails -eq 1 ] && [ $$mismatches -gt 0 ] && [ $$asserts -eq 0 ]; then verdict=FAIL; \
	  else verdict=ERROR; fi; \
	  [ $$verdict = $(4) ] && expected=$$((expected + 1)); \
	  line=$$(grep -m 1 -E '^LATENCY UNIT (PASS|FAIL|MISMATCH)|sgpm_latency_check:|[Ee]rror' $$log); \
	  printf '%-5s seed %-3s %s\n' $$verdict $$seed "$${line:-no verdict, exit code $$status, see $$log}"; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$runs -eq 0 ]; then echo "latency unit: FAIL, no seeds in LATENCY_UNIT_SEEDS"; exit 1; fi; \
	if [ $$expected -ne $$runs ]; then \
	  echo "latency unit: FAIL, $$expected of $$runs seeds give $(4) on $(2), in $$elapsed s"; exit 1; \
	fi; \
	echo "latency unit: $(4) (expected) in $$runs of $$runs seeds on $(2), in $$elapsed s"
endef

# ============================================================================
# Release 2.1 and the mutant of the maximum
# ============================================================================

# LATENCY_UNIT_SRC=$(COMPACT_SRC) runs release 2.0's module, which has no
# scan_en port, into $(LATENCY_UNIT_DIR)/compact.
lowpower-latency-unit: $(LATENCY_UNIT_SRC)/patched.sha256
	$(call latency_unit_runs,$(LATENCY_UNIT_SRC)/rtl,$(LATENCY_UNIT_SRC)/rtl/sgpm_latency_check.sv,$(LATENCY_UNIT_DIR)/$(LATENCY_UNIT_NAME),PASS)

# The maximum loads every measurement, so it holds the last latency instead
# of the largest. Every seed must fail on latency_max after the same seeds
# pass on the unchanged module.
lowpower-latency-unit-selftest: lowpower-latency-unit
	@rm -rf $(LATENCY_UNIT_MUTANT) && mkdir -p $(LATENCY_UNIT_MUTANT)/rtl
	@original=$(LATENCY_UNIT_SRC)/rtl/sgpm_latency_check.sv; mutant=$(LATENCY_UNIT_MUTANT)/rtl/sgpm_latency_check.sv; \
	if [ "$$(grep -cF '$(LATENCY_UNIT_CONDITION)' $$original)" -ne 1 ]; then \
	  echo "latency unit: FAIL, no single '$(LATENCY_UNIT_CONDITION)' in $$original"; exit 1; \
	fi; \
	sed 's/$(LATENCY_UNIT_CONDITION)/measured_valid/' $$original > $$mutant; \
	if [ "$$(diff $$original $$mutant | grep -c '^[<>]')" -ne 2 ]; then \
	  echo "latency unit: FAIL, $$mutant differs from $$original in more than the condition"; exit 1; \
	fi
	$(call latency_unit_runs,$(LATENCY_UNIT_SRC)/rtl,$(LATENCY_UNIT_MUTANT)/rtl/sgpm_latency_check.sv,$(LATENCY_UNIT_MUTANT)/runs,FAIL)

endif
