# ----------------------------------------------------------------------------
# layout.mk : floorplan drop and RAM pin markers of release 3.0
# ----------------------------------------------------------------------------

DEEP_DROP_TABLE     = deep/power_r21.tsv.gz
DEEP_DROP_INSTANCES = build/signoff/sgpm_lowpower/power/instances.tsv

.PHONY: deep-power-table deep-floorplan-drop deep-floorplan-drop-selftest deep-pin-markers \
  deep-pin-markers-selftest

ifndef DEEP_SUBMAKE

# ============================================================================
# Power of the 2.1 sign-off
# ============================================================================

# The table is kept in the repository, so that the check does not need the
# 2.1 sign-off run at 1.0 ns. This target writes it again from that run.
deep-power-table:
	@test -f $(DEEP_DROP_INSTANCES) || { echo "deep: FAIL, no power of release 2.1 in $(DEEP_DROP_INSTANCES)"; exit 1; }
	$(PYTHON) compact/power_table.py --instances $(DEEP_DROP_INSTANCES) --out $(DEEP_DROP_TABLE).new
	zcat $(DEEP_DROP_TABLE).new | sed '1s/the release 1\.4 sign-off at 0\.909 ns/the release 2.1 sign-off at 1.0 ns/' \
	  | gzip -n > $(DEEP_DROP_TABLE)
	@rm -f $(DEEP_DROP_TABLE).new
	@zcat $(DEEP_DROP_TABLE) | head -2

# ============================================================================
# Drop of the grid before placement
# ============================================================================

deep-floorplan-drop: deep-src
	$(DEEP_MAKE) $(DEEP_REPORTS)/floorplan_drop.rpt

# The check must stop on a missing table and on a table with one instance
# at 10 W, each on the derivative's grid
DEEP_DROP_SELFTEST_DIR = $(DEEP_DIR)/drop_selftest

deep-floorplan-drop-selftest: deep-src
	$(DEEP_MAKE) $(DEEP_LAYOUT)/2_pdn.odb
	@rm -rf $(DEEP_DROP_SELFTEST_DIR) && mkdir -p $(DEEP_DROP_SELFTEST_DIR)
	ln -s $(abspath $(DEEP_LAYOUT)/2_pdn.odb) $(DEEP_DROP_SELFTEST_DIR)/2_pdn.odb
	zcat $(DEEP_DROP_TABLE) | awk -F'\t' 'BEGIN { OFS = "\t" } \
	  /^# total_w/ { next } \
	  /^#/ || /^instance/ { print; next } \
	  !done { $$3 = 10; done = 1 } \
	  { total += $$3; print } \
	  END { printf "# total_w %.6e\n", total }' | gzip -n > $(DEEP_DROP_SELFTEST_DIR)/power_10w.tsv.gz
	@for table in missing.tsv.gz power_10w.tsv.gz; do \
	  case $$table in \
	    missing.tsv.gz)   expected="cannot read" ;; \
	    power_10w.tsv.gz) expected="static drop above the target" ;; \
	  esac; \
	  log=$(DEEP_DROP_SELFTEST_DIR)/$${table%%.*}.log; \
	  if LAYOUT_DIR=$(DEEP_DROP_SELFTEST_DIR) DROP_POWER_TABLE=$(DEEP_DROP_SELFTEST_DIR)/$$table THREADS=$(THREADS) \
	    MACRO_LEFS="$(DEEP_MACRO_LEFS)" LAYOUT_LIBS="$(DEEP_LIBS)" $(PNR_RUN) $(DEEP_SRC)/flow/floorplan_drop.tcl \
	    > $$log 2>&1; then \
	    echo "floorplan_drop selftest: FAIL, $$table was accepted"; exit 1; \
	  fi; \
	  grep -q "^FAIL: .*$$expected" $$log || { echo "floorplan_drop selftest: FAIL, $$table stopped for another cause"; \
	    tail -5 $$log; exit 1; }; \
	  echo "floorplan_drop selftest: $$table rejected: $$(grep '^FAIL: ' $$log)"; \
	  grep '^floorplan_drop ' $$log || true; \
	done
	@echo "floorplan_drop selftest: PASS"

# ============================================================================
# Router markers on the RAM pins
# ============================================================================

# Markers of detailed routing within reach of a RAM's pin edge, counted on
# the routed layout; any such marker fails
DEEP_PIN_MARKERS = $(PYTHON) deep/flow/pin_markers.py --def $(DEEP_LAYOUT)/5_2_route.def \
  --markers $(DEEP_REPORTS)/route_drc.rpt --log $(DEEP_LOGS)/detail_route.log --lef $(DEEP_MACRO_LEFS) \
  --master fakeram7_256x256

deep-pin-markers: deep-src
	$(DEEP_MAKE) $(DEEP_LAYOUT)/5_2_route.odb
	$(DEEP_PIN_MARKERS) --report $(DEEP_REPORTS)/ram_pin_markers.rpt

deep-pin-markers-selftest:
	$(PYTHON) deep/flow/pin_markers.py --selftest

endif

# ============================================================================
# Inside the flow's own make
# ============================================================================

# Release 2.1's workload power in place of release 1.4's
ifdef DEEP_SUBMAKE

DROP_TABLE = $(DEEP_DROP_TABLE)

$(STAMPS)/floorplan_drop.sha256: $(DEEP_DROP_TABLE)

endif
