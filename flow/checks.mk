# ----------------------------------------------------------------------------
# checks.mk : scan flush, reset X, threshold share, synchroniser delay checks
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

# ============================================================================
# Late synchroniser resolution
# ============================================================================

# The crossing runs are the bench runs with a drifting fabric period. Each
# runs with a delay model bound into every synchroniser, which lets a first
# stage take a new value one cycle late at SYNC_DELAY_PERCENT of its changes.
# The model reaches into the design, so the sign-off bench cannot carry it.
SYNC_DELAY_DIR      = build/sync_delay
SYNC_DELAY_SEED    ?= 1
SYNC_DELAY_PERCENT ?= 50
SYNC_DELAY_FILES    = $(BENCH_FILES) tb/meta/sgpm_sync_delay.sv
SYNC_DELAY_COUNTS   = sed -n -e '/^sync delay: sgpm_tb/!d' -e 's/^sync delay: sgpm_tb\.dut\.[a-z_]*\.//' -e 's/^u_sync_//' \
                        -e 's/^g_status\[0\]\.u_sync_status/enabled/' -e 's/^g_status\[1\]\.u_sync_status/busy/' \
                        -e 's/^g_status\[2\]\.u_sync_status/core_reset/' -e 's/^g_status\[3\]\.u_sync_status/halted/' \
                        -e 's/\.u_delay \([0-9]*\) of \([0-9]*\) .*/ \1\/\2/p'

.PHONY: sync-delay

sync-delay:
	@rm -rf $(SYNC_DELAY_DIR) && mkdir -p $(SYNC_DELAY_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if "+hclk_ns=" in a))' \
	  > $(SYNC_DELAY_DIR)/runs.txt
	@echo "sync delay: seed $(SYNC_DELAY_SEED), $(SYNC_DELAY_PERCENT)% of changes one cycle late, delayed/changes by synchroniser"
	@start=$$(date +%s); failed=0; run=0; while read -r args; do run=$$((run + 1)); log=$(SYNC_DELAY_DIR)/run$$run.log; \
	  $(SIM_RUN) $(SYNC_DELAY_FILES) --top sgpm_tb --seed 1 $$args +sync_delay_seed=$(SYNC_DELAY_SEED) \
	    +sync_delay_percent=$(SYNC_DELAY_PERCENT) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	    && [ $$(grep -c '^sync delay: ' $$log) -eq 7 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s  %-34s  %s\n' "$$verdict" "$$args" "$$($(SYNC_DELAY_COUNTS) $$log | tr '\n' ' ')"; \
	  [ $$verdict = PASS ] || grep -h -m 3 'BENCH FAIL' $$log | sed 's/^/      /'; \
	done < $(SYNC_DELAY_DIR)/runs.txt; \
	[ $$run -gt 0 ] || { echo "sync delay: FAIL, no crossing runs in design.json"; exit 1; }; \
	if [ $$failed -eq 0 ]; then echo "sync delay: PASS, $$run runs in $$(( $$(date +%s) - start )) s"; \
	else echo "sync delay: FAIL, $$failed of $$run runs failed"; exit 1; fi
