# ----------------------------------------------------------------------------
# r13.mk : release 1.3, a functional ECO on the routed database of 1.0
# ----------------------------------------------------------------------------
#
# Release 1.3 adds the candidate count to every result (bits 63:61) and a
# REVISION field to CONFIG (bits 11:8). The 1.0 sources, bench, cases,
# constraints and scripts stay as they are. The patches in eco/r13 apply to a
# copy under build/eco_r13/src, after release 1.1's constraint patch, and the
# ECO's stages run on the 1.0 routed database from that copy. Each stage
# redoes itself when the content of its inputs changes.
#
# The ECO is outside the build and CI. Its patches are part of the block's
# sources (r14/r14.mk), which are laid out afresh with the mended predictor,
# and its stages ran on the 1.0 database as released. It runs at commit
# 96a50f4.

R13_DIR      = build/eco_r13
R13_SRC      = $(R13_DIR)/src
R13_SYNTH    = $(R13_DIR)/synth
R13_LAYOUT   = $(R13_DIR)/layout
R13_REPORTS  = $(R13_LAYOUT)/reports
R13_LOGS     = $(R13_LAYOUT)/logs
R13_STAMPS   = $(R13_LAYOUT)/stamps
R13_PATCHES  = $(sort $(wildcard eco/r13/*.patch))
R13_START    = $(LAYOUT_DIR)/6_final

.PHONY: eco-r13 eco-r13-src eco-r13-synth eco-r13-place eco-r13-layout eco-r13-scan-sim eco-r13-xcheck eco-r13-vt-share \
  eco-r13-check-floorplan eco-r13-checks eco-r13-signoff update-r13-views eco-r13-picture eco-r13-ports ci-r13-sources ci-r13-early

ifndef R13_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

# Release 1.1's constraints come first, then the patches of this release
R13_RTL_FILES = rtl/sgpm_pkg.sv $(filter-out rtl/sgpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
R13_COPIED = design.json $(R13_RTL_FILES) $(sort $(wildcard models/*.sv)) \
  tb/sgpm_tb.sv $(sort $(wildcard tb/scan/*.sv tb/xcheck/*.sv tb/meta/*.sv)) \
  $(sort $(wildcard model/*.py)) tests/gen_cases.py $(sort $(wildcard tests/cases/*.hex)) \
  $(sort $(wildcard constraints/*.sdc)) $(REPAIR_SDC)
R13_RTL    = $(addprefix $(R13_SRC)/,$(R13_RTL_FILES))

eco-r13-src: $(R13_SRC)/patched.sha256

$(R13_DIR)/stamps/src.sha256: $(R13_COPIED) eco/constraints.patch $(R13_PATCHES) eco/r13/design_copy.py layout-force
	$(update_stamp)

$(R13_SRC)/patched.sha256: $(R13_DIR)/stamps/src.sha256
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	tar cf - $(R13_COPIED) | tar xf - -C $(R13_SRC)
	for patch in eco/constraints.patch $(R13_PATCHES); do \
	  patch -d $(R13_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/r13/design_copy.py --design design.json --prefix $(R13_SRC) --out $(R13_SRC)/design.json
	cd $(R13_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(R13_RTL) $(R13_SRC)/design.json: $(R13_SRC)/patched.sha256

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The same script and constraints as 1.0, so that the two netlists differ
# only by the change of the RTL
eco-r13-synth: $(R13_SRC)/patched.sha256
	$(MAKE) --no-print-directory R13_SUBMAKE=1 synth SYNTH_DIR=$(R13_SYNTH) RTL_FILES="$(R13_RTL)"

$(R13_SYNTH)/sgpm.v: eco-r13-synth

# ============================================================================
# Compare points and the logic patch
# ============================================================================

R13_PATCH_DIR = $(R13_DIR)/patch
R13_PATCH_ARGS = --anchor '^u_select\.res_data' --clock-rule 'u_select.header_count=3:u_select.header=9' \
  --flop-swap "$(R13_FLOP_SWAP)"
R13_FLOP_SWAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# The equivalence checker compares the two netlists register by register as
# well, and must find the same points
R13_COMPARE = $(R13_DIR)/compare

$(R13_STAMPS)/compare.sha256: $(SYNTH_DIR)/sgpm.v $(R13_SYNTH)/sgpm.v layout-force
	$(update_stamp)

$(R13_COMPARE)/report.json: $(R13_STAMPS)/compare.sha256
	$(MAKE) --no-print-directory compare-netlists COMPARE_OLD=$(SYNTH_DIR)/sgpm.v COMPARE_NEW=$(R13_SYNTH)/sgpm.v \
	  COMPARE_DIR=$(R13_COMPARE)

$(R13_STAMPS)/patch.sha256: $(SYNTH_DIR)/sgpm.v $(R13_SYNTH)/sgpm.v $(R13_START).v $(R13_START).def \
  $(R13_COMPARE)/report.json eco/r13/eco_patch.py scripts/cell_models.py layout-force
	$(update_stamp)

$(R13_PATCH_DIR)/patch.tcl: $(R13_STAMPS)/patch.sha256
	@mkdir -p $(@D); echo "eco r13: compare points and patch"
	$(PYTHON) eco/r13/eco_patch.py --old $(SYNTH_DIR)/sgpm.v --new $(R13_SYNTH)/sgpm.v --equiv-report $(R13_COMPARE)/report.json \
	  --target $(R13_START).v --target-def $(R13_START).def --liberty $(LAYOUT_LIBS) $(R13_PATCH_ARGS) \
	  --report $(R13_PATCH_DIR)/compare.rpt --json $(R13_PATCH_DIR)/patch.json --tcl $@.new
	mv -f $@.new $@

# ============================================================================
# Patch, placement, scan links and global routes on the 1.0 database
# ============================================================================

R13_ENV = LAYOUT_DIR=$(R13_LAYOUT) REPAIR_SDC=$(R13_SRC)/$(REPAIR_SDC) LAYOUT_SDC=$(R13_SRC)/constraints/sgpm_func.sdc

R13_SDC = $(addprefix $(R13_SRC)/,$(sort $(wildcard constraints/*.sdc)) $(REPAIR_SDC))

$(R13_SDC): $(R13_SRC)/patched.sha256

$(R13_STAMPS)/apply.sha256: $(R13_START).odb $(R13_PATCH_DIR)/patch.tcl eco/r13/eco_apply.tcl $(FLOW_BASE) \
  $(R13_SDC) layout-force
	$(update_stamp)

$(R13_LAYOUT)/5_1_eco.odb: $(R13_STAMPS)/apply.sha256
	@mkdir -p $(R13_LOGS); echo "eco r13: patch, placement and global routes"
	$(R13_ENV) R13_START=$(R13_START).odb R13_PATCH=$(R13_PATCH_DIR)/patch.tcl \
	  $(PNR_RUN) eco/r13/eco_apply.tcl > $(R13_LOGS)/eco_apply.log 2>&1 || { tail -30 $(R13_LOGS)/eco_apply.log; exit 1; }
	@grep -h '^eco:' $(R13_LOGS)/eco_apply.log

$(R13_STAMPS)/route.sha256: $(R13_LAYOUT)/5_1_eco.odb eco/r13/eco_route.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(R13_LAYOUT)/5_3_eco.odb: $(R13_STAMPS)/route.sha256
	@mkdir -p $(R13_LOGS); echo "eco r13: detailed routes"
	$(R13_ENV) $(PNR_RUN) eco/r13/eco_route.tcl > $(R13_LOGS)/eco_route.log 2>&1 \
	  || { tail -30 $(R13_LOGS)/eco_route.log; exit 1; }

eco-r13-place: $(R13_LAYOUT)/5_1_eco.odb

# ============================================================================
# Fill, reports, GDS and views of the ECO
# ============================================================================

R13_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 GRADE_SUBMAKE=1 R13_SUBMAKE=1 -o $(R13_LAYOUT)/5_3_eco.odb \
  LAYOUT_DIR=$(R13_LAYOUT) LAYOUT_SDC=$(R13_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(R13_SRC)/$(REPAIR_SDC) \
  VIEWS_DIR=$(R13_DIR)/views

eco-r13-layout: $(R13_LAYOUT)/5_3_eco.odb
	$(R13_MAKE) gds final views

eco-r13: eco-r13-layout

# ============================================================================
# Checks and sign-off of the ECO
# ============================================================================

# The project's checks run on the ECO's final layout as built, with the
# chains that the ECO traced and the patched RTL
R13_CHECK_MAKE = $(R13_MAKE) -o $(R13_LAYOUT)/6_final.odb CHECKS_DIR=$(R13_DIR)/checks \
  CHECK_DB=$(R13_LAYOUT)/6_final.odb SCAN_REPORT=$(R13_REPORTS)/scan_chains.rpt RTL_FILES="$(R13_RTL)"

eco-r13-scan-sim: eco-r13-src
	$(R13_CHECK_MAKE) scan-sim

eco-r13-xcheck: eco-r13-src
	$(R13_CHECK_MAKE) xcheck

eco-r13-vt-share: eco-r13-src
	$(R13_CHECK_MAKE) vt-share

# The floorplan and scan rules on the final layout of the ECO, which has no
# placement stage of its own: the utilisation at the floorplan is that of 1.0
eco-r13-check-floorplan:
	@test -f $(R13_LAYOUT)/6_final.def || { echo "eco r13: FAIL, no final layout in $(R13_LAYOUT)"; exit 1; }
	@mkdir -p $(R13_REPORTS)
	$(PYTHON) scripts/check_floorplan.py --placed $(R13_LAYOUT)/6_final.def --swapped $(LAYOUT_DIR)/3_1_scan_swap.def \
	  --settings $(FLOW_DIR)/settings.tcl --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --report $(R13_REPORTS)/check_floorplan.rpt

eco-r13-checks: eco-r13
	$(MAKE) --no-print-directory eco-r13-check-floorplan
	$(R13_CHECK_MAKE) checks
	@for corner in slow fast; do cat $(R13_REPORTS)/clock_6_final.$$corner.rpt; done

# Margins of the result ports and ahb_hrdata[8] on the 1.0 layout and on the
# ECO's, both under release 1.1's constraints, one corner a session
R13_PORTS = $(R13_REPORTS)/port_margins.rpt

eco-r13-ports: eco-r13
	@rm -f $(R13_PORTS).new
	@for layout in $(R13_START) $(R13_LAYOUT)/6_final; do for corner in slow fast; do \
	  echo "# $$layout" >> $(R13_PORTS).new; \
	  MARGIN_DB=$$layout.odb MARGIN_SPEF=$$layout.$$corner.spef MARGIN_CORNER=$$corner MARGIN_SDC_DIR=$(R13_SRC)/constraints \
	    MARGIN_REPORT=$(R13_PORTS).new $(PNR_RUN) eco/r13/port_margins.tcl > $(R13_LOGS)/port_margins.log 2>&1 \
	    || { tail -20 $(R13_LOGS)/port_margins.log; exit 1; }; \
	done; done
	@mv -f $(R13_PORTS).new $(R13_PORTS) && cat $(R13_PORTS)

R13_CONFIG = signoff/sgpm_r13.toml

eco-r13-signoff: eco-r13-checks
	signoff run $(R13_CONFIG)

# The abstract and both timing views of release 1.3 are committed under
# views/r13 and held equal to the built ones by the sign-off
update-r13-views: eco-r13
	@mkdir -p views/r13
	cp $(addprefix $(R13_DIR)/views/,$(COMMITTED_VIEWS)) views/r13/

eco-r13-picture: eco-r13
	PICTURE_DEF=$(R13_LAYOUT)/6_final.def PICTURE_PNG=doc/layout_r13.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(R13_LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(R13_LOGS)/layout_picture.log; exit 1; }

# The patched bench on the patched RTL, and the committed cases patch against
# a fresh regeneration from the patched model
ci-r13-sources: eco-r13-src
	PYTHON=$(PYTHON) eco/r13/cases_patch.sh --check
	$(SIGNOFF) run $(R13_CONFIG) --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_r13_sources

# Constraints of the ECO on the placed database that continuous integration
# builds, before any routing
ci-r13-early: ci-flow eco-r13-src
	$(SIGNOFF) run $(R13_CONFIG) --early $(CI_DB).def -j $(SIGNOFF_JOBS) --out build/signoff/ci_r13_early

endif
