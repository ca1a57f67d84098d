# ----------------------------------------------------------------------------
# unit.mk : unit testbench of the 3.0 latency time stamp
# ----------------------------------------------------------------------------

.PHONY: deep-latency-unit deep-latency-unit-lowpower deep-latency-unit-mutant deep-latency-unit-max

ifndef DEEP_SUBMAKE

DEEP_UNIT_DIR       = $(DEEP_DIR)/unit
DEEP_UNIT_SEEDS    ?= 1 2 3 4 5 6
DEEP_UNIT_CYCLES   ?= 20000
DEEP_UNIT_THREADS   = 2
DEEP_UNIT_TB        = deep/latency_check_tb.sv
DEEP_UNIT_MUTANT    = $(DEEP_UNIT_DIR)/mutant
DEEP_UNIT_STEP      = now <= now + 8'd1;
DEEP_UNIT_BAD_STEP  = now <= now + 8'h81;
DEEP_UNIT_MAX       = $(DEEP_UNIT_DIR)/max
DEEP_UNIT_CONDITION = measured_valid && measured > latency_max

# ============================================================================
# Seed runs
# ============================================================================

# $(call deep_unit_runs,rtl folder,module file,work folder,PASS or FAIL)
#
# A seed passes with exit code 0, its one PASS line and no message of the
# module's assertions. A seed fails as expected only on mismatches of
# latency_max, and the only assertion allowed beside them is the bound's,
# which a stamp taken a cycle early or a wrong time also trips. A build
# error, an orphan cost or an overfull queue never counts as caught.
define deep_unit_runs
	@for file in $(1)/sgpm_pkg.sv $(1)/sgpm_clock_gate.sv tb/scan/icg_cells.sv $(2) $(DEEP_UNIT_TB); do \
	  test -f $$file || { echo "latency unit: FAIL, no $$file"; exit 1; }; \
	done
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); runs=0; expected=0; \
	for seed in $(DEEP_UNIT_SEEDS); do \
	  runs=$$((runs + 1)); log=$(3)/seed$$seed.log; \
	  $(SIM_RUN) --threads $(DEEP_UNIT_THREADS) --build-threads $(DEEP_UNIT_THREADS) \
	    $(1)/sgpm_pkg.sv $(1)/sgpm_clock_gate.sv tb/scan/icg_cells.sv $(2) $(DEEP_UNIT_TB) \
	    --top latency_check_tb --seed $$seed +seed=$$seed +cycles=$(DEEP_UNIT_CYCLES) > $$log 2>&1; status=$$?; \
	  asserts=$$(grep -c 'sgpm_latency_check:' $$log); \
	  bounds=$$(grep -c 'sgpm_latency_check: cost [0-9]* cycles after the last read, bound' $$log); \
	  passes=$$(grep -c "^LATENCY UNIT PASS seed $$seed:" $$log); \
	  mismatches=$$(grep -c '^LATENCY UNIT MISMATCH' $$log); \
	  fails=$$(grep -c "^LATENCY UNIT FAIL seed $$seed: [0-9]* mismatches" $$log); \
	  if [ $$status -eq 0 ] && [ $$passes -eq 1 ] && [ $$mismatches -eq 0 ] && [ $$asserts -eq 0 ]; then verdict=PASS; \
	  elif [ $$status -ne 0 ] && [ $$fails -eq 1 ] && [ $$mismatches -gt 0 ] && [ $$asserts -eq $$bounds ]; then verdict=FAIL; \
	  else verdict=ERROR; fi; \
	  [ $$verdict = $(4) ] && expected=$$((expected + 1)); \
	  line=$$(grep -m 1 -E '^LATENCY UNIT (PASS|FAIL|MISMATCH)|[Ee]rror' $$log); \
	  printf '%-5s seed %-3s %s\n' $$verdict $$seed "$${line:-no verdict, exit code $$status, see $$log}"; \
	  [ $$bounds -eq 0 ] || printf '%15s %s bound messages, first: %s\n' "" $$bounds \
	    "$$(grep -m 1 -o 'sgpm_latency_check: cost.*' $$log)"; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$runs -eq 0 ]; then echo "latency unit: FAIL, no seeds in DEEP_UNIT_SEEDS"; exit 1; fi; \
	if [ $$expected -ne $$runs ]; then \
	  echo "latency unit: FAIL, $$expected of $$runs seeds give $(4) on $(2), in $$elapsed s"; exit 1; \
	fi; \
	echo "latency unit: $(4) (expected) in $$runs of $$runs seeds on $(2), in $$elapsed s"
