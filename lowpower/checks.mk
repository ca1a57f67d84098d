# ----------------------------------------------------------------------------
# checks.mk : own checks and sign-off of the power release
# ----------------------------------------------------------------------------

.PHONY: lowpower-check-floorplan lowpower-check-floorplan-selftest lowpower-scan-sim lowpower-xcheck lowpower-vt-share \
  lowpower-reset-values lowpower-spare-count lowpower-tie-query lowpower-island-map lowpower-clock-ports lowpower-clock-ports-selftest \
  lowpower-clock-registers lowpower-clock-registers-selftest lowpower-gate-checks lowpower-own-checks lowpower-own-selftest lowpower-checks lowpower-signoff-1100 lowpower-signoff-1000 lowpower-signoff \
  update-lowpower-views

ifndef LOWPOWER_SUBMAKE

LOWPOWER_OWN = $(LOWPOWER_CHECKS)/own
LOWPOWER_BASE = $(COMPACT_DIR)

# ============================================================================
# Flow checks on the final layout
# ============================================================================

# The final layout as built, with the patched RTL
LOWPOWER_CHECK_MAKE = $(LOWPOWER_MAKE) -o $(LOWPOWER_LAYOUT)/6_final.odb CHECK_DB=$(LOWPOWER_LAYOUT)/6_final.odb \
  SCAN_REPORT=$(LOWPOWER_REPORTS)/scan_chains.rpt

lowpower-scan-sim: lowpower-src
	$(LOWPOWER_CHECK_MAKE) scan-sim

lowpower-xcheck: lowpower-src
	$(LOWPOWER_CHECK_MAKE) xcheck

lowpower-vt-share: lowpower-src
	$(LOWPOWER_CHECK_MAKE) vt-share

# ============================================================================
# Floorplan and scan rules
# ============================================================================

# Release 2.0's rules on the placed database as built, with the pin sides
# and order of 2.0's final layout
LOWPOWER_PLACED    = $(LOWPOWER_LAYOUT)/3_4_place_dp.def
LOWPOWER_FLOORPLAN = $(PYTHON) compact/check_floorplan.py --placed $(LOWPOWER_PLACED) \
  --swapped $(LOWPOWER_LAYOUT)/3_1_scan_swap.def --reference $(LOWPOWER_BASE)/layout/6_final.def \
  --settings $(LOWPOWER_SRC)/flow/settings.tcl --limits signoff/sgpm_lowpower.limits.toml \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

lowpower-check-floorplan: lowpower-src compact-layout
	@test -f $(LOWPOWER_PLACED) || { echo "lowpower: FAIL, no placed layout in $(LOWPOWER_LAYOUT)"; exit 1; }
	@mkdir -p $(LOWPOWER_REPORTS)
	$(LOWPOWER_FLOORPLAN) --report $(LOWPOWER_REPORTS)/check_floorplan.rpt

lowpower-check-floorplan-selftest: lowpower-src
	$(LOWPOWER_FLOORPLAN) --selftest

# ============================================================================
# Spare cells, REVISION ties and islands
# ============================================================================

