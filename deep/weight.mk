# ----------------------------------------------------------------------------
# weight.mk : exhaustive unit test of the GPM weights
# ----------------------------------------------------------------------------

.PHONY: deep-weight-unit deep-weight-unit-selftest

ifndef DEEP_SUBMAKE

WEIGHT_UNIT_DIR      = $(DEEP_DIR)/unit/weight
WEIGHT_UNIT_MUTANT   = $(DEEP_DIR)/unit/weight_mutant
WEIGHT_UNIT_RTL      = $(DEEP_SRC)/rtl
WEIGHT_UNIT_MODULE   = $(WEIGHT_UNIT_RTL)/sgpm_gpm_weight.sv
WEIGHT_UNIT_TABLE    = $(WEIGHT_UNIT_DIR)/weight_table.hex
WEIGHT_UNIT_TB       = deep/weight_tb.sv
WEIGHT_UNIT_ROWS     = 10752
WEIGHT_UNIT_THREADS  = 2
WEIGHT_UNIT_READ     = ? base_row1 : base_row0;
WEIGHT_UNIT_SURVIVOR = ? {base_row1[10:3], ~base_row1[2], base_row1[1:0]} : base_row0;
WEIGHT_UNIT_FAULT    = ? base_row1 : {base_row0[10:4], ~base_row0[3], base_row0[2:0]};

# ============================================================================
# Expected weights
# ============================================================================

$(WEIGHT_UNIT_TABLE): deep/weight_table.py $(DEEP_SRC)/patched.sha256
	$(PYTHON) deep/weight_table.py --model $(DEEP_SRC)/model --out $@

# ============================================================================
# Run and verdict
# ============================================================================

# $(call weight_unit_run,module file,work folder,PASS or FAIL)
#
# A run passes with exit code 0, its PASS line over every row and no
# mismatch. It fails as expected only with mismatches and the FAIL line
# that follows the whole table, so a build error never counts as caught.
define weight_unit_run
	@for file in $(WEIGHT_UNIT_RTL)/sgpm_pkg.sv $(WEIGHT_UNIT_RTL)/sgpm_clock_gate.sv tb/scan/icg_cells.sv $(1) \
	  $(WEIGHT_UNIT_TB) $(WEIGHT_UNIT_TABLE); do \
	  test -f $$file || { echo "weight unit: FAIL, no $$file"; exit 1; }; \
	done
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); log=$(2)/sim.log; \
	$(SIM_RUN) --threads $(WEIGHT_UNIT_THREADS) --build-threads $(WEIGHT_UNIT_THREADS) \
	  $(WEIGHT_UNIT_RTL)/sgpm_pkg.sv $(WEIGHT_UNIT_RTL)/sgpm_clock_gate.sv tb/scan/icg_cells.sv $(1) $(WEIGHT_UNIT_TB) \
	  --top weight_tb --seed 1 +table=$(WEIGHT_UNIT_TABLE) > $$log 2>&1; status=$$?; \
	passes=$$(grep -c '^WEIGHT UNIT PASS: $(WEIGHT_UNIT_ROWS) rows' $$log); \
	mismatches=$$(grep -c '^WEIGHT UNIT MISMATCH' $$log); \
	fails=$$(grep -c '^WEIGHT UNIT FAIL: [1-9][0-9]* mismatches in $(WEIGHT_UNIT_ROWS) rows' $$log); \
	if [ $$status -eq 0 ] && [ $$passes -eq 1 ] && [ $$mismatches -eq 0 ]; then verdict=PASS; \
	elif [ $$status -ne 0 ] && [ $$fails -eq 1 ] && [ $$mismatches -gt 0 ]; then verdict=FAIL; \
	else verdict=ERROR; fi; \
	elapsed=$$(( $$(date +%s) - start )); \
	line=$$(grep -m 1 -E '^WEIGHT UNIT (PASS|FAIL)|testbench:|[Ee]rror' $$log); \
	printf '%-5s %s\n' $$verdict "$${line:-no verdict, exit code $$status, see $$log}"; \
	if [ $$verdict != $(3) ]; then \
	  echo "weight unit: FAIL, $$verdict where $(3) is expected on $(1), in $$elapsed s"; exit 1; \
	fi; \
	echo "weight unit: $(3) (expected) on $(1), in $$elapsed s"
endef

# $(call weight_unit_plant,name,replacement of the row select)
#
# The copy must differ from the module in the row select line alone
define weight_unit_plant
	@original=$(WEIGHT_UNIT_MODULE); mutant=$(WEIGHT_UNIT_MUTANT)/$(1)/rtl/sgpm_gpm_weight.sv; \
	mkdir -p $$(dirname $$mutant); \
	if [ "$$(grep -cF '$(WEIGHT_UNIT_READ)' $$original)" -ne 1 ]; then \
	  echo "weight unit: FAIL, no single '$(WEIGHT_UNIT_READ)' in $$original"; exit 1; \
	fi; \
	sed 's/$(WEIGHT_UNIT_READ)/$(2)/' $$original > $$mutant; \
	if [ "$$(diff $$original $$mutant | grep -c '^[<>]')" -ne 2 ] || [ "$$(grep -cF '$(2)' $$mutant)" -ne 1 ]; then \
	  echo "weight unit: FAIL, $$mutant differs from $$original in more than the row select"; exit 1; \
	fi; \
	echo "weight unit: $(1) planted, line $$(grep -nF '$(2)' $$mutant | cut -d: -f1) of $$mutant"
endef

# ============================================================================
# Release 3.0 and the planted faults
# ============================================================================

deep-weight-unit: $(WEIGHT_UNIT_TABLE)
	$(call weight_unit_run,$(WEIGHT_UNIT_MODULE),$(WEIGHT_UNIT_DIR)/run,PASS)

# Bit 2 of base_row1 inverted is the mutant that the sign-off draw left
# alive, and it must pass over the whole table. Every split has a column
# factor of 0, 4 or 8, so each lane adds a multiple of 8 to its row base and
# bits 2:0 of the base never reach the weight bits 5:3. Bit 3 of base_row0
# is the fault that must be caught.
deep-weight-unit-selftest: deep-weight-unit
	@rm -rf $(WEIGHT_UNIT_MUTANT) && mkdir -p $(WEIGHT_UNIT_MUTANT)
	$(call weight_unit_plant,base_row1_bit2,$(WEIGHT_UNIT_SURVIVOR))
	$(call weight_unit_run,$(WEIGHT_UNIT_MUTANT)/base_row1_bit2/rtl/sgpm_gpm_weight.sv,$(WEIGHT_UNIT_MUTANT)/base_row1_bit2/run,PASS)
	$(call weight_unit_plant,base_row0_bit3,$(WEIGHT_UNIT_FAULT))
	$(call weight_unit_run,$(WEIGHT_UNIT_MUTANT)/base_row0_bit3/rtl/sgpm_gpm_weight.sv,$(WEIGHT_UNIT_MUTANT)/base_row0_bit3/run,FAIL)

endif