endef

# ============================================================================
# Release 3.0, release 2.1 and the mutant of the time
# ============================================================================

deep-latency-unit: $(DEEP_SRC)/patched.sha256
	$(call deep_unit_runs,$(DEEP_SRC)/rtl,$(DEEP_SRC)/rtl/sgpm_latency_check.sv,$(DEEP_UNIT_DIR)/deep,PASS)

# Release 2.1 takes the stamp in the cycle of the issue, so every latency
# reads one cycle long
deep-latency-unit-lowpower: $(DEEP_SRC)/patched.sha256 $(LOWPOWER_SRC)/patched.sha256
	$(call deep_unit_runs,$(DEEP_SRC)/rtl,$(LOWPOWER_SRC)/rtl/sgpm_latency_check.sv,$(DEEP_UNIT_DIR)/lowpower,FAIL)

# The free-running time steps by 0x81, which gives 129 x L mod 256 and so
# differs from L for odd latencies alone
deep-latency-unit-mutant: $(DEEP_SRC)/patched.sha256
	@rm -rf $(DEEP_UNIT_MUTANT) && mkdir -p $(DEEP_UNIT_MUTANT)/rtl
	@original=$(DEEP_SRC)/rtl/sgpm_latency_check.sv; mutant=$(DEEP_UNIT_MUTANT)/rtl/sgpm_latency_check.sv; \
	if [ "$$(grep -cF "$(DEEP_UNIT_STEP)" $$original)" -ne 1 ]; then \
	  echo "latency unit: FAIL, no single '$(DEEP_UNIT_STEP)' in $$original"; exit 1; \
	fi; \
	sed "s/$(DEEP_UNIT_STEP)/$(DEEP_UNIT_BAD_STEP)/" $$original > $$mutant; \
	if [ "$$(diff $$original $$mutant | grep -c '^[<>]')" -ne 2 ] || ! grep -qF "$(DEEP_UNIT_BAD_STEP)" $$mutant; then \
	  echo "latency unit: FAIL, $$mutant differs from $$original in more than the step of the time"; exit 1; \
	fi
	$(call deep_unit_runs,$(DEEP_SRC)/rtl,$(DEEP_UNIT_MUTANT)/rtl/sgpm_latency_check.sv,$(DEEP_UNIT_MUTANT)/runs,FAIL)

# The maximum's condition stuck at 1, which the sign-off's draw leaves alive:
# the maximum then holds the last latency instead of the largest
deep-latency-unit-max: $(DEEP_SRC)/patched.sha256
	@rm -rf $(DEEP_UNIT_MAX) && mkdir -p $(DEEP_UNIT_MAX)/rtl
	@original=$(DEEP_SRC)/rtl/sgpm_latency_check.sv; mutant=$(DEEP_UNIT_MAX)/rtl/sgpm_latency_check.sv; \
	if [ "$$(grep -cF '$(DEEP_UNIT_CONDITION)' $$original)" -ne 1 ]; then \
	  echo "latency unit: FAIL, no single '$(DEEP_UNIT_CONDITION)' in $$original"; exit 1; \
	fi; \
	sed 's/$(DEEP_UNIT_CONDITION)/measured_valid/' $$original > $$mutant; \
	if [ "$$(diff $$original $$mutant | grep -c '^[<>]')" -ne 2 ]; then \
	  echo "latency unit: FAIL, $$mutant differs from $$original in more than the condition"; exit 1; \
	fi
	$(call deep_unit_runs,$(DEEP_SRC)/rtl,$(DEEP_UNIT_MAX)/rtl/sgpm_latency_check.sv,$(DEEP_UNIT_MAX)/runs,FAIL)

endif
