# ----------------------------------------------------------------------------
# grade.mk : the 1.1 GHz grade of the SGPM search engine
# ----------------------------------------------------------------------------

GRADE_DIR      = build/grade
GRADE_SRC      = $(GRADE_DIR)/src
GRADE_LAYOUT   = $(GRADE_DIR)/layout
GRADE_REPORTS  = $(GRADE_LAYOUT)/reports
GRADE_LOGS     = $(GRADE_LAYOUT)/logs
GRADE_STAMPS   = $(GRADE_LAYOUT)/stamps
GRADE_PATCHES  = $(sort $(wildcard grade/*.patch))
GRADE_SCRIPTS  = $(sort $(wildcard grade/flow/*))
GRADE_CONFIG   = signoff/sgpm_1100.toml

.PHONY: grade grade-src grade-place grade-route grade-start grade-paths grade-check-floorplan grade-scan-sim grade-xcheck grade-vt-share \
  grade-checks grade-signoff ci-grade-early update-grade-views grade-picture

ifndef GRADE_SUBMAKE

# ============================================================================
# Sources of the grade
# ============================================================================

# The flow and the constraints of release 1.1 are copied, the patches in
# grade/ applied to the copy and the grade's own scripts added to it.
GRADE_COPIED = $(sort $(wildcard constraints/*.sdc)) $(sort $(wildcard flow/*.tcl flow/*.py flow/*.sdc))

grade-src: $(GRADE_SRC)/patched.sha256

$(GRADE_STAMPS)/src.sha256: $(GRADE_COPIED) $(ECO_PATCHES) $(GRADE_PATCHES) $(GRADE_SCRIPTS) grade/grade.mk layout-force
	$(update_stamp)

$(GRADE_SRC)/patched.sha256: $(GRADE_STAMPS)/src.sha256
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)/flow
	tar cf - $(GRADE_COPIED) | tar xf - -C $(GRADE_SRC)
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  patch -s -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(GRADE_SCRIPTS),cp $(GRADE_SCRIPTS) $(GRADE_SRC)/flow/)
	cd $(GRADE_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

# ============================================================================
# Layout of the grade
# ============================================================================

# The 1.0 flow runs in the grade's folder from the patched copy. The
# synthesized netlist is that of 1.0.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_SUBMAKE=1 ECO_SUBMAKE=1 FLOW_DIR=$(GRADE_SRC)/flow \
  LAYOUT_DIR=$(GRADE_LAYOUT) LAYOUT_SDC=$(GRADE_SRC)/constraints/sgpm_func.sdc \
  REPAIR_SDC=$(GRADE_SRC)/flow/layout.sdc VIEWS_DIR=$(GRADE_DIR)/views

grade-place: grade-src synth
	$(GRADE_MAKE) place

grade-route: grade-src synth
	$(GRADE_MAKE) route

grade: grade-src synth
	$(GRADE_MAKE) gds final views

# ============================================================================
# Checks and sign-off of the grade
# ============================================================================

# The project's checks run on the grade's final layout as built, or the
# sub-make would run the flow again
GRADE_CHECK_MAKE = $(GRADE_MAKE) -o $(GRADE_LAYOUT)/6_final.odb CHECKS_DIR=$(GRADE_DIR)/checks \
  CHECK_DB=$(GRADE_LAYOUT)/6_final.odb

grade-check-floorplan: grade-src synth
	$(GRADE_MAKE) check-floorplan

grade-scan-sim: grade-src
	$(GRADE_CHECK_MAKE) scan-sim

grade-xcheck: grade-src
	$(GRADE_CHECK_MAKE) xcheck

grade-vt-share: grade-src
	$(GRADE_CHECK_MAKE) vt-share

grade-checks: grade grade-check-floorplan
	$(GRADE_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(GRADE_REPORTS)/clock_6_final.$$corner.rpt; done

# The frozen check starts from the 1.0 final layout
grade-signoff: grade-checks $(LAYOUT_DIR)/6_final.def
	signoff run $(GRADE_CONFIG)

# Constraints of the grade on the placed database that continuous
# integration builds, whose pins and taps the grade keeps
ci-grade-early: ci-flow grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(CI_DB).def -j $(SIGNOFF_JOBS) --out build/signoff/ci_grade_early

# The abstract and both timing views of the grade are committed under
# views/1100 and held equal to the built ones by the sign-off
update-grade-views: grade
	@mkdir -p views/1100
	cp $(addprefix $(GRADE_DIR)/views/,$(COMMITTED_VIEWS)) views/1100/

grade-picture: grade
	PICTURE_DEF=$(GRADE_LAYOUT)/6_final.def PICTURE_PNG=doc/layout_1100.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(GRADE_LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(GRADE_LOGS)/layout_picture.log; exit 1; }

# ============================================================================
# Starting point
# ============================================================================

# The 1.0 final layout timed under release 1.1's constraints with only the
# clk period and the crossing bound lowered to 0.909 ns, and its margins by
# path class
GRADE_START     = $(GRADE_DIR)/start
GRADE_START_RUN = build/signoff/grade_start

$(GRADE_START)/constraints/sgpm_func.sdc: $(ECO_SRC)/patched.sha256 grade/grade.mk
	rm -rf $(GRADE_START)/constraints && mkdir -p $(GRADE_START)
	cp -r $(ECO_SRC)/constraints $(GRADE_START)/
	sed -i -e 's/-period 1000 \[get_ports clk\]/-period 909 [get_ports clk]/' -e 's/set_max_delay 1000 /set_max_delay 909 /' \
	  $(GRADE_START)/constraints/*.sdc

# Worst setup paths of a layout at SS in func, with cell and wire delay and
# where they lie: report, layout, constraints folder, start port or nothing
worst_paths = @PATHS_DB=$(2).odb PATHS_SPEF=$(2).slow.spef PATHS_CORNER=slow PATHS_SDC_DIR=$(3) PATHS_FROM=$(4) \
  PATHS_REPORT=$(1) $(PNR_RUN) $(GRADE_SRC)/flow/worst_paths.tcl > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }; \
  cat $(1)

grade-start: $(GRADE_START)/constraints/sgpm_func.sdc grade-src final
	-signoff run $(GRADE_CONFIG) -D layout=$(LAYOUT_DIR)/6_final -D sdc=$(GRADE_START)/constraints \
	  --only slack --out $(GRADE_START_RUN) -j 4
	$(PYTHON) scripts/margin_classes.py --run $(GRADE_START_RUN) --units > $(GRADE_START)/margins.rpt
	@cat $(GRADE_START)/margins.rpt
	$(call worst_paths,$(GRADE_START)/worst_paths.rpt,$(LAYOUT_DIR)/6_final,$(GRADE_START)/constraints,)
	$(call worst_paths,$(GRADE_START)/res_ready_paths.rpt,$(LAYOUT_DIR)/6_final,$(GRADE_START)/constraints,res_ready)

# The same paths on the grade's own layout
grade-paths: grade
	$(call worst_paths,$(GRADE_REPORTS)/worst_paths.rpt,$(GRADE_LAYOUT)/6_final,$(GRADE_SRC)/constraints,)
	$(call worst_paths,$(GRADE_REPORTS)/res_ready_paths.rpt,$(GRADE_LAYOUT)/6_final,$(GRADE_SRC)/constraints,res_ready)

endif
