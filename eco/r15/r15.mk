# ----------------------------------------------------------------------------
# r15.mk : release 1.5, a metal-only change on the routed 1.4 base
# ----------------------------------------------------------------------------
#
# Release 1.5 makes STATUS bit 4 ERROR_ANY from spare cells of the two hclk
# islands and sets REVISION 3 by moving one tie connection. No cell is added,
# removed, resized or moved, and the filler cells stay: only metal and via
# masks change. Its patches in eco/r15 are now part of the block's sources
# (r14/r14.mk), and build/r15/src is a copy of those sources whose case
# files the block's and the derivatives' benches read, and which their
# negative runs use.
#
# The metal-only change itself is outside the build and CI. It reads the 1.4
# layout in build/r14 after checking it against the digests of the 1.4
# release run, and the block is now laid out afresh with the mended
# predictor, so that check stops it. It runs at commit 96a50f4.

R15_DIR      = build/r15
R15_SRC      = $(R15_DIR)/src
R15_SYNTH    = $(R15_DIR)/synth
R15_LAYOUT   = $(R15_DIR)/layout
R15_REPORTS  = $(R15_LAYOUT)/reports
R15_LOGS     = $(R15_LAYOUT)/logs
R15_STAMPS   = $(R15_DIR)/stamps
R15_CHECKS   = $(R15_DIR)/checks
R15_PATCHES  = $(R14_PATCHES)
R15_CONFIG   = signoff/sgpm_r15.toml
R15_CONFIG_1000 = signoff/sgpm_r15_1000.toml
R15_BASE     = $(R14_LAYOUT)/6_final

.PHONY: r15 r15-src r15-synth r15-base r15-base-selftest r15-layout r15-scan-sim r15-xcheck r15-vt-share \
  r15-check-floorplan r15-access-selftest r15-bench-negative r15-masks r15-masks-selftest \
  r15-spare-count r15-tie-query r15-island-map r15-reset-values r15-held r15-compare r15-own-checks r15-own-selftest \
  r15-compare-selftest update-r15-island-map r15-checks r15-signoff-1100 r15-signoff-1000 r15-signoff update-r15-views ci-r15-sources r15-picture

ifndef R15_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

R15_RTL = $(addprefix $(R15_SRC)/,$(R14_RTL_FILES))

r15-src: $(R15_SRC)/patched.sha256

$(R15_STAMPS)/src.sha256: $(R14_COPIED) $(R15_PATCHES) $(R14_SCRIPTS) eco/r13/design_copy.py eco/r15/r15.mk layout-force
	$(update_stamp)

