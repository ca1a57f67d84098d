# ----------------------------------------------------------------------------
# breakdown.mk : area breakdown of release 3.0 and its self-test
# ----------------------------------------------------------------------------

AREA_BREAKDOWN_RUN      ?= build/signoff/sgpm_deep
AREA_BREAKDOWN_SELFTEST  = build/area/breakdown_selftest
AREA_BREAKDOWN_ARGS      = --synth $(DEEP_SYNTH)/sgpm.v --tech-lef $(TECH_LEF) --lef $(SC_LEFS) $(DEEP_MACRO_LEFS) \
                           --run $(AREA_BREAKDOWN_RUN)

.PHONY: area-breakdown area-breakdown-selftest

# Reads release 3.0's working build and record run as they stand and
# rebuilds neither
area-breakdown:
	$(PYTHON) area/breakdown.py --layout $(DEEP_LAYOUT) $(AREA_BREAKDOWN_ARGS) --out area/breakdown_3.0.rst

# Each case is a layout folder of links to the real one with one input
# changed. The generator must exit 1 with the expected FAIL and write nothing.
area_breakdown_case = rm -rf $(1) && mkdir -p $(1) && \
  for file in $(abspath $(wildcard $(DEEP_LAYOUT)/*.def) $(DEEP_LAYOUT)/6_final.v $(DEEP_LAYOUT)/logs); do \
    ln -s $$file $(1)/; \
  done

area_breakdown_fails = $(PYTHON) area/breakdown.py --layout $(1) $(AREA_BREAKDOWN_ARGS) --out $(1)/breakdown.rst \
    > $(1)/breakdown.log 2>&1; status=$$?; tail -1 $(1)/breakdown.log; \
  if [ $$status -ne 1 ] || ! grep -q '^breakdown: FAIL .*$(2)' $(1)/breakdown.log || [ -e $(1)/breakdown.rst ]; then \
    echo "area: FAIL, the breakdown did not fail on $(3)"; exit 1; \
  fi; \
  echo "area: the breakdown fails on $(3), as it must"

area-breakdown-selftest:
	@$(call area_breakdown_case,$(AREA_BREAKDOWN_SELFTEST)/short)
	@rm $(AREA_BREAKDOWN_SELFTEST)/short/6_final.def
	@awk '/^COMPONENTS [0-9]+ ;$$/ { print "COMPONENTS " $$2 - 1 " ;"; next } \
	  !done && /^ *- .* SDFH/ { done = 1; next } { print }' \
	  $(DEEP_LAYOUT)/6_final.def > $(AREA_BREAKDOWN_SELFTEST)/short/6_final.def
	@$(call area_breakdown_fails,$(AREA_BREAKDOWN_SELFTEST)/short,cell_area_um2,a final DEF short of one flop)
	@$(call area_breakdown_case,$(AREA_BREAKDOWN_SELFTEST)/missing)
	@rm $(AREA_BREAKDOWN_SELFTEST)/missing/4_cts.def
	@$(call area_breakdown_fails,$(AREA_BREAKDOWN_SELFTEST)/missing,4_cts.def not found,a missing stage DEF)
	@$(call area_breakdown_case,$(AREA_BREAKDOWN_SELFTEST)/garbled)
	@rm $(AREA_BREAKDOWN_SELFTEST)/garbled/6_final.def
	@awk '!done && /^ *- .* SDFH/ { sub(/ ;$$/, ""); done = 1 } { print }' \
	  $(DEEP_LAYOUT)/6_final.def > $(AREA_BREAKDOWN_SELFTEST)/garbled/6_final.def
	@$(call area_breakdown_fails,$(AREA_BREAKDOWN_SELFTEST)/garbled,unparsed component line,a component line cut short)
