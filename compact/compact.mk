# ----------------------------------------------------------------------------
# compact.mk : release 2.0, the compact derivative of the block
# ----------------------------------------------------------------------------
#
# Release 2.0 is release 1.5's function with REVISION 4 in a smaller outline,
# with its own floorplan, power grid and LEF, laid out afresh from the RTL at
# 0.909 ns and signed off on one database at 1.1 GHz and at 1.0 GHz. The
# sources of 1.0 to 1.5 stay as they are: release 1.5's patches and then
# those in compact/ apply to a copy under build/compact/src, whose flow is
# release 1.4's with the scripts of compact/flow over it. Nothing is written
# outside build/compact. Each stage redoes itself when the content of its
# inputs changes.

COMPACT_DIR      = build/compact
COMPACT_SRC      = $(COMPACT_DIR)/src
COMPACT_SYNTH    = $(COMPACT_DIR)/synth
COMPACT_LAYOUT   = $(COMPACT_DIR)/layout
COMPACT_REPORTS  = $(COMPACT_LAYOUT)/reports
COMPACT_LOGS     = $(COMPACT_LAYOUT)/logs
COMPACT_STAMPS   = $(COMPACT_DIR)/stamps
COMPACT_CHECKS   = $(COMPACT_DIR)/checks
COMPACT_PATCHES  = $(R15_PATCHES) compact/rtl.patch compact/model.patch compact/bench.patch compact/flow.patch
COMPACT_SCRIPTS  = $(sort $(wildcard compact/flow/*))
COMPACT_CONFIG   = signoff/sgpm_compact_1100.toml
COMPACT_CONFIG_1000 = signoff/sgpm_compact.toml

.PHONY: compact compact-src compact-synth compact-place compact-grt compact-route compact-layout compact-stage \
  compact-trial compact-picture ci-compact-early

ifndef COMPACT_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

COMPACT_RTL = $(addprefix $(COMPACT_SRC)/,$(R14_RTL_FILES))

# The copy's bench reads the case files from build/r15/src/tests/cases
# (release 1.5's bench change, before compact/bench.patch), so every target
# that needs compact-src gets that copy too.
compact-src: $(COMPACT_SRC)/patched.sha256 r15-src

$(COMPACT_STAMPS)/src.sha256: $(R14_COPIED) $(COMPACT_PATCHES) $(R14_SCRIPTS) $(COMPACT_SCRIPTS) eco/r13/design_copy.py \
  compact/compact.mk layout-force
	$(update_stamp)

$(COMPACT_SRC)/patched.sha256: $(COMPACT_STAMPS)/src.sha256
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)/flow
	tar cf - $(R14_COPIED) | tar xf - -C $(COMPACT_SRC)
	for patch in $(R15_PATCHES); do \
	  patch -s -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(R14_SCRIPTS),cp $(R14_SCRIPTS) $(COMPACT_SRC)/flow/)
	for patch in $(filter compact/%,$(COMPACT_PATCHES)); do \
	  patch -s -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(COMPACT_SCRIPTS),cp $(COMPACT_SCRIPTS) $(COMPACT_SRC)/flow/)
	mkdir -p $(COMPACT_SRC)/r11 && tar cf - $(sort $(wildcard constraints/*.sdc)) | tar xf - -C $(COMPACT_SRC)/r11
	patch -s -d $(COMPACT_SRC)/r11 -p1 --no-backup-if-mismatch < eco/constraints.patch
	$(PYTHON) eco/r13/design_copy.py --design $(COMPACT_SRC)/design.json --prefix $(COMPACT_SRC) --out $(COMPACT_SRC)/design.json.new
	mv -f $(COMPACT_SRC)/design.json.new $(COMPACT_SRC)/design.json
	cd $(COMPACT_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(COMPACT_RTL) $(COMPACT_SRC)/design.json: $(COMPACT_SRC)/patched.sha256

# ============================================================================
# Synthesis and layout from the copy
# ============================================================================

# Synthesis at 0.909 ns with the grade's constraints, keeping the spare cells
# and the REVISION ties as in release 1.4; then release 1.4's flow from the
# copy, with the derivative's floorplan, grid and island pitch.
COMPACT_MAKE_VARS = R14_SUBMAKE=1 R15_SUBMAKE=1 COMPACT_SUBMAKE=1 ECO_SUBMAKE=1 GRADE_SUBMAKE=1 R13_SUBMAKE=1 \
  SYNTH_DIR=$(COMPACT_SYNTH) RTL_FILES="$(COMPACT_RTL)" SYNTH_SDC=$(COMPACT_SRC)/constraints/sgpm_func.sdc SYNTH_KEEP=$(R14_KEEP) \
  FLOW_DIR=$(COMPACT_SRC)/flow LAYOUT_NETLIST=$(COMPACT_SYNTH)/sgpm.v \
  LAYOUT_SDC=$(COMPACT_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(COMPACT_SRC)/flow/layout.sdc
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_MAKE_VARS) LAYOUT_DIR=$(COMPACT_LAYOUT) \
  VIEWS_DIR=$(COMPACT_DIR)/views CHECKS_DIR=$(COMPACT_CHECKS)

compact-synth: compact-src
	$(COMPACT_MAKE) synth

$(COMPACT_SYNTH)/sgpm.v: compact-synth

compact-place: compact-src
	$(COMPACT_MAKE) place

compact-grt: compact-src
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/5_1_grt.odb $(COMPACT_LAYOUT)/congestion.png

compact-route: compact-src
	$(COMPACT_MAKE) route

compact-layout: compact-src
	$(COMPACT_MAKE) gds final views

compact: compact-layout

# One stage of the flow and the stages before it, COMPACT_STAGE=path
compact-stage: compact-src
	$(COMPACT_MAKE) $(COMPACT_STAGE)

# Floorplan arrangements compared through global routing, each in a folder
# of its own: COMPACT_ARRANGEMENT names one of those in the settings.
COMPACT_ARRANGEMENT ?= south_groups
COMPACT_TRIAL = $(COMPACT_DIR)/trial_$(COMPACT_ARRANGEMENT)

COMPACT_TRIAL_GOALS ?= $(COMPACT_TRIAL)/reports/place_summary.rpt $(COMPACT_TRIAL)/place.png \
  $(COMPACT_TRIAL)/5_1_grt.odb $(COMPACT_TRIAL)/congestion.png \
  $(COMPACT_TRIAL)/reports/arrangement_3_4_place_dp.rpt $(COMPACT_TRIAL)/reports/arrangement_5_1_grt.rpt

compact-trial: compact-src
	$(MAKE) --no-print-directory $(COMPACT_MAKE_VARS) LAYOUT_DIR=$(COMPACT_TRIAL) FLOORPLAN_ARRANGEMENT=$(COMPACT_ARRANGEMENT) \
	  $(COMPACT_TRIAL_GOALS)

# Both grades' constraints on the placed database before any routing, the
# spare checks on the synthesized netlist, and the island map of the placed
# layout with its self-test
ci-compact-early: compact-src
	$(COMPACT_MAKE) $(COMPACT_LAYOUT)/3_4_place_dp.odb
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_compact_early
	$(SIGNOFF) run $(COMPACT_CONFIG_1000) --early $(COMPACT_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_compact_early_1000
	@mkdir -p $(COMPACT_CHECKS)/own
	$(PYTHON) r14/spare_check.py count --netlist $(COMPACT_SYNTH)/sgpm.v --report $(COMPACT_CHECKS)/own/spare_count_synth.rpt
	$(PYTHON) r14/spare_check.py ties --revision 4 --netlist $(COMPACT_SYNTH)/sgpm.v --report $(COMPACT_CHECKS)/own/tie_query_synth.rpt
	$(PYTHON) r14/island_map.py --def $(COMPACT_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --settings $(COMPACT_SRC)/flow/settings.tcl --chains $(COMPACT_REPORTS)/scan_chains.rpt \
	  --report $(COMPACT_CHECKS)/own/island_map_placed.rpt --rst $(COMPACT_CHECKS)/own/islands_placed.rst
	@tail -4 $(COMPACT_CHECKS)/own/island_map_placed.rpt
	$(PYTHON) r14/island_map.py --def $(COMPACT_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --settings $(COMPACT_SRC)/flow/settings.tcl --selftest

# The whole die with the macros, the M7 bands and the islands marked
compact-picture: compact-layout
	PICTURE_DEF=$(COMPACT_LAYOUT)/6_final.def PICTURE_PNG=$(COMPACT_LAYOUT)/picture.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit r14/island_picture.tcl > $(COMPACT_LOGS)/island_picture.log 2>&1 \
	  || { tail -20 $(COMPACT_LOGS)/island_picture.log; exit 1; }
	$(PYTHON_EXE) r14/island_picture.py --def $(COMPACT_LAYOUT)/6_final.def --png $(COMPACT_LAYOUT)/picture.png \
	  --out doc/layout_compact.png

endif

# ============================================================================
# Stages of the derivative, inside the flow's own make
# ============================================================================

ifdef COMPACT_SUBMAKE

# The arrangement is part of the floorplan's inputs
export FLOORPLAN_ARRANGEMENT

# Timing by class and the data-flow nets' length after placement and after
# global routing, with the router's overflow lines
define arrangement_report
$(STAMPS)/arrangement_$(1).sha256: $(LAYOUT_DIR)/$(1).odb $(FLOW_DIR)/arrangement_report.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$$(update_stamp)

$(REPORTS)/arrangement_$(1).rpt: $(STAMPS)/arrangement_$(1).sha256
	@mkdir -p $(LOGS) $(REPORTS); echo "layout: arrangement report $(1)"
	ARRANGEMENT_STAGE=$(1) $$(PNR_RUN) $(FLOW_DIR)/arrangement_report.tcl > $(LOGS)/arrangement_$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/arrangement_$(1).log; exit 1; }
	$(if $(filter 5_1_grt,$(1)),@{ echo; echo "global route:"; $(PNR_GRT_SUMMARY) $(LOGS)/global_route.log; } >> $$@)
	@cat $$@
endef
$(foreach stage,3_4_place_dp 5_1_grt,$(eval $(call arrangement_report,$(stage))))

endif

include compact/sources.mk
include compact/drop.mk
include compact/checks.mk
