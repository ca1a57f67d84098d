# ----------------------------------------------------------------------------
# checks.mk : own checks and sign-off of the area release
# ----------------------------------------------------------------------------

.PHONY: area-check-floorplan area-check-floorplan-selftest area-scan-sim area-xcheck area-vt-share area-reset-values \
  area-spare-count area-tie-query area-island-map area-clock-ports area-clock-registers area-clock-registers-selftest \
  area-gate-fanin area-own-checks area-own-selftest area-checks area-signoff update-area-views

ifndef AREA_SUBMAKE

AREA_OWN = $(AREA_CHECKS)/own

# ============================================================================
# Flow checks on the final layout
# ============================================================================

# The final layout as built, with the patched RTL and the RAM's own model
AREA_CHECK_MAKE = EXTRA_MACRO_MODELS="$(DEEP_MODELS)" $(AREA_MAKE) -o $(AREA_LAYOUT)/6_final.odb \
  CHECK_DB=$(AREA_LAYOUT)/6_final.odb SCAN_REPORT=$(AREA_REPORTS)/scan_chains.rpt

# The final database is taken as built, so the netlist written from it is
# dropped whenever the database's content differs from the one it came from
AREA_CHECK_NETLIST = $(AREA_CHECKS)/netlist/6_final.v
define area_check_netlist
	@mkdir -p $(AREA_CHECKS)/netlist
	@sha256sum $(AREA_LAYOUT)/6_final.odb > $(AREA_CHECK_NETLIST).odb.new
	@cmp -s $(AREA_CHECK_NETLIST).odb.new $(AREA_CHECK_NETLIST).odb || rm -f $(AREA_CHECK_NETLIST)
	@mv -f $(AREA_CHECK_NETLIST).odb.new $(AREA_CHECK_NETLIST).odb
endef

area-scan-sim: area-src
	$(area_check_netlist)
	$(AREA_CHECK_MAKE) scan-sim

area-xcheck: area-src
	$(area_check_netlist)
	$(AREA_CHECK_MAKE) xcheck

area-vt-share: area-src
	$(area_check_netlist)
	$(AREA_CHECK_MAKE) vt-share

# ============================================================================
# Floorplan and scan rules
# ============================================================================

# The derivative's rules on the placed database as built, with the pin
# sides and order of release 2.1, which keeps 1.0's
AREA_PLACED    = $(AREA_LAYOUT)/3_4_place_dp.def
AREA_REFERENCE = $(COMPACT_LAYOUT)/6_final.def
AREA_FLOORPLAN = $(PYTHON) deep/check_floorplan.py --placed $(AREA_PLACED) --swapped $(AREA_LAYOUT)/3_1_scan_swap.def \
  --reference $(AREA_REFERENCE) --settings $(AREA_SRC)/flow/settings.tcl --limits signoff/sgpm_area.limits.toml \
  --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS)

area-check-floorplan: area-src
	@test -f $(AREA_PLACED) || { echo "area: FAIL, no placed layout in $(AREA_LAYOUT)"; exit 1; }
	@test -f $(AREA_REFERENCE) || { echo "area: FAIL, no final layout of release 2.1 in $(AREA_REFERENCE)"; exit 1; }
	@mkdir -p $(AREA_REPORTS)
	$(AREA_FLOORPLAN) --report $(AREA_REPORTS)/check_floorplan.rpt

area-check-floorplan-selftest: area-src
	$(AREA_FLOORPLAN) --selftest

# ============================================================================
# Spare cells, REVISION ties and islands
# ============================================================================

AREA_REVISION = 7

