# ----------------------------------------------------------------------------
# drop.mk : static drop of the compact floorplan before placement
# ----------------------------------------------------------------------------

DROP_TABLE         = compact/power_r14.tsv.gz
DROP_INSTANCES     = build/signoff/sgpm_r14/power/instances.tsv
DROP_SCRIPT        = $(COMPACT_SRC)/flow/floorplan_drop.tcl
DROP_SELFTEST_DIR ?= $(COMPACT_DIR)/drop_selftest

.PHONY: compact-power-table compact-floorplan-drop compact-floorplan-drop-selftest

ifndef COMPACT_SUBMAKE

# ============================================================================
# Power of the 1.4 sign-off
# ============================================================================

# The table is kept in the repository, so that the check does not need the
# 1.4 sign-off run. This target writes it again from that run.
compact-power-table:
	$(PYTHON) compact/power_table.py --instances $(DROP_INSTANCES) --out $(DROP_TABLE)

# ============================================================================
# Drop of the chosen layout's grid
# ============================================================================

compact-floorplan-drop: compact-src
	$(COMPACT_MAKE) $(COMPACT_REPORTS)/floorplan_drop.rpt

# ============================================================================
# Self-test
# ============================================================================

# The check must stop on a broken table, on a missing one and on a table
# with one instance at 10 W, each on the chosen layout's grid.
compact-floorplan-drop-selftest: compact-src
	$(PYTHON) compact/power_table.py --selftest
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/2_pdn.odb
	@rm -rf $(DROP_SELFTEST_DIR) && mkdir -p $(DROP_SELFTEST_DIR)
	ln -s $(abspath $(COMPACT_LAYOUT)/2_pdn.odb) $(DROP_SELFTEST_DIR)/2_pdn.odb
	zcat $(DROP_TABLE) | awk -F'\t' 'BEGIN { OFS = "\t" } \
	  /^# total_w/ { next } \
	  /^#/ || /^instance/ { print; next } \
	  !done { $$3 = 10; done = 1 } \
	  { total += $$3; print } \
	  END { printf "# total_w %.6e\n", total }' | gzip -n > $(DROP_SELFTEST_DIR)/power_10w.tsv.gz
	@for table in missing.tsv.gz power_10w.tsv.gz; do \
	  case $$table in \
	    missing.tsv.gz)   expected="cannot read" ;; \
	    power_10w.tsv.gz) expected="static drop above the target" ;; \
	  esac; \
	  log=$(DROP_SELFTEST_DIR)/$${table%%.*}.log; \
	  if LAYOUT_DIR=$(DROP_SELFTEST_DIR) DROP_POWER_TABLE=$(DROP_SELFTEST_DIR)/$$table THREADS=$(THREADS) \
	    $(PNR_RUN) $(DROP_SCRIPT) > $$log 2>&1; then \
	    echo "floorplan_drop selftest: FAIL, $$table was accepted"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*$$expected" $$log || { echo "floorplan_drop selftest: FAIL, $$table stopped for another cause"; \
	    tail -5 $$log; exit 1; }; \
	  echo "floorplan_drop selftest: $$table rejected: $$(grep '^FAIL: ' $$log)"; \
	  grep '^floorplan_drop ' $$log || true; \
	done
	@echo "floorplan_drop selftest: PASS"

endif

# ============================================================================
# Drop stage inside the flow's own make
# ============================================================================

# The whole 1.4 workload power on the new grid, before any placement: the
# scan swap, and so every later stage, waits for it to pass.
ifdef COMPACT_SUBMAKE

$(STAMPS)/floorplan_drop.sha256: $(LAYOUT_DIR)/2_pdn.odb $(FLOW_DIR)/floorplan_drop.tcl $(DROP_TABLE) $(FLOW_BASE) layout-force
	$(update_stamp)

$(REPORTS)/floorplan_drop.rpt: $(STAMPS)/floorplan_drop.sha256
	@mkdir -p $(LOGS) $(REPORTS); echo "layout: floorplan_drop"
	DROP_POWER_TABLE=$(DROP_TABLE) THREADS=$(THREADS) $(PNR_RUN) $(FLOW_DIR)/floorplan_drop.tcl > $(LOGS)/floorplan_drop.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOGS)/floorplan_drop.log; exit 1; }
	@cat $@

$(LAYOUT_DIR)/3_1_scan_swap.odb: | $(REPORTS)/floorplan_drop.rpt

endif
