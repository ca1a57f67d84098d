# ----------------------------------------------------------------------------
# checks.mk : scan flush, reset X and threshold share checks
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

CHECKS_DIR     = build/checks
CHECK_DB      ?= $(LAYOUT_DIR)/3_4_place_dp.odb
CHECK_NETLIST ?= $(CHECKS_DIR)/netlist/$(basename $(notdir $(CHECK_DB))).v
SCAN_REPORT   ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
VT_DESIGN     ?= $(CHECK_NETLIST)
CHECK_LIBS     = $(filter-out %fakeram7_64x256.lib %fakeregfile_128x64.lib,$(LAYOUT_LIBS))
YOSYS         ?= yosys

# The report is written before the command's status is returned, so a
# failed check still shows its table.
run_check = @mkdir -p $(CHECKS_DIR); $(PYTHON) $(1) > $(CHECKS_DIR)/$(2).rpt 2>&1; \
  status=$$?; cat $(CHECKS_DIR)/$(2).rpt; exit $$status

SCAN_ARGS   = --report $(SCAN_REPORT) --liberty $(CHECK_LIBS) --sim "$(SIM_RUN)" \
              --yosys "$(YOSYS)" --threads $(THREADS)
XCHECK_ARGS = --rtl $(RTL_FILES) --sim "$(SIM_RUN)" --yosys "$(YOSYS)" --threads $(THREADS)

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest vt-share vt-share-selftest checks checks-selftest

checks: scan-sim xcheck vt-share
checks-selftest: scan-sim-selftest xcheck-selftest vt-share-selftest

# ============================================================================
# Netlist of the layout database
# ============================================================================

$(CHECKS_DIR)/netlist/%.v: $(LAYOUT_DIR)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# ============================================================================
# Scan flush
# ============================================================================

scan-sim: $(CHECK_NETLIST)
	$(call run_check,scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) $(SCAN_ARGS) \
	  --work $(CHECKS_DIR)/scan,scan_sim)

scan-sim-selftest: $(CHECK_NETLIST)
	$(call run_check,scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) $(SCAN_ARGS) \
	  --work $(CHECKS_DIR)/scan_selftest --selftest tests/cases/scan_chain_faults.txt,scan_sim_selftest)

# ============================================================================
# Reset from an unknown state
# ============================================================================

xcheck: $(CHECK_NETLIST)
	$(call run_check,scripts/reset_xcheck.py $(XCHECK_ARGS) --netlist $(CHECK_NETLIST) \
	  --liberty $(CHECK_LIBS) --work $(CHECKS_DIR)/xcheck,xcheck)

xcheck-selftest:
	$(call run_check,scripts/reset_xcheck.py $(XCHECK_ARGS) --work $(CHECKS_DIR)/xcheck_selftest \
	  --selftest tests/cases/xcheck_no_reset.args,xcheck_selftest)

# ============================================================================
# Threshold flavours
# ============================================================================

vt-share: $(VT_DESIGN)
	$(call run_check,scripts/vt_share.py $(VT_DESIGN),vt_share)

vt-share-selftest:
	$(call run_check,scripts/vt_share.py --selftest tests/cases/vt_share_slvt_heavy.v,vt_share_selftest)