lowpower-spare-count: lowpower-synth
	@mkdir -p $(LOWPOWER_OWN)
	$(PYTHON) r14/spare_check.py count --netlist $(LOWPOWER_SYNTH)/sgpm.v --report $(LOWPOWER_OWN)/spare_count_synth.rpt
	@test -f $(LOWPOWER_LAYOUT)/6_final.v || { echo "lowpower: FAIL, no final netlist in $(LOWPOWER_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py count --netlist $(LOWPOWER_LAYOUT)/6_final.v --report $(LOWPOWER_OWN)/spare_count_final.rpt

LOWPOWER_REVISION = 5

lowpower-tie-query: lowpower-synth
	@mkdir -p $(LOWPOWER_OWN)
	$(PYTHON) r14/spare_check.py ties --revision $(LOWPOWER_REVISION) --netlist $(LOWPOWER_SYNTH)/sgpm.v \
	  --report $(LOWPOWER_OWN)/tie_query_synth.rpt
	@test -f $(LOWPOWER_LAYOUT)/6_final.v || { echo "lowpower: FAIL, no final netlist in $(LOWPOWER_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(LOWPOWER_REVISION) --netlist $(LOWPOWER_LAYOUT)/6_final.v \
	  --report $(LOWPOWER_OWN)/tie_query_final.rpt

# No standard cell may lie farther from an island than in release 1.4
LOWPOWER_ISLAND_REACH = 26.0
LOWPOWER_MAP_ARGS = --def $(LOWPOWER_LAYOUT)/6_final.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
  --settings $(LOWPOWER_SRC)/flow/settings.tcl

lowpower-island-map: lowpower-src
	@test -f $(LOWPOWER_LAYOUT)/6_final.def || { echo "lowpower: FAIL, no final layout in $(LOWPOWER_LAYOUT)"; exit 1; }
	@mkdir -p $(LOWPOWER_OWN)
	$(PYTHON) r14/island_map.py $(LOWPOWER_MAP_ARGS) --chains $(LOWPOWER_REPORTS)/scan_chains.rpt \
	  --report $(LOWPOWER_OWN)/island_map.rpt --rst $(LOWPOWER_OWN)/islands.rst
	@tail -4 $(LOWPOWER_OWN)/island_map.rpt
	$(PYTHON) compact/island_reach.py --report $(LOWPOWER_OWN)/island_map.rpt --limit $(LOWPOWER_ISLAND_REACH)

# ============================================================================
# Reset values
# ============================================================================

# CONFIG with REVISION 5 and STATUS bit 4 as the reset check reads them on
# the patched RTL and on the final netlist
LOWPOWER_RESET_VALUES = --expect 0x018=00000510 --clear 0x008:4

lowpower-reset-values: lowpower-xcheck
	$(PYTHON) eco/r15/reset_values.py --report $(LOWPOWER_CHECKS)/xcheck.rpt $(LOWPOWER_RESET_VALUES)

# ============================================================================
# Clock at the port registers
# ============================================================================

# The flow's clock report gives the insertion over every register; the skew
# at the registers behind the data ports needs a session of its own.
LOWPOWER_CLOCK_PORTS = FLOW_DIR=$(LOWPOWER_SRC)/flow LAYOUT_DIR=$(LOWPOWER_LAYOUT) \
  LAYOUT_SDC=$(LOWPOWER_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(LOWPOWER_SRC)/flow/layout.sdc \
  $(PNR_RUN) compact/clock_ports.tcl

lowpower-clock-ports: lowpower-src
	@mkdir -p $(LOWPOWER_LOGS)
	@for corner in slow fast; do \
	  rm -f $(LOWPOWER_REPORTS)/clock_ports_6_final.$$corner.rpt; \
	  CLOCK_PORTS_STAGE=6_final CLOCK_PORTS_CORNER=$$corner $(LOWPOWER_CLOCK_PORTS) \
	    > $(LOWPOWER_LOGS)/clock_ports.$$corner.log 2>&1 || { tail -20 $(LOWPOWER_LOGS)/clock_ports.$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  for report in clock_6_final.$$corner.rpt clock_ports_6_final.$$corner.rpt; do \
	    test -s $(LOWPOWER_REPORTS)/$$report || { echo "lowpower: FAIL, no clock report $(LOWPOWER_REPORTS)/$$report"; exit 1; }; \
	  done; \
	  sed -n '1,/^hclk /p' $(LOWPOWER_REPORTS)/clock_6_final.$$corner.rpt; echo; \
	  cat $(LOWPOWER_REPORTS)/clock_ports_6_final.$$corner.rpt; echo; \
	done

# The placed stage has no parasitics, so the session must stop
lowpower-clock-ports-selftest: lowpower-src
	@mkdir -p $(LOWPOWER_LOGS)
	@CLOCK_PORTS_STAGE=3_4_place_dp CLOCK_PORTS_CORNER=slow $(LOWPOWER_CLOCK_PORTS) > $(LOWPOWER_LOGS)/clock_ports_selftest.log 2>&1 \
	  && { echo "lowpower: FAIL, the clock port report ran without parasitics"; exit 1; } \
	  || { grep -h '^FAIL' $(LOWPOWER_LOGS)/clock_ports_selftest.log; echo "lowpower: the clock port report fails without parasitics, as it must"; }

# ============================================================================
# Clock at every register
# ============================================================================

# Gated and free registers alike stay within the skew bound of the port
# registers, 5% of the period or 30 ps
LOWPOWER_SKEW_LIMIT = 30.0
LOWPOWER_CLOCK_REGISTERS = FLOW_DIR=$(LOWPOWER_SRC)/flow LAYOUT_DIR=$(LOWPOWER_LAYOUT) \
  LAYOUT_SDC=$(LOWPOWER_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(LOWPOWER_SRC)/flow/layout.sdc \
  $(PNR_RUN) lowpower/clock_registers.tcl

lowpower-clock-registers: lowpower-src
	@mkdir -p $(LOWPOWER_LOGS)
	@for corner in slow fast; do \
	  rm -f $(LOWPOWER_REPORTS)/clock_registers_6_final.$$corner.rpt; \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SKEW_LIMIT=$(LOWPOWER_SKEW_LIMIT) $(LOWPOWER_CLOCK_REGISTERS) \
	    > $(LOWPOWER_LOGS)/clock_registers.$$corner.log 2>&1 || { tail -20 $(LOWPOWER_LOGS)/clock_registers.$$corner.log; exit 1; }; \
	  test -s $(LOWPOWER_REPORTS)/clock_registers_6_final.$$corner.rpt \
	    || { echo "lowpower: FAIL, no clock report at $$corner"; exit 1; }; \
	  cat $(LOWPOWER_REPORTS)/clock_registers_6_final.$$corner.rpt; echo; \
	done

# A bound of 1 ps must fail on the final layout
lowpower-clock-registers-selftest: lowpower-src
	@mkdir -p $(LOWPOWER_LOGS)
	@CLOCK_STAGE=6_final CLOCK_CORNER=slow CLOCK_SKEW_LIMIT=1.0 $(LOWPOWER_CLOCK_REGISTERS) \
	  > $(LOWPOWER_LOGS)/clock_registers_selftest.log 2>&1 \
	  && { echo "lowpower: FAIL, a skew bound of 1 ps was met"; exit 1; } \
	  || { grep -h '^FAIL\|skew above' $(LOWPOWER_LOGS)/clock_registers_selftest.log | head -2; \
	       echo "lowpower: the register clock report fails on a bound of 1 ps, as it must"; }
	@rm -f $(LOWPOWER_REPORTS)/clock_registers_6_final.slow.rpt

# ============================================================================
# All own checks and their self-tests
# ============================================================================

# The gate checks of release 2.1 on the final netlist: no port in a gate
# enable, the core reset from a random start, each new gate's open cycles and
# the unit test of the latency maximum
lowpower-gate-checks: lowpower-src
	@test -f $(LOWPOWER_LAYOUT)/6_final.v || { echo "lowpower: FAIL, no final netlist in $(LOWPOWER_LAYOUT)"; exit 1; }
	$(MAKE) --no-print-directory lowpower-gate-fanin NETLIST=$(LOWPOWER_LAYOUT)/6_final.v
	$(MAKE) --no-print-directory lowpower-reset-random RESET_NETLIST=$(LOWPOWER_LAYOUT)/6_final.v
	$(MAKE) --no-print-directory lowpower-gate-activity lowpower-latency-unit

lowpower-own-checks: lowpower-spare-count lowpower-tie-query lowpower-island-map lowpower-reset-values lowpower-clock-ports \
  lowpower-clock-registers lowpower-gate-checks

# Each own check on a broken input: faults planted in the placed DEF, the
# hand-written netlist, the layout without one island cell, a map with a
# cell past the limit, and release 2.0's netlist and reset report, which
# carry REVISION 4
# The flow's reset self-test runs the RTL alone, which instantiates the
# island cells and so needs their Liberty models as well
LOWPOWER_XCHECK_SELFTEST_ARGS = --rtl $$(RTL_FILES) --sim "$$(SIM_RUN)" --yosys "$$(YOSYS)" --threads $$(THREADS) \
  --liberty $$(CHECK_LIBS)

lowpower-own-selftest: lowpower-check-floorplan-selftest lowpower-clock-ports-selftest lowpower-clock-registers-selftest \
  lowpower-gate-fanin-selftest lowpower-gate-activity-selftest lowpower-reset-random-selftest lowpower-reset-random-faults \
  lowpower-bench-negative-selftest lowpower-latency-unit-selftest
	@test -f $(LOWPOWER_LAYOUT)/6_final.def || { echo "lowpower: FAIL, no layout $(LOWPOWER_LAYOUT)/6_final.def"; exit 1; }
	$(PYTHON) r14/spare_check.py --selftest
	$(PYTHON) r14/island_map.py $(LOWPOWER_MAP_ARGS) --selftest
	@test -f $(LOWPOWER_OWN)/island_map.rpt || $(MAKE) --no-print-directory lowpower-island-map
	$(PYTHON) compact/island_reach.py --report $(LOWPOWER_OWN)/island_map.rpt --limit $(LOWPOWER_ISLAND_REACH) --selftest
	@test -f $(LOWPOWER_BASE)/layout/6_final.v || { echo "lowpower: FAIL, no netlist of release 2.0"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(LOWPOWER_REVISION) --netlist $(LOWPOWER_BASE)/layout/6_final.v \
	  && { echo "lowpower: FAIL, the ties of 2.0 passed for REVISION $(LOWPOWER_REVISION)"; exit 1; } \
	  || echo "lowpower: the ties of 2.0 fail, as they must"
	@test -f $(LOWPOWER_BASE)/checks/xcheck.rpt || { echo "lowpower: FAIL, no reset report of release 2.0"; exit 1; }
	$(PYTHON) eco/r15/reset_values.py --report $(LOWPOWER_BASE)/checks/xcheck.rpt $(LOWPOWER_RESET_VALUES) \
	  && { echo "lowpower: FAIL, the reset values of 2.0 passed for 2.1"; exit 1; } \
	  || echo "lowpower: the reset values of 2.0 fail, as they must"
	$(LOWPOWER_CHECK_MAKE) checks-selftest XCHECK_ARGS='$(LOWPOWER_XCHECK_SELFTEST_ARGS)'

# ============================================================================
# Sign-off at both grades on one database
# ============================================================================

# The checks run on the layout as it stands, and the sign-off targets build
# it first
lowpower-checks: lowpower-check-floorplan lowpower-own-checks
	$(LOWPOWER_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(LOWPOWER_REPORTS)/clock_6_final.$$corner.rpt; done

lowpower-signoff-1100: compact-layout r15-src lowpower lowpower-checks
	signoff run $(LOWPOWER_CONFIG)

lowpower-signoff-1000: compact-layout r15-src lowpower lowpower-checks
	signoff run $(LOWPOWER_CONFIG_1000)

lowpower-signoff: lowpower-signoff-1100 lowpower-signoff-1000

# The abstract and both timing views, built once for both grades, are
# committed under views/lowpower and held equal to the built ones by the
# sign-off
update-lowpower-views: lowpower
	@mkdir -p views/lowpower
	cp $(addprefix $(LOWPOWER_DIR)/views/,$(COMMITTED_VIEWS)) views/lowpower/

endif
