# ----------------------------------------------------------------------------
# checks.mk : own checks and sign-off of the deep-memory derivative
# ----------------------------------------------------------------------------

.PHONY: deep-check-floorplan deep-check-floorplan-selftest deep-scan-sim deep-xcheck deep-vt-share deep-reset-values \
  deep-spare-count deep-tie-query deep-island-map deep-clock-ports deep-clock-registers deep-clock-registers-selftest \
  deep-gate-fanin deep-own-checks deep-own-selftest deep-checks deep-signoff update-deep-views

ifndef DEEP_SUBMAKE

DEEP_OWN = $(DEEP_CHECKS)/own

# ============================================================================
# Flow checks on the final layout
# ============================================================================

# The final layout as built, with the patched RTL and the RAM's own model
DEEP_CHECK_MAKE = EXTRA_MACRO_MODELS="$(DEEP_MODELS)" $(DEEP_MAKE) -o $(DEEP_LAYOUT)/6_final.odb \
  CHECK_DB=$(DEEP_LAYOUT)/6_final.odb SCAN_REPORT=$(DEEP_REPORTS)/scan_chains.rpt

# The final database is taken as built, so the netlist written from it is
# dropped whenever the database's content differs from the one it came from
DEEP_CHECK_NETLIST = $(DEEP_CHECKS)/netlist/6_final.v
define deep_check_netlist
	@mkdir -p $(DEEP_CHECKS)/netlist
	@sha256sum $(DEEP_LAYOUT)/6_final.odb > $(DEEP_CHECK_NETLIST).odb.new
	@cmp -s $(DEEP_CHECK_NETLIST).odb.new $(DEEP_CHECK_NETLIST).odb || rm -f $(DEEP_CHECK_NETLIST)
	@mv -f $(DEEP_CHECK_NETLIST).odb.new $(DEEP_CHECK_NETLIST).odb
endef

deep-scan-sim: deep-src
	$(deep_check_netlist)
	$(DEEP_CHECK_MAKE) scan-sim

deep-xcheck: deep-src
	$(deep_check_netlist)
	$(DEEP_CHECK_MAKE) xcheck

deep-vt-share: deep-src
	$(deep_check_netlist)
	$(DEEP_CHECK_MAKE) vt-share

# ============================================================================
# Floorplan and scan rules
# ============================================================================

# The derivative's rules on the placed database as built, with the pin
# sides and order of release 2.1, which keeps 1.0's
DEEP_PLACED    = $(DEEP_LAYOUT)/3_4_place_dp.def
DEEP_REFERENCE = $(COMPACT_LAYOUT)/6_final.def
DEEP_FLOORPLAN = $(PYTHON) deep/check_floorplan.py --placed $(DEEP_PLACED) --swapped $(DEEP_LAYOUT)/3_1_scan_swap.def \
  --reference $(DEEP_REFERENCE) --settings $(DEEP_SRC)/flow/settings.tcl --limits signoff/sgpm_deep.limits.toml \
  --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS)

deep-check-floorplan: deep-src
	@test -f $(DEEP_PLACED) || { echo "deep: FAIL, no placed layout in $(DEEP_LAYOUT)"; exit 1; }
	@test -f $(DEEP_REFERENCE) || { echo "deep: FAIL, no final layout of release 2.1 in $(DEEP_REFERENCE)"; exit 1; }
	@mkdir -p $(DEEP_REPORTS)
	$(DEEP_FLOORPLAN) --report $(DEEP_REPORTS)/check_floorplan.rpt

deep-check-floorplan-selftest: deep-src
	$(DEEP_FLOORPLAN) --selftest

# ============================================================================
# Spare cells, REVISION ties and islands
# ============================================================================

DEEP_REVISION = 6