area-spare-count: area-synth
	@mkdir -p $(AREA_OWN)
	$(PYTHON) r14/spare_check.py count --netlist $(AREA_SYNTH)/sgpm.v --report $(AREA_OWN)/spare_count_synth.rpt
	@test -f $(AREA_LAYOUT)/6_final.v || { echo "area: FAIL, no final netlist in $(AREA_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py count --netlist $(AREA_LAYOUT)/6_final.v --report $(AREA_OWN)/spare_count_final.rpt

area-tie-query: area-synth
	@mkdir -p $(AREA_OWN)
	$(PYTHON) r14/spare_check.py ties --revision $(AREA_REVISION) --netlist $(AREA_SYNTH)/sgpm.v \
	  --report $(AREA_OWN)/tie_query_synth.rpt
	@test -f $(AREA_LAYOUT)/6_final.v || { echo "area: FAIL, no final netlist in $(AREA_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(AREA_REVISION) --netlist $(AREA_LAYOUT)/6_final.v \
	  --report $(AREA_OWN)/tie_query_final.rpt

# No standard cell may lie farther from an island than in release 1.4
AREA_ISLAND_REACH = 26.0
AREA_MAP_ARGS = --def $(AREA_LAYOUT)/6_final.def --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS) \
  --settings $(AREA_SRC)/flow/settings.tcl

area-island-map: area-src
	@test -f $(AREA_LAYOUT)/6_final.def || { echo "area: FAIL, no final layout in $(AREA_LAYOUT)"; exit 1; }
	@mkdir -p $(AREA_OWN)
	$(PYTHON) r14/island_map.py $(AREA_MAP_ARGS) --chains $(AREA_REPORTS)/scan_chains.rpt \
	  --report $(AREA_OWN)/island_map.rpt --rst $(AREA_OWN)/islands.rst
	@tail -4 $(AREA_OWN)/island_map.rpt
	$(PYTHON) compact/island_reach.py --report $(AREA_OWN)/island_map.rpt --limit $(AREA_ISLAND_REACH)

# ============================================================================
# Reset values
# ============================================================================

# CONFIG with REVISION 7 at 8 lanes and STATUS bit 4, as the reset check
# reads them on the patched RTL and on the final netlist
AREA_RESET_VALUES = --expect 0x018=00000708 --clear 0x008:4

area-reset-values: area-xcheck
	$(PYTHON) eco/r15/reset_values.py --report $(AREA_CHECKS)/xcheck.rpt $(AREA_RESET_VALUES)

# ============================================================================
# Clock at the port registers and at every register
# ============================================================================

AREA_CLOCK_ENV = FLOW_DIR=$(AREA_SRC)/flow LAYOUT_DIR=$(AREA_LAYOUT) LAYOUT_SDC=$(AREA_SRC)/constraints/sgpm_func.sdc \
  REPAIR_SDC=$(AREA_SRC)/flow/layout.sdc MACRO_LEFS="$(DEEP_MACRO_LEFS)" LAYOUT_LIBS="$(DEEP_LIBS)" \
  LAYOUT_LIBS_FAST="$(DEEP_LIBS_FAST)"

area-clock-ports: area-src
	@mkdir -p $(AREA_LOGS)
	@for corner in slow fast; do \
	  rm -f $(AREA_REPORTS)/clock_ports_6_final.$$corner.rpt; \
	  CLOCK_PORTS_STAGE=6_final CLOCK_PORTS_CORNER=$$corner $(AREA_CLOCK_ENV) $(PNR_RUN) compact/clock_ports.tcl \
	    > $(AREA_LOGS)/clock_ports.$$corner.log 2>&1 || { tail -20 $(AREA_LOGS)/clock_ports.$$corner.log; exit 1; }; \
	  test -s $(AREA_REPORTS)/clock_ports_6_final.$$corner.rpt || { echo "area: FAIL, no clock port report at $$corner"; exit 1; }; \
	  sed -n '1,/^hclk /p' $(AREA_REPORTS)/clock_6_final.$$corner.rpt; echo; \
	  cat $(AREA_REPORTS)/clock_ports_6_final.$$corner.rpt; echo; \
	done

# Gated and free registers alike within 30 ps of their clock's mean
AREA_SKEW_LIMIT = 30.0

area-clock-registers: area-src
	@mkdir -p $(AREA_LOGS)
	@for corner in slow fast; do \
	  rm -f $(AREA_REPORTS)/clock_registers_6_final.$$corner.rpt; \
	  CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SKEW_LIMIT=$(AREA_SKEW_LIMIT) $(AREA_CLOCK_ENV) \
	    $(PNR_RUN) lowpower/clock_registers.tcl > $(AREA_LOGS)/clock_registers.$$corner.log 2>&1 \
	    || { tail -20 $(AREA_LOGS)/clock_registers.$$corner.log; exit 1; }; \
	  test -s $(AREA_REPORTS)/clock_registers_6_final.$$corner.rpt || { echo "area: FAIL, no clock report at $$corner"; exit 1; }; \
	  cat $(AREA_REPORTS)/clock_registers_6_final.$$corner.rpt; echo; \
	done

area-clock-registers-selftest: area-src
	@mkdir -p $(AREA_LOGS)
	@CLOCK_STAGE=6_final CLOCK_CORNER=slow CLOCK_SKEW_LIMIT=1.0 $(AREA_CLOCK_ENV) $(PNR_RUN) lowpower/clock_registers.tcl \
	  > $(AREA_LOGS)/clock_registers_selftest.log 2>&1 \
	  && { echo "area: FAIL, a skew bound of 1 ps was met"; exit 1; } \
	  || { grep -h '^FAIL\|skew above' $(AREA_LOGS)/clock_registers_selftest.log | head -2; \
	       echo "area: the register clock report fails on a bound of 1 ps, as it must"; }
	@rm -f $(AREA_REPORTS)/clock_registers_6_final.slow.rpt

# No clock gate enable may follow a port in function
area-gate-fanin: area-src
	@test -f $(AREA_LAYOUT)/6_final.v || { echo "area: FAIL, no final netlist in $(AREA_LAYOUT)"; exit 1; }
	@mkdir -p $(AREA_OWN)
	$(PYTHON) lowpower/gate_fanin.py --netlist $(AREA_LAYOUT)/6_final.v --liberty $(DEEP_CHECK_LIBS) \
	  --lef $(SC_LEFS) $(DEEP_MACRO_LEFS) --report $(AREA_OWN)/gate_fanin_6_final.rpt

# ============================================================================
# All own checks and their self-tests
# ============================================================================

area-own-checks: area-spare-count area-tie-query area-island-map area-reset-values area-clock-ports area-clock-registers \
  area-gate-fanin

# Each new or changed check on a broken input: faults planted in the placed
# DEF, a bound of 1 ps, and release 3.0's netlist and reset report, which
# carry REVISION 6 at 8 lanes
AREA_XCHECK_SELFTEST_ARGS = --rtl $$(RTL_FILES) --sim "$$(SIM_RUN)" --yosys "$$(YOSYS)" --threads $$(THREADS) \
  --liberty $$(CHECK_LIBS)

area-own-selftest: area-check-floorplan-selftest area-clock-registers-selftest
	@test -f $(AREA_LAYOUT)/6_final.def || { echo "area: FAIL, no layout $(AREA_LAYOUT)/6_final.def"; exit 1; }
	$(PYTHON) r14/spare_check.py --selftest
	$(PYTHON) r14/island_map.py $(AREA_MAP_ARGS) --selftest
	@test -f $(AREA_OWN)/island_map.rpt || $(MAKE) --no-print-directory area-island-map
	$(PYTHON) compact/island_reach.py --report $(AREA_OWN)/island_map.rpt --limit $(AREA_ISLAND_REACH) --selftest
	@test -f $(DEEP_LAYOUT)/6_final.v || { echo "area: FAIL, no netlist of release 3.0"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(AREA_REVISION) --netlist $(DEEP_LAYOUT)/6_final.v \
	  && { echo "area: FAIL, the ties of 3.0 passed for REVISION $(AREA_REVISION)"; exit 1; } \
	  || echo "area: the ties of 3.0 fail, as they must"
	@test -f $(DEEP_CHECKS)/xcheck.rpt || { echo "area: FAIL, no reset report of release 3.0"; exit 1; }
	$(PYTHON) eco/r15/reset_values.py --report $(DEEP_CHECKS)/xcheck.rpt $(AREA_RESET_VALUES) \
	  && { echo "area: FAIL, the reset values of 3.0 passed for 3.1"; exit 1; } \
	  || echo "area: the reset values of 3.0 fail, as they must"
	$(AREA_CHECK_MAKE) checks-selftest XCHECK_ARGS='$(AREA_XCHECK_SELFTEST_ARGS)'

# ============================================================================
# Sign-off
# ============================================================================

area-checks: area-check-floorplan area-own-checks
	$(area_check_netlist)
	$(AREA_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(AREA_REPORTS)/clock_6_final.$$corner.rpt; done

area-signoff: compact-layout r15-src area area-checks
	$(SIGNOFF) run $(AREA_CONFIG)

# The abstract and both timing views under views/area, held equal to the
# built ones by the sign-off
update-area-views: area
	@mkdir -p views/area
	cp $(addprefix $(AREA_DIR)/views/,$(COMMITTED_VIEWS)) views/area/

endif

ifndef AREA_SUBMAKE

# The whole die with the macros, the M7 bands and the islands marked
.PHONY: area-picture

area-picture: area-layout
	PICTURE_DEF=$(AREA_LAYOUT)/6_final.def PICTURE_PNG=$(AREA_LAYOUT)/picture.png MACRO_LEFS="$(DEEP_MACRO_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit r14/island_picture.tcl \
	  > $(AREA_LOGS)/island_picture.log 2>&1 || { tail -20 $(AREA_LOGS)/island_picture.log; exit 1; }
	$(PYTHON_EXE) r14/island_picture.py --def $(AREA_LAYOUT)/6_final.def --png $(AREA_LAYOUT)/picture.png \
	  --out doc/layout_area.png

endif
