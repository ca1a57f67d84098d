# ----------------------------------------------------------------------------
# r14.mk : the block on the 1.4 base with spare-cell islands
# ----------------------------------------------------------------------------
#
# The block is laid out afresh on the base of release 1.4, from synthesis at
# 0.909 ns with the 1.1 GHz grade's constraints, with spare-cell islands and a
# REVISION set by tie cells, and signed off on one database at 1.1 GHz and at
# 1.0 GHz. Its sources carry the function of release 1.5: the patches of
# release 1.1, of the grade, of releases 1.3, 1.4 and 1.5 apply in that order
# to a copy under build/r14/src, and the 1.0 flow runs from that copy in
# build/r14. Each stage redoes itself when the content of its inputs changes.

R14_DIR      = build/r14
R14_SRC      = $(R14_DIR)/src
R14_SYNTH    = $(R14_DIR)/synth
R14_LAYOUT   = $(R14_DIR)/layout
R14_REPORTS  = $(R14_LAYOUT)/reports
R14_LOGS     = $(R14_LAYOUT)/logs
R14_STAMPS   = $(R14_LAYOUT)/stamps
R14_CHECKS   = $(R14_DIR)/checks
R14_PATCHES  = eco/constraints.patch grade/constraints.patch $(sort $(wildcard eco/r13/*.patch)) $(sort $(wildcard r14/*.patch)) \
  eco/r15/rtl.patch eco/r15/model.patch eco/r15/bench.patch
R14_REVISION = 3
R14_SCRIPTS  = $(sort $(wildcard r14/flow/*))
R14_KEEP     = tools/synth_keep_r14.tcl
R14_CONFIG   = signoff/sgpm_r14.toml
R14_CONFIG_1000 = signoff/sgpm_r14_1000.toml

.PHONY: r14 r14-stage r14-src r14-synth r14-place r14-route r14-layout r14-check-floorplan r14-scan-sim r14-xcheck r14-vt-share \
  r14-own-checks r14-checks r14-signoff r14-signoff-1100 r14-signoff-1000 update-r14-views r14-picture \
  r14-island-map r14-spare-count r14-tie-query r14-own-selftest update-r14-island-map ci-r14-sources ci-r14-early

ifndef R14_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

R14_RTL_FILES = rtl/sgpm_pkg.sv $(filter-out rtl/sgpm_pkg.sv,$(sort $(wildcard rtl/*.sv) rtl/sgpm_rev_id.sv rtl/sgpm_spare.sv))
R14_COPIED = design.json $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv)) \
  tb/sgpm_tb.sv $(sort $(wildcard tb/scan/*.sv tb/xcheck/*.sv tb/meta/*.sv)) \
  $(sort $(wildcard model/*.py)) tests/gen_cases.py $(sort $(wildcard tests/cases/*.hex)) \
  $(sort $(wildcard constraints/*.sdc)) $(sort $(wildcard flow/*.tcl flow/*.py flow/*.sdc))
R14_RTL    = $(addprefix $(R14_SRC)/,$(R14_RTL_FILES))

# The copy's bench takes release 1.5's bench change, which reads the case
# files from build/r15/src/tests/cases, so the copy is whole only with the
# copy of r15.mk beside it: every target that needs r14-src gets both.
r14-src: $(R14_SRC)/patched.sha256 r15-src

$(R14_DIR)/stamps/src.sha256: $(R14_COPIED) $(R14_PATCHES) $(R14_SCRIPTS) eco/r13/design_copy.py r14/r14.mk layout-force
	$(update_stamp)

$(R14_SRC)/patched.sha256: $(R14_DIR)/stamps/src.sha256
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)/flow
	tar cf - $(R14_COPIED) | tar xf - -C $(R14_SRC)
	for patch in $(R14_PATCHES); do \
	  patch -s -d $(R14_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(R14_SCRIPTS),cp $(R14_SCRIPTS) $(R14_SRC)/flow/)
	mkdir -p $(R14_SRC)/r11 && tar cf - $(sort $(wildcard constraints/*.sdc)) | tar xf - -C $(R14_SRC)/r11
	patch -s -d $(R14_SRC)/r11 -p1 --no-backup-if-mismatch < eco/constraints.patch
	$(PYTHON) eco/r13/design_copy.py --design $(R14_SRC)/design.json --prefix $(R14_SRC) --out $(R14_SRC)/design.json.new
	mv -f $(R14_SRC)/design.json.new $(R14_SRC)/design.json
	cd $(R14_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(R14_RTL) $(R14_SRC)/design.json: $(R14_SRC)/patched.sha256

# ============================================================================
# Synthesis and layout from the copy
# ============================================================================

# Synthesis at 0.909 ns with the grade's constraints, keeping the spare cells
# and the REVISION ties; then the 1.0 flow from the copy, with the island
# stage of r14/flow after global placement.
R14_MAKE = $(MAKE) --no-print-directory R14_SUBMAKE=1 ECO_SUBMAKE=1 GRADE_SUBMAKE=1 R13_SUBMAKE=1 \
  SYNTH_DIR=$(R14_SYNTH) RTL_FILES="$(R14_RTL)" SYNTH_SDC=$(R14_SRC)/constraints/sgpm_func.sdc SYNTH_KEEP=$(R14_KEEP) \
  FLOW_DIR=$(R14_SRC)/flow LAYOUT_DIR=$(R14_LAYOUT) LAYOUT_NETLIST=$(R14_SYNTH)/sgpm.v \
  LAYOUT_SDC=$(R14_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(R14_SRC)/flow/layout.sdc VIEWS_DIR=$(R14_DIR)/views \
  CHECKS_DIR=$(R14_CHECKS)

r14-synth: r14-src
	$(R14_MAKE) synth

$(R14_SYNTH)/sgpm.v: r14-synth

r14-place: r14-src
	$(R14_MAKE) place

r14-route: r14-src
	$(R14_MAKE) route

r14-layout: r14-src
	$(R14_MAKE) gds final views

r14: r14-layout

# One stage of the flow and the stages before it, R14_STAGE=path
r14-stage: r14-src
	$(R14_MAKE) $(R14_STAGE)

# ============================================================================
# Checks of the new base
# ============================================================================

# The project's checks run on the final layout as built, with the patched RTL
R14_CHECK_MAKE = $(R14_MAKE) -o $(R14_LAYOUT)/6_final.odb CHECK_DB=$(R14_LAYOUT)/6_final.odb \
  SCAN_REPORT=$(R14_REPORTS)/scan_chains.rpt

r14-scan-sim: r14-src
	$(R14_CHECK_MAKE) scan-sim

r14-xcheck: r14-src
	$(R14_CHECK_MAKE) xcheck

r14-vt-share: r14-src
	$(R14_CHECK_MAKE) vt-share

# The floorplan and scan rules on the placed database as built
r14-check-floorplan: r14-src
	@test -f $(R14_LAYOUT)/3_4_place_dp.def || { echo "r14: FAIL, no placed layout in $(R14_LAYOUT)"; exit 1; }
	@mkdir -p $(R14_REPORTS)
	$(PYTHON) scripts/check_floorplan.py --placed $(R14_LAYOUT)/3_4_place_dp.def --swapped $(R14_LAYOUT)/3_1_scan_swap.def \
	  --settings $(R14_SRC)/flow/settings.tcl --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --report $(R14_REPORTS)/check_floorplan.rpt

# Spare cells and REVISION ties in the synthesized and the final netlist, and
# the island map of the final layout
R14_OWN = $(R14_CHECKS)/own

r14-spare-count: r14-synth
	@mkdir -p $(R14_OWN)
	$(PYTHON) r14/spare_check.py count --netlist $(R14_SYNTH)/sgpm.v --report $(R14_OWN)/spare_count_synth.rpt
	@test -f $(R14_LAYOUT)/6_final.v || { echo "r14: FAIL, no final netlist in $(R14_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py count --netlist $(R14_LAYOUT)/6_final.v --report $(R14_OWN)/spare_count_final.rpt

r14-tie-query: r14-synth
	@mkdir -p $(R14_OWN)
	$(PYTHON) r14/spare_check.py ties --revision $(R14_REVISION) --netlist $(R14_SYNTH)/sgpm.v --report $(R14_OWN)/tie_query_synth.rpt
	@test -f $(R14_LAYOUT)/6_final.v || { echo "r14: FAIL, no final netlist in $(R14_LAYOUT)"; exit 1; }
	$(PYTHON) r14/spare_check.py ties --revision $(R14_REVISION) --netlist $(R14_LAYOUT)/6_final.v --report $(R14_OWN)/tie_query_final.rpt

R14_MAP_DEF  ?= $(R14_LAYOUT)/6_final.def
R14_MAP_ARGS = --def $(R14_MAP_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings $(R14_SRC)/flow/settings.tcl

r14-island-map: r14-src
	@test -f $(R14_MAP_DEF) || { echo "r14: FAIL, no layout $(R14_MAP_DEF)"; exit 1; }
	@mkdir -p $(R14_OWN)
	$(PYTHON) r14/island_map.py $(R14_MAP_ARGS) --chains $(R14_REPORTS)/scan_chains.rpt --report $(R14_OWN)/island_map.rpt \
	  --rst $(R14_OWN)/islands.rst
	@tail -4 $(R14_OWN)/island_map.rpt

r14-own-checks: r14-spare-count r14-tie-query r14-island-map

# Each own check on a broken input: the hand-written netlist, and the layout
# without one island cell
r14-own-selftest: r14-src
	@test -f $(R14_MAP_DEF) || { echo "r14: FAIL, no layout $(R14_MAP_DEF)"; exit 1; }
	$(PYTHON) r14/spare_check.py --selftest
	$(PYTHON) r14/island_map.py $(R14_MAP_ARGS) --selftest

# The island map as the integration notes include it
update-r14-island-map: r14-island-map
	cp $(R14_OWN)/islands.rst doc/islands_r14.rst

# ============================================================================
# Sign-off at both grades on one database
# ============================================================================

r14-checks: r14 r14-check-floorplan r14-own-checks
	$(R14_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(R14_REPORTS)/clock_6_final.$$corner.rpt; done

# The frozen check starts from the 1.0 final layout
r14-signoff-1100: r14-checks $(LAYOUT_DIR)/6_final.def
	signoff run $(R14_CONFIG)

r14-signoff-1000: r14-checks $(LAYOUT_DIR)/6_final.def
	signoff run $(R14_CONFIG_1000)

r14-signoff: r14-signoff-1100 r14-signoff-1000

# The abstract and both timing views, built once for both grades, are
# committed under views/r14 and held equal to the built ones by the sign-off
update-r14-views: r14
	@mkdir -p views/r14
	cp $(addprefix $(R14_DIR)/views/,$(COMMITTED_VIEWS)) views/r14/

# README picture of the new base with the islands and the REVISION ties marked
r14-picture: r14
	PICTURE_DEF=$(R14_LAYOUT)/6_final.def PICTURE_PNG=$(R14_LAYOUT)/picture.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit r14/island_picture.tcl > $(R14_LOGS)/island_picture.log 2>&1 \
	  || { tail -20 $(R14_LOGS)/island_picture.log; exit 1; }
	$(PYTHON_EXE) r14/island_picture.py --def $(R14_LAYOUT)/6_final.def --png $(R14_LAYOUT)/picture.png --out doc/layout_r14.png

# ============================================================================
# Continuous integration
# ============================================================================

# The patched bench on the patched RTL, the cases of release 1.3 against a
# regeneration from the patched model, and the bench against faulty forms of
# ERROR_ANY
ci-r14-sources: r14-src r15-src
	cat eco/r13/model.patch r14/model.patch eco/r15/model.patch > $(R14_DIR)/model.patch
	PYTHON=$(PYTHON) eco/r13/cases_patch.sh --check --model-patch $(R14_DIR)/model.patch
	$(SIGNOFF) run $(R14_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_r14_sources
	$(MAKE) --no-print-directory r15-bench-negative

# Both grades' constraints on the placed database of the new base, before
# any routing: the grade's, with which it is closed, and release 1.1's at
# 1.0 ns, which bound rst_n in shift as well. Then the spare checks on the
# synthesized netlist and the island map on the placed layout.
ci-r14-early: r14-src
	$(R14_MAKE) $(R14_LAYOUT)/3_4_place_dp.odb
	$(SIGNOFF) run $(R14_CONFIG) --early $(R14_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_r14_early
	$(SIGNOFF) run $(R14_CONFIG_1000) --early $(R14_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_r14_early_1000
	@mkdir -p $(R14_OWN)
	$(PYTHON) r14/spare_check.py count --netlist $(R14_SYNTH)/sgpm.v --report $(R14_OWN)/spare_count_synth.rpt
	$(PYTHON) r14/spare_check.py ties --revision $(R14_REVISION) --netlist $(R14_SYNTH)/sgpm.v --report $(R14_OWN)/tie_query_synth.rpt
	$(MAKE) --no-print-directory r14-island-map r14-own-selftest R14_MAP_DEF=$(R14_LAYOUT)/3_4_place_dp.def

endif

# ============================================================================
# Island stage, inside the flow's own make
# ============================================================================

ifdef R14_SUBMAKE

# The islands are placed after global placement and before the chains are
# stitched, which then loads this stage.
$(STAMPS)/place_islands.sha256: $(LAYOUT_DIR)/3_2_place_gp.odb $(FLOW_DIR)/place_islands.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_2_islands.odb: $(STAMPS)/place_islands.sha256
	$(call run_stage,place_islands)
	@grep -h '^islands:' $(LOGS)/place_islands.log

$(STAMPS)/scan_stitch.sha256: $(LAYOUT_DIR)/3_2_islands.odb

# Hold in shift, which the repair under the func constraints does not see:
# a second pass of the ECO stage on its own result, with the routes
# extracted again and the shift constraints. The final stage loads it.
$(STAMPS)/eco_extract.sha256: $(LAYOUT_DIR)/5_3_eco.odb $(FLOW_DIR)/route_extract.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/5_3_eco.spef: $(STAMPS)/eco_extract.sha256
	@mkdir -p $(LOGS); echo "layout: eco_extract"
	EXTRACT_FROM=5_3_eco $(PNR_RUN) $(FLOW_DIR)/route_extract.tcl > $(LOGS)/eco_extract.log 2>&1 \
	  || { tail -30 $(LOGS)/eco_extract.log; exit 1; }

$(STAMPS)/eco_shift.sha256: $(LAYOUT_DIR)/5_3_eco.odb $(LAYOUT_DIR)/5_3_eco.spef $(FLOW_DIR)/eco.tcl $(REPAIR_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/5_4_eco_shift.odb: $(STAMPS)/eco_shift.sha256
	@mkdir -p $(LOGS); echo "layout: eco_shift"
	ECO_FROM=5_3_eco ECO_TO=5_4_eco_shift ECO_SDC=$(dir $(LAYOUT_SDC))sgpm_shift.sdc $(PNR_RUN) $(FLOW_DIR)/eco.tcl \
	  > $(LOGS)/eco_shift.log 2>&1 || { tail -30 $(LOGS)/eco_shift.log; exit 1; }
	@grep -h '^eco:' $(LOGS)/eco_shift.log

$(STAMPS)/finish.sha256: $(LAYOUT_DIR)/5_4_eco_shift.odb

endif