deep-spare-count: deep-synth
	@mkdir -p $(DEEP_OWN)
	$(PYTHON) r14/spare_check.py count --netlist $(DEEP_SYNTH)/sgpm.v --report $(DEEP_OWN)/spare_count_synth.rpt
	@test -f $(DEEP_LAYOUT)/6_final.v || { echo "deep: FAIL, no final netlist in $(DEEP_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py count --netlist $(DEEP_LAYOUT)/6_final.v --report $(DEEP_OWN)/spare_count_final.rpt

deep-tie-query: deep-synth
	@mkdir -p $(DEEP_OWN)
	$(PYTHON) r14/spare_check.py ties --revision $(DEEP_REVISION) --netlist $(DEEP_SYNTH)/sgpm.v \
	  --report $(DEEP_OWN)/tie_query_synth.rpt
	@test -f $(DEEP_LAYOUT)/6_final.v || { echo "deep: FAIL, no final netlist in $(DEEP_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(DEEP_REVISION) --netlist $(DEEP_LAYOUT)/6_final.v \
	  --report $(DEEP_OWN)/tie_query_final.rpt

# No standard cell may lie farther from an island than in release 1.4
DEEP_ISLAND_REACH = 26.0
DEEP_MAP_ARGS = --def $(DEEP_LAYOUT)/6_final.def --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS) \
  --settings $(DEEP_SRC)/flow/settings.tcl

deep-island-map: deep-src
	@test -f $(DEEP_LAYOUT)/6_final.def || { echo "deep: FAIL, no final layout in $(DEEP_LAYOUT)"; exit 1; }
	@mkdir -p $(DEEP_OWN)
	$(PYTHON) r14/island_map.py $(DEEP_MAP_ARGS) --chains $(DEEP_REPORTS)/scan_chains.rpt \
	  --report $(DEEP_OWN)/island_map.rpt --rst $(DEEP_OWN)/islands.rst
	@tail -4 $(DEEP_OWN)/island_map.rpt
	$(PYTHON) compact/island_reach.py --report $(DEEP_OWN)/island_map.rpt --limit $(DEEP_ISLAND_REACH)

# ============================================================================
# Reset values
# ============================================================================

# CONFIG with REVISION 6 at 8 lanes and STATUS bit 4, as the reset check
# reads them on the patched RTL and on the final netlist
DEEP_RESET_VALUES = --expect 0x018=00000608 --clear 0x008:4

deep-reset-values: deep-xcheck
	$(PYTHON) eco/r15/reset_values.py --report $(DEEP_CHECKS)/xcheck.rpt $(DEEP_RESET_VALUES)

# ============================================================================
# Clock at the port registers and at every register
# ============================================================================

DEEP_CLOCK_ENV = FLOW_DIR=$(DEEP_SRC)/flow LAYOUT_DIR=$(DEEP_LAYOUT) LAYOUT_SDC=$(DEEP_SRC)/constraints/sgpm_func.sdc \
  REPAIR_SDC=$(DEEP_SRC)/flow/layout.sdc MACRO_LEFS="$(DEEP_MACRO_LEFS)" LAYOUT_LIBS="$(DEEP_LIBS)" \
  LAYOUT_LIBS_FAST="$(DEEP_LIBS_FAST)"

deep-clock-ports: deep-src
	@mkdir -p $(DEEP_LOGS)
	@for corner in slow fast; do \
	  rm -f $(DEEP_REPORTS)/clock_ports_6_final.$$corner.rpt; \
	  CLOCK_PORTS_STAGE=6_final CLOCK_PORTS_CORNER=$$corner $(DEEP_CLOCK_ENV) $(PNR_RUN) compact/clock_ports.tcl \
	    > $(DEEP_LOGS)/clock_ports.$$corner.log 2>&1 || { tail -20 $(DEEP_LOGS)/clock_ports.$$corner.log; exit 1; }; \
	  test -s $(DEEP_REPORTS)/clock_ports_6_final.$$corner.rpt || { echo "deep: FAIL, no clock port report at $$corner"; exit 1; }; \
	  sed -n '1,/^hclk /p' $(DEEP_REPORTS)/clock_6_final.$$corner.rpt; echo; \
	  cat $(DEEP_REPORTS)/clock_ports_6_final.$$corner.rpt; echo; \
	done

# Gated and free registers alike within 30 ps of their clock's mean
DEEP_SKEW_LIMIT = 30.0

deep-clock-registers: deep-src
	@mkdir -p $(DEEP_LOGS)
	@for corner in slow fast; do \
	  rm -f $(DEEP_REPORTS)/clock_registers_6_final.$$corner.rpt; \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SKEW_LIMIT=$(DEEP_SKEW_LIMIT) $(DEEP_CLOCK_ENV) \
	    $(PNR_RUN) lowpower/clock_registers.tcl > $(DEEP_LOGS)/clock_registers.$$corner.log 2>&1 \
	    || { tail -20 $(DEEP_LOGS)/clock_registers.$$corner.log; exit 1; }; \
	  test -s $(DEEP_REPORTS)/clock_registers_6_final.$$corner.rpt || { echo "deep: FAIL, no clock report at $$corner"; exit 1; }; \
	  cat $(DEEP_REPORTS)/clock_registers_6_final.$$corner.rpt; echo; \
	done

deep-clock-registers-selftest: deep-src
	@mkdir -p $(DEEP_LOGS)
	@CLOCK_STAGE=6_final CLOCK_CORNER=slow CLOCK_SKEW_LIMIT=1.0 $(DEEP_CLOCK_ENV) $(PNR_RUN) lowpower/clock_registers.tcl \
	  > $(DEEP_LOGS)/clock_registers_selftest.log 2>&1 \
	  && { echo "deep: FAIL, a skew bound of 1 ps was met"; exit 1; } \
	  || { grep -h '^FAIL\|skew above' $(DEEP_LOGS)/clock_registers_selftest.log | head -2; \
	       echo "deep: the register clock report fails on a bound of 1 ps, as it must"; }
	@rm -f $(DEEP_REPORTS)/clock_registers_6_final.slow.rpt

# No clock gate enable may follow a port in function
deep-gate-fanin: deep-src
	@test -f $(DEEP_LAYOUT)/6_final.v || { echo "deep: FAIL, no final netlist in $(DEEP_LAYOUT)"; exit 1; }
	@mkdir -p $(DEEP_OWN)
	$(PYTHON) lowpower/gate_fanin.py --netlist $(DEEP_LAYOUT)/6_final.v --liberty $(DEEP_CHECK_LIBS) \
	  --lef $(SC_LEFS) $(DEEP_MACRO_LEFS) --report $(DEEP_OWN)/gate_fanin_6_final.rpt

# ============================================================================
# All own checks and their self-tests
# ============================================================================

deep-own-checks: deep-spare-count deep-tie-query deep-island-map deep-reset-values deep-clock-ports deep-clock-registers \
  deep-gate-fanin

# Each new or changed check on a broken input: faults planted in the placed
# DEF, a bound of 1 ps, and release 2.1's netlist and reset report, which
# carry REVISION 5 at 16 lanes
DEEP_XCHECK_SELFTEST_ARGS = --rtl $$(RTL_FILES) --sim "$$(SIM_RUN)" --yosys "$$(YOSYS)" --threads $$(THREADS) \
  --liberty $$(CHECK_LIBS)

deep-own-selftest: deep-check-floorplan-selftest deep-clock-registers-selftest
	@test -f $(DEEP_LAYOUT)/6_final.def || { echo "deep: FAIL, no layout $(DEEP_LAYOUT)/6_final.def"; exit 1; }
	$(PYTHON) r14/spare_check.py --selftest
	$(PYTHON) r14/island_map.py $(DEEP_MAP_ARGS) --selftest
	@test -f $(DEEP_OWN)/island_map.rpt || $(MAKE) --no-print-directory deep-island-map
	$(PYTHON) compact/island_reach.py --report $(DEEP_OWN)/island_map.rpt --limit $(DEEP_ISLAND_REACH) --selftest
	@test -f $(LOWPOWER_LAYOUT)/6_final.v || { echo "deep: FAIL, no netlist of release 2.1"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(DEEP_REVISION) --netlist $(LOWPOWER_LAYOUT)/6_final.v \
	  && { echo "deep: FAIL, the ties of 2.1 passed for REVISION $(DEEP_REVISION)"; exit 1; } \
	  || echo "deep: the ties of 2.1 fail, as they must"
	@test -f $(LOWPOWER_CHECKS)/xcheck.rpt || { echo "deep: FAIL, no reset report of release 2.1"; exit 1; }
	$(PYTHON) eco/r15/reset_values.py --report $(LOWPOWER_CHECKS)/xcheck.rpt $(DEEP_RESET_VALUES) \
	  && { echo "deep: FAIL, the reset values of 2.1 passed for 3.0"; exit 1; } \
	  || echo "deep: the reset values of 2.1 fail, as they must"
	$(DEEP_CHECK_MAKE) checks-selftest XCHECK_ARGS='$(DEEP_XCHECK_SELFTEST_ARGS)'

# ============================================================================
# Sign-off
# ============================================================================

deep-checks: deep-check-floorplan deep-own-checks
	$(deep_check_netlist)
	$(DEEP_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(DEEP_REPORTS)/clock_6_final.$$corner.rpt; done

deep-signoff: compact-layout r15-src deep deep-checks
	$(SIGNOFF) run $(DEEP_CONFIG)

# The abstract and both timing views under views/deep, held equal to the
# built ones by the sign-off
update-deep-views: deep
	@mkdir -p views/deep
	cp $(addprefix $(DEEP_DIR)/views/,$(COMMITTED_VIEWS)) views/deep/

endif

ifndef DEEP_SUBMAKE

# The whole die with the macros, the M7 bands and the islands marked
.PHONY: deep-picture

deep-picture: deep-layout
	PICTURE_DEF=$(DEEP_LAYOUT)/6_final.def PICTURE_PNG=$(DEEP_LAYOUT)/picture.png MACRO_LEFS="$(DEEP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit r14/island_picture.tcl \
	  > $(DEEP_LOGS)/island_picture.log 2>&1 || { tail -20 $(DEEP_LOGS)/island_picture.log; exit 1; }
	$(PYTHON_EXE) r14/island_picture.py --def $(DEEP_LAYOUT)/6_final.def --png $(DEEP_LAYOUT)/picture.png \
	  --out doc/layout_deep.png

endif
