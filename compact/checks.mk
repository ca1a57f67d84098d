# ----------------------------------------------------------------------------
# checks.mk : own checks and sign-off of the compact derivative
# ----------------------------------------------------------------------------

.PHONY: compact-check-floorplan compact-check-floorplan-selftest compact-scan-sim compact-xcheck compact-vt-share \
  compact-reset-values compact-spare-count compact-tie-query compact-island-map compact-clock-ports compact-clock-ports-selftest \
  compact-own-checks compact-own-selftest compact-checks compact-signoff-1100 compact-signoff-1000 compact-signoff \
  update-compact-views

ifndef COMPACT_SUBMAKE

COMPACT_OWN = $(COMPACT_CHECKS)/own
COMPACT_BLOCK = build/r14

# ============================================================================
# Flow checks on the final layout
# ============================================================================

# The final layout as built, with the patched RTL
COMPACT_CHECK_MAKE = $(COMPACT_MAKE) -o $(COMPACT_LAYOUT)/6_final.odb CHECK_DB=$(COMPACT_LAYOUT)/6_final.odb \
  SCAN_REPORT=$(COMPACT_REPORTS)/scan_chains.rpt

compact-scan-sim: compact-src
	$(COMPACT_CHECK_MAKE) scan-sim

compact-xcheck: compact-src
	$(COMPACT_CHECK_MAKE) xcheck

compact-vt-share: compact-src
	$(COMPACT_CHECK_MAKE) vt-share

# ============================================================================
# Floorplan and scan rules
# ============================================================================

# Release 1.0's rules, with the pin stretches, regfile rules and pin order of
# the derivative, on the placed database as built
COMPACT_PLACED    = $(COMPACT_LAYOUT)/3_4_place_dp.def
COMPACT_FLOORPLAN = $(PYTHON) compact/check_floorplan.py --placed $(COMPACT_PLACED) \
  --swapped $(COMPACT_LAYOUT)/3_1_scan_swap.def --reference $(COMPACT_BLOCK)/layout/6_final.def \
  --settings $(COMPACT_SRC)/flow/settings.tcl --limits signoff/sgpm_compact.limits.toml \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

compact-check-floorplan: compact-src
	@test -f $(COMPACT_PLACED) || { echo "compact: FAIL, no placed layout in $(COMPACT_LAYOUT)"; exit 1; }
	@mkdir -p $(COMPACT_REPORTS)
	$(COMPACT_FLOORPLAN) --report $(COMPACT_REPORTS)/check_floorplan.rpt

compact-check-floorplan-selftest: compact-src
	$(COMPACT_FLOORPLAN) --selftest

# ============================================================================
# Spare cells, REVISION ties and islands
# ============================================================================

