# ----------------------------------------------------------------------------
# deep.mk : release 3.0, the derivative with deep memories
# ----------------------------------------------------------------------------
#
# Release 3.0 is release 2.1's function with the prediction buffer in two
# 256-word RAMs, LANES 8 and REVISION 6, laid out afresh with its own outline.
# Its patches apply after release 2.1's to a copy under build/deep/src, whose
# flow is 2.1's with the scripts of deep/flow over it. Nothing is written
# outside build/deep. Each stage redoes itself when the content of its inputs
# changes.

DEEP_DIR      = build/deep
DEEP_SRC      = $(DEEP_DIR)/src
DEEP_SYNTH    = $(DEEP_DIR)/synth
DEEP_LAYOUT   = $(DEEP_DIR)/layout
DEEP_REPORTS  = $(DEEP_LAYOUT)/reports
DEEP_LOGS     = $(DEEP_LAYOUT)/logs
DEEP_STAMPS   = $(DEEP_DIR)/stamps
DEEP_CHECKS   = $(DEEP_DIR)/checks
DEEP_PATCHES  = deep/rtl.patch deep/model.patch deep/bench.patch deep/flow.patch
DEEP_SCRIPTS  = $(sort $(wildcard deep/flow/*))
DEEP_MODELS   = $(sort $(wildcard deep/models/*.sv))
DEEP_CONFIG   = signoff/sgpm_deep.toml
DEEP_LANES    = 8

# The two 256-word RAMs take the place of the eight 64-word ones
DEEP_MACROS      = fakeram7_256x256 fakeregfile_128x64
DEEP_MACRO_LEFS  = $(foreach macro,$(DEEP_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
DEEP_LIBS        = $(filter-out %fakeram7_64x256.lib,$(LAYOUT_LIBS)) $(KIT_LIB_DIR)/fakeram7_256x256.lib
DEEP_LIBS_FAST   = $(filter-out %fakeram7_64x256.lib,$(LAYOUT_LIBS_FAST)) $(KIT_LIB_DIR)/fakeram7_256x256.lib
DEEP_SS_LIBS     = $(filter-out %fakeram7_64x256.lib,$(SS_LIBS)) $(LIB_DIR)/fakeram7_256x256.lib
DEEP_CHECK_LIBS  = $(filter-out %fakeram7_64x256.lib %fakeram7_256x256.lib %fakeregfile_128x64.lib,$(DEEP_LIBS))

.PHONY: deep deep-src deep-synth deep-equiv deep-place deep-grt deep-route deep-layout deep-stage deep-trial \
  ci-deep-early

ifndef DEEP_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

# The buffer's group module and the 64-word wrapper leave the file list, the
# 256-word wrapper joins it
DEEP_RTL_FILES = $(filter-out rtl/sgpm_pbuf_group.sv rtl/sgpm_ram_64x256.sv,$(R14_RTL_FILES)) rtl/sgpm_ram_256x256.sv
DEEP_RTL = $(addprefix $(DEEP_SRC)/,$(DEEP_RTL_FILES))

deep-src: $(DEEP_SRC)/patched.sha256

$(DEEP_STAMPS)/src.sha256: $(R14_COPIED) $(COMPACT_PATCHES) $(R14_SCRIPTS) $(COMPACT_SCRIPTS) $(LOWPOWER_PATCHES) \
  $(LOWPOWER_SCRIPTS) $(DEEP_PATCHES) $(DEEP_SCRIPTS) $(DEEP_MODELS) deep/constraints.patch eco/r13/design_copy.py \
  deep/deep.mk layout-force
	$(update_stamp)

# Release 2.1's steps, then the patches of 3.0. The derivative runs at
# 1.0 GHz only, so release 1.1's constraints, with the 256-word RAM derated
# as the other macros, take the place of the grade's in the copy.
$(DEEP_SRC)/patched.sha256: $(DEEP_STAMPS)/src.sha256
	rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC)/flow
	tar cf - $(R14_COPIED) | tar xf - -C $(DEEP_SRC)
	for patch in $(R15_PATCHES); do \
	  patch -s -d $(DEEP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(R14_SCRIPTS),cp $(R14_SCRIPTS) $(DEEP_SRC)/flow/)
	for patch in $(filter compact/%,$(COMPACT_PATCHES)); do \
	  patch -s -d $(DEEP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(COMPACT_SCRIPTS),cp $(COMPACT_SCRIPTS) $(DEEP_SRC)/flow/)
	for patch in $(LOWPOWER_PATCHES); do \
	  patch -s -d $(DEEP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(LOWPOWER_SCRIPTS),cp $(LOWPOWER_SCRIPTS) $(DEEP_SRC)/flow/)
	$(if $(DEEP_MODELS),cp $(DEEP_MODELS) $(DEEP_SRC)/models/)
	for patch in $(DEEP_PATCHES); do \
	  patch -s -E -d $(DEEP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(DEEP_SCRIPTS),cp $(DEEP_SCRIPTS) $(DEEP_SRC)/flow/)
	mkdir -p $(DEEP_SRC)/r11 && tar cf - $(sort $(wildcard constraints/*.sdc)) | tar xf - -C $(DEEP_SRC)/r11
	patch -s -d $(DEEP_SRC)/r11 -p1 --no-backup-if-mismatch < eco/constraints.patch
	patch -s -d $(DEEP_SRC)/r11 -p1 --no-backup-if-mismatch < deep/constraints.patch
	cp $(DEEP_SRC)/r11/constraints/*.sdc $(DEEP_SRC)/constraints/
	$(PYTHON) eco/r13/design_copy.py --design $(DEEP_SRC)/design.json --prefix $(DEEP_SRC) --out $(DEEP_SRC)/design.json.new
	mv -f $(DEEP_SRC)/design.json.new $(DEEP_SRC)/design.json
	cd $(DEEP_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(DEEP_RTL) $(DEEP_SRC)/design.json: $(DEEP_SRC)/patched.sha256

# ============================================================================
# Synthesis and layout from the copy
# ============================================================================

# Synthesis at 1.0 ns at 8 lanes with the spare cells and ties kept, then
# the derivative's flow from the copy with its macros' views
DEEP_MAKE_VARS = R14_SUBMAKE=1 R15_SUBMAKE=1 COMPACT_SUBMAKE=1 LOWPOWER_SUBMAKE=1 DEEP_SUBMAKE=1 ECO_SUBMAKE=1 \
  GRADE_SUBMAKE=1 R13_SUBMAKE=1 LANES=$(DEEP_LANES) SYNTH_MACROS="$(DEEP_MACROS)" SYNTH_DIR=$(DEEP_SYNTH) \
  RTL_FILES="$(DEEP_RTL)" SYNTH_SDC=$(DEEP_SRC)/constraints/sgpm_func.sdc SYNTH_KEEP=tools/synth_keep_deep.tcl SYNTH_KEEP_SOURCES=$(R14_KEEP) \
  FLOW_DIR=$(DEEP_SRC)/flow LAYOUT_NETLIST=$(DEEP_SYNTH)/sgpm.v \
  LAYOUT_SDC=$(DEEP_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(DEEP_SRC)/flow/layout.sdc \
  MACRO_LEFS="$(DEEP_MACRO_LEFS)" LAYOUT_LIBS="$(DEEP_LIBS)" LAYOUT_LIBS_FAST="$(DEEP_LIBS_FAST)" \
  SS_LIBS="$(DEEP_SS_LIBS)" CHECK_LIBS="$(DEEP_CHECK_LIBS)"
DEEP_MAKE = $(MAKE) --no-print-directory $(DEEP_MAKE_VARS) LAYOUT_DIR=$(DEEP_LAYOUT) \
  VIEWS_DIR=$(DEEP_DIR)/views CHECKS_DIR=$(DEEP_CHECKS)

deep-synth: deep-src
	$(DEEP_MAKE) synth

$(DEEP_SYNTH)/sgpm.v: deep-synth

# The synthesized netlist against the patched RTL
deep-equiv: deep-synth
	$(DEEP_MAKE) EQUIV_DIR=$(DEEP_DIR)/equiv equiv

deep-place: deep-src
	$(DEEP_MAKE) place

deep-grt: deep-src
	$(DEEP_MAKE) $(DEEP_LAYOUT)/5_1_grt.odb $(DEEP_LAYOUT)/congestion.png

deep-route: deep-src
	$(DEEP_MAKE) route

deep-layout: deep-src
	$(DEEP_MAKE) gds final views

deep: deep-layout

# One stage of the flow and the stages before it, DEEP_STAGE=path
deep-stage: deep-src
	$(DEEP_MAKE) $(DEEP_STAGE)

# RAM places compared through global routing, each in a folder of its own:
# DEEP_ARRANGEMENT names one of those in the settings.
DEEP_ARRANGEMENT ?= centred
DEEP_TRIAL = $(DEEP_DIR)/trial_$(DEEP_ARRANGEMENT)

DEEP_TRIAL_GOALS ?= $(DEEP_TRIAL)/reports/place_summary.rpt $(DEEP_TRIAL)/place.png \
  $(DEEP_TRIAL)/5_1_grt.odb $(DEEP_TRIAL)/congestion.png \
  $(DEEP_TRIAL)/reports/arrangement_3_4_place_dp.rpt $(DEEP_TRIAL)/reports/arrangement_5_1_grt.rpt

deep-trial: deep-src
	$(MAKE) --no-print-directory $(DEEP_MAKE_VARS) LAYOUT_DIR=$(DEEP_TRIAL) FLOORPLAN_ARRANGEMENT=$(DEEP_ARRANGEMENT) \
	  $(DEEP_TRIAL_GOALS)

# The constraints on the placed database before any routing, the spare and
# tie checks on the synthesized netlist, and the island map of the placed
# layout with its self-test
ci-deep-early: deep-src
	$(DEEP_MAKE) $(DEEP_LAYOUT)/3_4_place_dp.odb
	$(SIGNOFF) run $(DEEP_CONFIG) --early $(DEEP_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_deep_early
	@mkdir -p $(DEEP_CHECKS)/own
	$(PYTHON) r14/spare_check.py count --netlist $(DEEP_SYNTH)/sgpm.v --report $(DEEP_CHECKS)/own/spare_count_synth.rpt
	$(PYTHON) r14/spare_check.py ties --revision 6 --netlist $(DEEP_SYNTH)/sgpm.v --report $(DEEP_CHECKS)/own/tie_query_synth.rpt
	$(PYTHON) r14/island_map.py --def $(DEEP_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS) \
	  --settings $(DEEP_SRC)/flow/settings.tcl --chains $(DEEP_REPORTS)/scan_chains.rpt \
	  --report $(DEEP_CHECKS)/own/island_map_placed.rpt --rst $(DEEP_CHECKS)/own/islands_placed.rst
	@tail -4 $(DEEP_CHECKS)/own/island_map_placed.rpt
	$(PYTHON) r14/island_map.py --def $(DEEP_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS) \
	  --settings $(DEEP_SRC)/flow/settings.tcl --selftest

endif

include deep/checks.mk
include deep/weight.mk
include deep/sources.mk
include deep/unit.mk
include deep/layout.mk
include deep/macro.mk
include deep/activity.mk
