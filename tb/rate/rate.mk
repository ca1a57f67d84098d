# ----------------------------------------------------------------------------
# rate.mk : predictor rate testbench on the sources and their copies
# ----------------------------------------------------------------------------

RATE_DIR    = build/rate
RATE_COPIES = r14 compact lowpower deep area
RATE_SLOW   = tb/rate/pred_slow.patch
RATE_RUN    = SIM="$(SIM_RUN)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" THREADS=$(THREADS) \
  tb/rate/rate_run.sh

.PHONY: pred-rate pred-rate-derivatives pred-rate-negative

pred-rate:
	$(RATE_RUN) --src . --work $(RATE_DIR)/base --expect PASS

pred-rate-derivatives: $(addsuffix -src,$(RATE_COPIES))
	@for name in $(RATE_COPIES); do \
	  $(RATE_RUN) --src build/$$name/src --work $(RATE_DIR)/$$name --expect PASS || exit 1; \
	done

# The predictor before the mend writes fewer samples a cycle on negative
# angles, so the test must fail on stream B and on the one-angle stream.
# pred_slow.patch is the mend's commit reversed:
#   git diff 743b37f 743b37f~1 -- rtl/sgpm_pred.sv rtl/sgpm_pred_project.sv
pred-rate-negative:
	rm -rf $(RATE_DIR)/slow && mkdir -p $(RATE_DIR)/slow
	cp -r rtl $(RATE_DIR)/slow/
	patch -s -d $(RATE_DIR)/slow -p1 --no-backup-if-mismatch < $(RATE_SLOW)
	$(RATE_RUN) --src . --rtl $(RATE_DIR)/slow/rtl --work $(RATE_DIR)/negative --expect FAIL