compact-spare-count: compact-synth
	@mkdir -p $(COMPACT_OWN)
	$(PYTHON) r14/spare_check.py count --netlist $(COMPACT_SYNTH)/sgpm.v --report $(COMPACT_OWN)/spare_count_synth.rpt
	@test -f $(COMPACT_LAYOUT)/6_final.v || { echo "compact: FAIL, no final netlist in $(COMPACT_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py count --netlist $(COMPACT_LAYOUT)/6_final.v --report $(COMPACT_OWN)/spare_count_final.rpt

COMPACT_REVISION = 4

compact-tie-query: compact-synth
	@mkdir -p $(COMPACT_OWN)
	$(PYTHON) r14/spare_check.py ties --revision $(COMPACT_REVISION) --netlist $(COMPACT_SYNTH)/sgpm.v \
	  --report $(COMPACT_OWN)/tie_query_synth.rpt
	@test -f $(COMPACT_LAYOUT)/6_final.v || { echo "compact: FAIL, no final netlist in $(COMPACT_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(COMPACT_REVISION) --netlist $(COMPACT_LAYOUT)/6_final.v \
	  --report $(COMPACT_OWN)/tie_query_final.rpt

# No standard cell may lie farther from an island than in release 1.4
COMPACT_ISLAND_REACH = 26.0
COMPACT_MAP_ARGS = --def $(COMPACT_LAYOUT)/6_final.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  --settings $(COMPACT_SRC)/flow/settings.tcl

compact-island-map: compact-src
	@test -f $(COMPACT_LAYOUT)/6_final.def || { echo "compact: FAIL, no final layout in $(COMPACT_LAYOUT)"; exit 1; }
	@mkdir -p $(COMPACT_OWN)
	$(PYTHON) r14/island_map.py $(COMPACT_MAP_ARGS) --chains $(COMPACT_REPORTS)/scan_chains.rpt \
	  --report $(COMPACT_OWN)/island_map.rpt --rst $(COMPACT_OWN)/islands.rst
	@tail -4 $(COMPACT_OWN)/island_map.rpt
	$(PYTHON) compact/island_reach.py --report $(COMPACT_OWN)/island_map.rpt --limit $(COMPACT_ISLAND_REACH)

# ============================================================================
# Reset values
# ============================================================================

# CONFIG with REVISION 4 and STATUS bit 4 as the reset check reads them on
# the patched RTL and on the final netlist
COMPACT_RESET_VALUES = --expect 0x018=00000410 --clear 0x008:4

compact-reset-values: compact-xcheck
	$(PYTHON) eco/r15/reset_values.py --report $(COMPACT_CHECKS)/xcheck.rpt $(COMPACT_RESET_VALUES)

# ============================================================================
# Clock at the port registers
# ============================================================================

# The flow's clock report gives the insertion over every register; the skew
# at the registers behind the data ports needs a session of its own.
COMPACT_CLOCK_PORTS = FLOW_DIR=$(COMPACT_SRC)/flow LAYOUT_DIR=$(COMPACT_LAYOUT) \
  LAYOUT_SDC=$(COMPACT_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(COMPACT_SRC)/flow/layout.sdc \
  $(PNR_RUN) compact/clock_ports.tcl

compact-clock-ports: compact-src
	@mkdir -p $(COMPACT_LOGS)
	@for corner in slow fast; do \
	  rm -f $(COMPACT_REPORTS)/clock_ports_6_final.$$corner.rpt; \
	  CLOCK_PORTS_STAGE=6_final CLOCK_PORTS_CORNER=$$corner $(COMPACT_CLOCK_PORTS) \
	    > $(COMPACT_LOGS)/clock_ports.$$corner.log 2>&1 || { tail -20 $(COMPACT_LOGS)/clock_ports.$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  for report in clock_6_final.$$corner.rpt clock_ports_6_final.$$corner.rpt; do \
	    test -s $(COMPACT_REPORTS)/$$report || { echo "compact: FAIL, no clock report $(COMPACT_REPORTS)/$$report"; exit 1; }; \
	  done; \
	  sed -n '1,/^hclk /p' $(COMPACT_REPORTS)/clock_6_final.$$corner.rpt; echo; \
	  cat $(COMPACT_REPORTS)/clock_ports_6_final.$$corner.rpt; echo; \
	done

# The placed stage has no parasitics, so the session must stop
compact-clock-ports-selftest: compact-src
	@mkdir -p $(COMPACT_LOGS)
	@CLOCK_PORTS_STAGE=3_4_place_dp CLOCK_PORTS_CORNER=slow $(COMPACT_CLOCK_PORTS) > $(COMPACT_LOGS)/clock_ports_selftest.log 2>&1 \
	  && { echo "compact: FAIL, the clock port report ran without parasitics"; exit 1; } \
	  || { grep -h '^FAIL' $(COMPACT_LOGS)/clock_ports_selftest.log; echo "compact: the clock port report fails without parasitics, as it must"; }

# ============================================================================
# All own checks and their self-tests
# ============================================================================

compact-own-checks: compact-spare-count compact-tie-query compact-island-map compact-reset-values compact-clock-ports

# Each own check on a broken input: faults planted in the placed DEF, the
# hand-written netlist, the layout without one island cell, a map with a
# cell past the limit, and the block's netlist and reset report, which
# carry REVISION 3
# The flow's reset self-test runs the RTL alone, which instantiates the
# island cells and so needs their Liberty models as well
COMPACT_XCHECK_SELFTEST_ARGS = --rtl $$(RTL_FILES) --sim "$$(SIM_RUN)" --yosys "$$(YOSYS)" --threads $$(THREADS) \
  --liberty $$(CHECK_LIBS)

compact-own-selftest: compact-check-floorplan-selftest compact-clock-ports-selftest
	@test -f $(COMPACT_LAYOUT)/6_final.def || { echo "compact: FAIL, no layout $(COMPACT_LAYOUT)/6_final.def"; exit 1; }
	$(PYTHON) r14/spare_check.py --selftest
	$(PYTHON) r14/island_map.py $(COMPACT_MAP_ARGS) --selftest
	@test -f $(COMPACT_OWN)/island_map.rpt || $(MAKE) --no-print-directory compact-island-map
	$(PYTHON) compact/island_reach.py --report $(COMPACT_OWN)/island_map.rpt --limit $(COMPACT_ISLAND_REACH) --selftest
	@test -f $(COMPACT_BLOCK)/layout/6_final.v || { echo "compact: FAIL, no netlist of the block"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(COMPACT_REVISION) --netlist $(COMPACT_BLOCK)/layout/6_final.v \
	  && { echo "compact: FAIL, the ties of the block passed for REVISION $(COMPACT_REVISION)"; exit 1; } \
	  || echo "compact: the ties of the block fail, as they must"
	@test -f $(COMPACT_BLOCK)/checks/xcheck.rpt || { echo "compact: FAIL, no reset report of the block"; exit 1; }
	$(PYTHON) eco/r15/reset_values.py --report $(COMPACT_BLOCK)/checks/xcheck.rpt $(COMPACT_RESET_VALUES) \
	  && { echo "compact: FAIL, the reset values of the block passed for 2.0"; exit 1; } \
	  || echo "compact: the reset values of the block fail, as they must"
	$(COMPACT_CHECK_MAKE) checks-selftest XCHECK_ARGS='$(COMPACT_XCHECK_SELFTEST_ARGS)'

# ============================================================================
# Sign-off at both grades on one database
# ============================================================================

# The checks run on the layout as it stands, and the sign-off targets build
# it first
compact-checks: compact-check-floorplan compact-own-checks
	$(COMPACT_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(COMPACT_REPORTS)/clock_6_final.$$corner.rpt; done

# The frozen check starts from the block's final layout
compact-signoff-1100: r14-layout compact compact-checks
	signoff run $(COMPACT_CONFIG)

compact-signoff-1000: r14-layout compact compact-checks
	signoff run $(COMPACT_CONFIG_1000)

compact-signoff: compact-signoff-1100 compact-signoff-1000

# The abstract and both timing views, built once for both grades, are
# committed under views/compact and held equal to the built ones by the
# sign-off
update-compact-views: compact
	@mkdir -p views/compact
	cp $(addprefix $(COMPACT_DIR)/views/,$(COMMITTED_VIEWS)) views/compact/

endif