$(R15_SRC)/patched.sha256: $(R15_STAMPS)/src.sha256
	rm -rf $(R15_SRC) && mkdir -p $(R15_SRC)/flow
	tar cf - $(R14_COPIED) | tar xf - -C $(R15_SRC)
	for patch in $(R15_PATCHES); do \
	  patch -s -d $(R15_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(R14_SCRIPTS),cp $(R14_SCRIPTS) $(R15_SRC)/flow/)
	mkdir -p $(R15_SRC)/r11 && tar cf - $(sort $(wildcard constraints/*.sdc)) | tar xf - -C $(R15_SRC)/r11
	patch -s -d $(R15_SRC)/r11 -p1 --no-backup-if-mismatch < eco/constraints.patch
	$(PYTHON) eco/r13/design_copy.py --design $(R15_SRC)/design.json --prefix $(R15_SRC) --out $(R15_SRC)/design.json.new
	mv -f $(R15_SRC)/design.json.new $(R15_SRC)/design.json
	cd $(R15_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(R15_RTL) $(R15_SRC)/design.json: $(R15_SRC)/patched.sha256

# ============================================================================
# Resynthesis of the patched RTL, for the equivalence check only
# ============================================================================

# The script, constraints and keep file of release 1.4, so that the netlist
# differs from the base's synthesis only by the change of the RTL. It is not
# laid out.
r15-synth: r15-src
	$(MAKE) --no-print-directory R14_SUBMAKE=1 R15_SUBMAKE=1 ECO_SUBMAKE=1 GRADE_SUBMAKE=1 R13_SUBMAKE=1 \
	  SYNTH_DIR=$(R15_SYNTH) RTL_FILES="$(R15_RTL)" SYNTH_SDC=$(R15_SRC)/constraints/sgpm_func.sdc \
	  SYNTH_KEEP=$(R14_KEEP) synth

$(R15_SYNTH)/sgpm.v: r15-synth

endif

# ============================================================================
# The metal-only change on the routed 1.4 base
# ============================================================================

ifndef R15_SUBMAKE

R15_ENV = LAYOUT_DIR=$(R15_LAYOUT) FLOW_DIR=$(R15_SRC)/flow LAYOUT_SDC=$(R15_SRC)/constraints/sgpm_func.sdc \
  REPAIR_SDC=$(R15_SRC)/flow/layout.sdc
R15_FLOW = $(R15_SRC)/flow/common.tcl $(R15_SRC)/flow/settings.tcl $(PNR_OPTIONS)

$(R15_SRC)/flow/common.tcl $(R15_SRC)/flow/settings.tcl: $(R15_SRC)/patched.sha256

# The base is the 1.4 layout as released, or nothing is done
$(R15_STAMPS)/base.sha256: $(R15_BASE).def $(R15_BASE).v $(R15_BASE).gds eco/r15/base.sha256 eco/r15/base_check.py layout-force
	$(update_stamp)

$(R15_REPORTS)/base.rpt: $(R15_STAMPS)/base.sha256
	@mkdir -p $(@D)
	$(PYTHON) eco/r15/base_check.py --base $(R15_BASE) --expected eco/r15/base.sha256 > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv -f $@.new $@ && cat $@

r15-base: $(R15_REPORTS)/base.rpt

r15-base-selftest:
	$(PYTHON) eco/r15/base_check.py --base $(R15_BASE) --expected eco/r15/base.sha256 --selftest

# Pin edits, with dont_touch taken off and put back on exactly the edited
# cells and nets
$(R15_STAMPS)/edit.sha256: $(R15_REPORTS)/base.rpt $(R15_BASE).odb eco/r15/edit_list.txt eco/r15/edit.tcl $(R15_FLOW) layout-force
	$(update_stamp)

$(R15_LAYOUT)/5_1_edit.odb: $(R15_STAMPS)/edit.sha256
	@mkdir -p $(R15_LOGS); echo "r15: pin edits"
	$(R15_ENV) R15_BASE_DB=$(R15_BASE).odb R15_EDIT_LIST=eco/r15/edit_list.txt $(PNR_RUN) eco/r15/edit.tcl \
	  > $(R15_LOGS)/edit.log 2>&1 || { tail -30 $(R15_LOGS)/edit.log; exit 1; }
	@grep -h '^edit:' $(R15_LOGS)/edit.log

$(R15_LAYOUT)/5_1_edit.def $(R15_LAYOUT)/edited_nets.txt: $(R15_LAYOUT)/5_1_edit.odb

# Routes of the edited nets in a scratch session, with every other net's
# wiring held as special wiring; a held net that blocks an edited pin is
# released only through eco/r15/released.txt
$(R15_STAMPS)/route.sha256: $(R15_LAYOUT)/5_1_edit.odb eco/r15/route.tcl eco/r15/released.txt $(R15_FLOW) layout-force
	$(update_stamp)

$(R15_LAYOUT)/scratch/routed.def: $(R15_STAMPS)/route.sha256
	@mkdir -p $(R15_LOGS); echo "r15: routes of the edited nets, other wiring held"
	$(R15_ENV) R15_RELEASED=eco/r15/released.txt $(PNR_RUN) eco/r15/route.tcl > $(R15_LOGS)/route.log 2>&1 \
	  || { tail -30 $(R15_LOGS)/route.log; exit 1; }
	@grep -h '^route:' $(R15_LOGS)/route.log

# The landing check must find a pin whose every landing is covered
r15-access-selftest: $(R15_LAYOUT)/5_1_edit.odb
	$(R15_ENV) R15_RELEASED=eco/r15/released.txt R15_ACCESS_SELFTEST="u_regs.g_spare[1].u_spare.u_inv_0/Y" \
	  $(PNR_RUN) eco/r15/route.tcl > $(R15_LOGS)/access_selftest.log 2>&1 || { tail -5 $(R15_LOGS)/access_selftest.log; exit 1; }
	@grep -h '^route:' $(R15_LOGS)/access_selftest.log

$(R15_LAYOUT)/scratch/wires.txt: $(R15_LAYOUT)/scratch/routed.def eco/r15/def_wires.py eco/r15/released.txt
	cat $(R15_LAYOUT)/edited_nets.txt eco/r15/released.txt > $(R15_LAYOUT)/scratch/nets.txt
	$(PYTHON) eco/r15/def_wires.py --def $< --nets $(R15_LAYOUT)/scratch/nets.txt --out $@.new && mv -f $@.new $@

# The routes go into the edited database, then the checks and the netlist
$(R15_STAMPS)/splice.sha256: $(R15_LAYOUT)/5_1_edit.odb $(R15_LAYOUT)/scratch/wires.txt eco/r15/splice.tcl $(R15_FLOW) layout-force
	$(update_stamp)

$(R15_LAYOUT)/5_3_eco.odb: $(R15_STAMPS)/splice.sha256
	@mkdir -p $(R15_LOGS); echo "r15: splice"
	$(R15_ENV) R15_WIRES=$(R15_LAYOUT)/scratch/wires.txt $(PNR_RUN) eco/r15/splice.tcl > $(R15_LOGS)/splice.log 2>&1 \
	  || { tail -30 $(R15_LOGS)/splice.log; exit 1; }
	@grep -h '^splice:' $(R15_LOGS)/splice.log

$(R15_STAMPS)/finish.sha256: $(R15_LAYOUT)/5_3_eco.odb eco/r15/finish.tcl $(R15_FLOW) layout-force
	$(update_stamp)

$(R15_LAYOUT)/6_final.odb: $(R15_STAMPS)/finish.sha256
	@mkdir -p $(R15_LOGS); echo "r15: finish"
	$(R15_ENV) $(PNR_RUN) eco/r15/finish.tcl > $(R15_LOGS)/finish.log 2>&1 || { tail -30 $(R15_LOGS)/finish.log; exit 1; }
	@grep -h 'DRT-0199\|check_wiring\|violations' $(R15_LOGS)/finish.log | tail -3

$(R15_LAYOUT)/6_final.def $(R15_LAYOUT)/6_final.v: $(R15_LAYOUT)/6_final.odb

# Reports, GDS and views as in the flow, from the final database. The flow's
# own rules would rebuild the database from its earlier stages, so these
# run the same scripts on the content of 6_final.
R15_FINAL = $(R15_STAMPS)/final.sha256

$(R15_FINAL): $(R15_LAYOUT)/6_final.odb $(R15_LAYOUT)/6_final.def $(R15_FLOW) $(R15_SRC)/flow/final_report.tcl \
  $(R15_SRC)/flow/clock_report.tcl $(R15_SRC)/flow/views.tcl $(R15_SRC)/flow/gds_merge.py layout-force
	$(update_stamp)

$(R15_LAYOUT)/6_final.gds: $(R15_FINAL)
	$(PYTHON_EXE) $(R15_SRC)/flow/gds_merge.py --def $(R15_LAYOUT)/6_final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box 'fake(ram|regfile).*' --top $(TOP) \
	  --out $@ > $(R15_LOGS)/gds_merge.log 2>&1 || { tail -20 $(R15_LOGS)/gds_merge.log; exit 1; }
	@tail -1 $(R15_LOGS)/gds_merge.log

define r15_corner
$(R15_REPORTS)/final_summary.$(1).rpt: $(R15_FINAL)
	REPORT_CORNER=$(1) $(R15_ENV) $(PNR_RUN) $(R15_SRC)/flow/final_report.tcl > $(R15_LOGS)/final_report.$(1).log 2>&1 \
	  || { tail -30 $(R15_LOGS)/final_report.$(1).log; exit 1; }
	@grep -h '^final' $(R15_LOGS)/final_report.$(1).log

$(R15_REPORTS)/clock_6_final.$(1).rpt: $(R15_REPORTS)/final_summary.$(1).rpt
	CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_CORNER=$(1) $(R15_ENV) $(PNR_RUN) $(R15_SRC)/flow/clock_report.tcl \
	  > $(R15_LOGS)/clock_6_final.$(1).log 2>&1 || { tail -30 $(R15_LOGS)/clock_6_final.$(1).log; exit 1; }

$(R15_DIR)/views/$(TOP).$(1).lib: $(R15_FINAL)
	@mkdir -p $(R15_DIR)/views
	VIEWS_DIR=$(R15_DIR)/views VIEW_CORNER=$(1) $(R15_ENV) $(PNR_RUN) $(R15_SRC)/flow/views.tcl \
	  > $(R15_LOGS)/views.$(1).log 2>&1 || { tail -30 $(R15_LOGS)/views.$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call r15_corner,$(corner))))

$(R15_DIR)/views/$(TOP).lef: $(R15_FINAL)
	@mkdir -p $(R15_DIR)/views
	VIEWS_DIR=$(R15_DIR)/views VIEW_CORNER=abstract $(R15_ENV) $(PNR_RUN) $(R15_SRC)/flow/views.tcl \
	  > $(R15_LOGS)/views.abstract.log 2>&1 || { tail -30 $(R15_LOGS)/views.abstract.log; exit 1; }
	cp $(R15_LAYOUT)/6_final.v $(R15_DIR)/views/$(TOP).v

R15_OUTPUTS = $(R15_LAYOUT)/6_final.gds $(foreach corner,slow fast,$(R15_REPORTS)/final_summary.$(corner).rpt \
  $(R15_REPORTS)/clock_6_final.$(corner).rpt $(R15_DIR)/views/$(TOP).$(corner).lib) $(R15_DIR)/views/$(TOP).lef

r15-layout: $(R15_OUTPUTS)

r15: r15-layout


endif

# ============================================================================
# Checks of the changed layout
# ============================================================================

ifndef R15_SUBMAKE

# The project's checks run on the final layout as built, with the patched RTL.
# The chains are those of the base, since no flop or scan link changes.
R15_CHECK_MAKE = $(MAKE) --no-print-directory R15_SUBMAKE=1 ECO_SUBMAKE=1 GRADE_SUBMAKE=1 R13_SUBMAKE=1 \
  -o $(R15_LAYOUT)/6_final.odb LAYOUT_DIR=$(R15_LAYOUT) FLOW_DIR=$(R15_SRC)/flow CHECKS_DIR=$(R15_CHECKS) \
  CHECK_DB=$(R15_LAYOUT)/6_final.odb SCAN_REPORT=$(R14_REPORTS)/scan_chains.rpt RTL_FILES="$(R15_RTL)"

r15-scan-sim: r15-src
	$(R15_CHECK_MAKE) scan-sim

r15-xcheck: r15-src
	$(R15_CHECK_MAKE) xcheck

r15-vt-share: r15-src
	$(R15_CHECK_MAKE) vt-share

# The floorplan and scan rules on the final layout, which has no placement of
# its own: the utilisation at the floorplan is that of the base
r15-check-floorplan: r15-src
	@test -f $(R15_LAYOUT)/6_final.def || { echo "r15: FAIL, no final layout in $(R15_LAYOUT)"; exit 1; }
	@mkdir -p $(R15_REPORTS)
	$(PYTHON) scripts/check_floorplan.py --placed $(R15_LAYOUT)/6_final.def --swapped $(R14_LAYOUT)/3_1_scan_swap.def \
	  --settings $(R15_SRC)/flow/settings.tcl --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --report $(R15_REPORTS)/check_floorplan.rpt

endif

# ============================================================================
# Bench against faulty forms of ERROR_ANY
# ============================================================================

ifndef R15_SUBMAKE

# The release 1.5 bench on the 1.4 register block and on faulty forms of
# ERROR_ANY, each of which must fail
r15-bench-negative: r15-src
	SIM="$(SIM_RUN)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" eco/r15/bench_negative.sh

# ============================================================================
# Mask list against the 1.4 base
# ============================================================================

# Fails when a layer below M1 is changed. The report is written either way.
R15_MASKS = $(PYTHON_EXE) eco/r15/mask_list.py --tech $(KLAYOUT_TECH) --top $(TOP)

r15-masks:
	@mkdir -p $(R15_REPORTS)
	$(R15_MASKS) --old $(R14_LAYOUT)/6_final.gds --new $(R15_LAYOUT)/6_final.gds \
	  --report $(R15_REPORTS)/mask_list.rpt --require-base-same

r15-masks-selftest:
	$(R15_MASKS) --selftest --old $(R14_LAYOUT)/6_final.gds --scratch $(R15_CHECKS)/masks

endif

# ============================================================================
# Own checks of the changed layout
# ============================================================================

ifndef R15_SUBMAKE

# Spare cells and REVISION ties in the final netlist, and the island map of
# the final layout, each against the edit list. The chains are those of the
# base, since no flop or scan link changes.
R15_OWN      = $(R15_CHECKS)/own
R15_EDITS    = eco/r15/edit_list.txt
R15_MAP_ARGS = --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --settings $(R15_SRC)/flow/settings.tcl --edits $(R15_EDITS)

r15-spare-count:
	@test -f $(R15_LAYOUT)/6_final.v || { echo "r15: FAIL, no final netlist in $(R15_LAYOUT)"; exit 1; }
	@mkdir -p $(R15_OWN)
	$(PYTHON) eco/r15/spare_check_r15.py count --netlist $(R15_LAYOUT)/6_final.v --edits $(R15_EDITS) \
	  --report $(R15_OWN)/spare_count_final.rpt

r15-tie-query:
	@test -f $(R15_LAYOUT)/6_final.v || { echo "r15: FAIL, no final netlist in $(R15_LAYOUT)"; exit 1; }
	@mkdir -p $(R15_OWN)
	$(PYTHON) r14/spare_check.py ties --revision 3 --netlist $(R15_LAYOUT)/6_final.v --report $(R15_OWN)/tie_query_final.rpt

r15-island-map: r15-src
	@test -f $(R15_LAYOUT)/6_final.def || { echo "r15: FAIL, no final layout in $(R15_LAYOUT)"; exit 1; }
	@mkdir -p $(R15_OWN)
	$(PYTHON) eco/r15/island_map_r15.py --def $(R15_LAYOUT)/6_final.def $(R15_MAP_ARGS) --chains $(R14_REPORTS)/scan_chains.rpt \
	  --report $(R15_OWN)/island_map.rpt --rst $(R15_OWN)/islands.rst
	@tail -4 $(R15_OWN)/island_map.rpt

# CONFIG and STATUS bit 4 as the reset check reads them on the patched RTL
# and on the final netlist
r15-reset-values: r15-xcheck
	$(PYTHON) eco/r15/reset_values.py --report $(R15_CHECKS)/xcheck.rpt --expect 0x018=00000310 --clear 0x008:4

# Sections and nets of the base that the change must leave as they were
R15_HELD_ARGS = --base $(R15_BASE).def --final $(R15_LAYOUT)/6_final.def \
  --rerouted $(R15_LAYOUT)/edited_nets.txt eco/r15/released.txt

r15-held:
	@mkdir -p $(R15_REPORTS)
	$(PYTHON) eco/r15/held_check.py $(R15_HELD_ARGS) > $(R15_REPORTS)/held.rpt; status=$$?; cat $(R15_REPORTS)/held.rpt; exit $$status

# The edited netlist against the resynthesised one, and the STATUS decode of
# the base that the edit list names
R15_COMPARE_LIBS = $(LAYOUT_LIBS)

r15-compare: r15-synth
	@mkdir -p $(R15_REPORTS)
	$(PYTHON) eco/r15/compare.py decode --base $(R15_BASE).v --net _14631_ --liberty $(R15_COMPARE_LIBS) \
	  > $(R15_REPORTS)/compare.rpt; status=$$?; cat $(R15_REPORTS)/compare.rpt; [ $$status -eq 0 ]
	$(PYTHON) eco/r15/compare.py compare --edited $(R15_LAYOUT)/6_final.v --resynthesised $(R15_SYNTH)/sgpm.v \
	  --liberty $(R15_COMPARE_LIBS) >> $(R15_REPORTS)/compare.rpt; status=$$?; tail -4 $(R15_REPORTS)/compare.rpt; exit $$status

r15-own-checks: r15-spare-count r15-tie-query r15-island-map r15-reset-values r15-held

# Each own check on a broken input
r15-own-selftest: r15-src
	@test -f $(R15_BASE).def || { echo "r15: FAIL, no base layout $(R15_BASE).def"; exit 1; }
	$(PYTHON) eco/r15/spare_check_r15.py --selftest --base $(R15_BASE).v --edits $(R15_EDITS)
	$(PYTHON) eco/r15/island_map_r15.py --def $(R15_BASE).def $(R15_MAP_ARGS) --selftest
	$(PYTHON) eco/r15/reset_values.py --report $(R14_CHECKS)/xcheck.rpt --expect 0x018=00000310 --clear 0x008:4 \
	  && { echo "r15: FAIL, the reset values of 1.4 passed for 1.5"; exit 1; } || echo "r15: the reset values of 1.4 fail, as they must"
	$(PYTHON) eco/r15/held_check.py $(R15_HELD_ARGS) --selftest
	$(PYTHON) eco/r15/base_check.py --base $(R15_BASE) --expected eco/r15/base.sha256 --selftest

r15-compare-selftest: r15-synth
	$(PYTHON) eco/r15/compare.py compare --edited $(R15_LAYOUT)/6_final.v --resynthesised $(R15_SYNTH)/sgpm.v \
	  --liberty $(R15_COMPARE_LIBS) --selftest "u_regs.g_spare[0].u_spare.u_nand2_1" B _00011_

# The island map as the integration notes include it
update-r15-island-map: r15-island-map
	cp $(R15_OWN)/islands.rst doc/islands_r15.rst

# README picture of the change: the register block's corner, with the cells
# of the edit list outlined and the wires routed again drawn over it
R15_PICTURE_AREA = 50.0 0.5 76.5 12.5

r15-picture: r15
	PICTURE_DEF=$(R15_LAYOUT)/6_final.def PICTURE_PNG=$(R15_LAYOUT)/picture.png PICTURE_AREA="$(R15_PICTURE_AREA)" \
	  PICTURE_WIDTH=1100 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit eco/r15/change_picture.tcl \
	  > $(R15_LOGS)/change_picture.log 2>&1 || { tail -20 $(R15_LOGS)/change_picture.log; exit 1; }
	$(PYTHON_EXE) eco/r15/change_picture.py --def $(R15_LAYOUT)/6_final.def --wires $(R15_LAYOUT)/scratch/wires.txt \
	  --cells $(R15_EDITS) --lef $(SC_LEFS) --area $(R15_PICTURE_AREA) --png $(R15_LAYOUT)/picture.png --out doc/layout_r15.png


# ============================================================================
# Sign-off at both grades on the changed database
# ============================================================================

r15-checks: r15 r15-check-floorplan r15-own-checks r15-compare r15-masks
	$(R15_CHECK_MAKE) scan-sim vt-share
	@for corner in slow fast; do cat $(R15_REPORTS)/clock_6_final.$$corner.rpt; done

r15-signoff-1100: r15-checks
	signoff run $(R15_CONFIG)

r15-signoff-1000: r15-checks
	signoff run $(R15_CONFIG_1000)

r15-signoff: r15-signoff-1100 r15-signoff-1000

# The abstract and both timing views, built once for both grades, are
# committed under views/r15 and held equal to the built ones by the sign-off
update-r15-views: r15
	@mkdir -p views/r15
	cp $(addprefix $(R15_DIR)/views/,$(COMMITTED_VIEWS)) views/r15/

endif

# ============================================================================
# Continuous integration
# ============================================================================

ifndef R15_SUBMAKE

# The patched bench on the patched RTL, the cases of release 1.3 against a
# regeneration from the model of release 1.5, and the bench against faulty
# forms of ERROR_ANY. The change itself needs the routed 1.4 base, which
# continuous integration does not build.
ci-r15-sources: r15-src
	cat eco/r13/model.patch r14/model.patch eco/r15/model.patch > $(R15_DIR)/model.patch
	PYTHON=$(PYTHON) eco/r13/cases_patch.sh --check --model-patch $(R15_DIR)/model.patch
	$(SIGNOFF) run $(R15_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_r15_sources
	$(MAKE) --no-print-directory r15-bench-negative

endif
