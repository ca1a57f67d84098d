# ----------------------------------------------------------------------------
# macro.mk : 256x256 RAM model read behaviour against the kit's
# ----------------------------------------------------------------------------

.PHONY: deep-macro-read deep-macro-read-selftest

ifndef DEEP_SUBMAKE

MACRO_READ_DIR      = $(DEEP_DIR)/macro_read
MACRO_READ_TB       = deep/macro_read_tb.sv
MACRO_READ_KIT      = $(PLATFORM_DIR)/verilog/fakeram7_256x256.v
MACRO_READ_KIT_COPY = $(MACRO_READ_DIR)/kit/kit_fakeram7_256x256.v
MACRO_READ_OWN      = deep/models/fakeram7_256x256.sv
MACRO_READ_HELD     = $(MACRO_READ_DIR)/held/fakeram7_256x256.sv
MACRO_READ_SEEDS   ?= 1 2 3 4
MACRO_READ_CYCLES  ?= 20000
MACRO_READ_THREADS  = 2

# ============================================================================
# Kit model under another name
# ============================================================================

# Both models are named fakeram7_256x256, so the kit's is renamed in a copy
# under the build folder. The copy must differ in the module line alone.
define macro_read_kit_copy
	@test -f $(MACRO_READ_KIT) || { echo "macro read: FAIL, no $(MACRO_READ_KIT)"; exit 1; }
	@mkdir -p $(dir $(MACRO_READ_KIT_COPY))
	@if [ "$$(grep -c '^module fakeram7_256x256$$' $(MACRO_READ_KIT))" -ne 1 ]; then \
	  echo "macro read: FAIL, no single 'module fakeram7_256x256' line in $(MACRO_READ_KIT)"; exit 1; \
	fi
	@sed 's/^module fakeram7_256x256$$/module kit_fakeram7_256x256/' $(MACRO_READ_KIT) > $(MACRO_READ_KIT_COPY)
	@if [ "$$(diff $(MACRO_READ_KIT) $(MACRO_READ_KIT_COPY) | grep -c '^[<>]')" -ne 2 ]; then \
	  echo "macro read: FAIL, $(MACRO_READ_KIT_COPY) differs from the kit's model in more than its name"; exit 1; \
	fi
endef

# ============================================================================
# Seed runs
# ============================================================================

# $(call macro_read_runs,model file,work folder,PASS or FAIL)
#
# A seed passes with exit code 0, its PASS line, its counts and no
# mismatch. It fails as expected only with mismatches against the kit and
# none between the kit and the testbench's own words, so that a build error
# or a fault of the stimulus never counts as caught.
define macro_read_runs
	$(macro_read_kit_copy)
	@for file in $(1) $(MACRO_READ_TB); do \
	  test -s $$file || { echo "macro read: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); runs=0; expected=0; \
	for seed in $(MACRO_READ_SEEDS); do \
	  runs=$$((runs + 1)); log=$(2)/seed$$seed.log; \
	  $(SIM_RUN) --threads $(MACRO_READ_THREADS) \
	    $(MACRO_READ_KIT_COPY) $(1) $(MACRO_READ_TB) --top macro_read_tb --seed $$seed \
	    +seed=$$seed +cycles=$(MACRO_READ_CYCLES) > $$log 2>&1; status=$$?; \
	  passes=$$(grep -c "^MACRO READ PASS seed $$seed: $(MACRO_READ_CYCLES) cycles, 0 mismatches$$" $$log); \
	  counts=$$(grep -c "^MACRO READ COUNTS seed $$seed: " $$log); \
	  mismatches=$$(grep -c '^MACRO READ MISMATCH' $$log); \
	  references=$$(grep -c '^MACRO READ REFERENCE' $$log); \
	  fails=$$(grep -c "^MACRO READ FAIL seed $$seed: [1-9][0-9]* mismatches .*, 0 against the reference$$" $$log); \
	  if [ $$status -eq 0 ] && [ $$passes -eq 1 ] && [ $$counts -eq 1 ] && [ $$mismatches -eq 0 ] \
	    && [ $$references -eq 0 ]; then verdict=PASS; \
	  elif [ $$status -ne 0 ] && [ $$fails -eq 1 ] && [ $$counts -eq 1 ] && [ $$mismatches -gt 0 ] \
	    && [ $$references -eq 0 ]; then verdict=FAIL; \
	  else verdict=ERROR; fi; \
	  [ $$verdict = $(3) ] && expected=$$((expected + 1)); \
	  line=$$(grep -m 1 -E '^MACRO READ (PASS|FAIL)|[Ee]rror' $$log); \
	  printf '%-5s seed %-3s %s\n' $$verdict $$seed "$${line:-no verdict, exit code $$status, see $$log}"; \
	  printf '%15s %s\n' "" "$$(grep -m 1 -o 'seed [0-9]*: [0-9]* read .*' $$log)"; \
	  [ $$mismatches -eq 0 ] || printf '%15s first: %s\n' "" \
	    "$$(grep -m 1 '^MACRO READ MISMATCH' $$log | cut -c 21- | sed -E 's/([0-9a-fxz]{12})[0-9a-fxz]{52}/\1.../g')"; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$runs -eq 0 ]; then echo "macro read: FAIL, no seeds in MACRO_READ_SEEDS"; exit 1; fi; \
	if [ $$expected -ne $$runs ]; then \
	  echo "macro read: FAIL, $$expected of $$runs seeds give $(3) on $(1), in $$elapsed s"; exit 1; \
	fi; \
	echo "macro read: $(3) (expected) in $$runs of $$runs seeds on $(1), in $$elapsed s"
endef

# ============================================================================
# Own model and the previous one
# ============================================================================

deep-macro-read:
	$(call macro_read_runs,$(MACRO_READ_OWN),$(MACRO_READ_DIR)/own,PASS)

# A copy of the model that holds rd_out in idle cycles, as release 3.0's
# first model did, must fail; it differs from the model in that line alone
deep-macro-read-selftest:
	@mkdir -p $(dir $(MACRO_READ_HELD))
	@if [ "$$(grep -c "^      rd_out <= 'x;$$" $(MACRO_READ_OWN))" -ne 1 ]; then \
	  echo "macro read: FAIL, no single idle assignment of rd_out in $(MACRO_READ_OWN)"; exit 1; \
	fi
	@sed "s/^      rd_out <= 'x;$$/      rd_out <= rd_out;/" $(MACRO_READ_OWN) > $(MACRO_READ_HELD)
	$(call macro_read_runs,$(MACRO_READ_HELD),$(MACRO_READ_DIR)/held/runs,FAIL)

endif
