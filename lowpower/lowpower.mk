# ----------------------------------------------------------------------------
# lowpower.mk : release 2.1, power recovery on the compact derivative
# ----------------------------------------------------------------------------
#
# Release 2.1 is release 2.0 with register clock gates and REVISION 5. Its
# patches apply after release 2.0's to a copy under build/lowpower/src, and
# the layout is 2.0's flow with the core set to 2.0's instead of derived.
# Nothing is written outside build/lowpower. Each stage redoes itself when
# the content of its inputs changes.

LOWPOWER_DIR      = build/lowpower
LOWPOWER_SRC      = $(LOWPOWER_DIR)/src
LOWPOWER_SYNTH    = $(LOWPOWER_DIR)/synth
LOWPOWER_LAYOUT   = $(LOWPOWER_DIR)/layout
LOWPOWER_REPORTS  = $(LOWPOWER_LAYOUT)/reports
LOWPOWER_LOGS     = $(LOWPOWER_LAYOUT)/logs
LOWPOWER_STAMPS   = $(LOWPOWER_DIR)/stamps
LOWPOWER_CHECKS   = $(LOWPOWER_DIR)/checks
LOWPOWER_PATCHES  = lowpower/rtl.patch lowpower/model.patch lowpower/bench.patch lowpower/flow.patch
LOWPOWER_SCRIPTS  = $(sort $(wildcard lowpower/flow/*))
LOWPOWER_CONFIG   = signoff/sgpm_lowpower_1100.toml
LOWPOWER_CONFIG_1000 = signoff/sgpm_lowpower.toml

.PHONY: lowpower lowpower-src lowpower-synth lowpower-place lowpower-grt lowpower-route lowpower-layout \
  lowpower-stage ci-lowpower-early

ifndef LOWPOWER_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

LOWPOWER_RTL = $(addprefix $(LOWPOWER_SRC)/,$(R14_RTL_FILES))

lowpower-src: $(LOWPOWER_SRC)/patched.sha256

$(LOWPOWER_STAMPS)/src.sha256: $(R14_COPIED) $(COMPACT_PATCHES) $(R14_SCRIPTS) $(COMPACT_SCRIPTS) $(LOWPOWER_PATCHES) \
  $(LOWPOWER_SCRIPTS) eco/r13/design_copy.py lowpower/lowpower.mk layout-force
	$(update_stamp)

# Release 2.0's steps, then the patches of 2.1, whose flow patch changes the
# scripts of compact/flow
$(LOWPOWER_SRC)/patched.sha256: $(LOWPOWER_STAMPS)/src.sha256
	rm -rf $(LOWPOWER_SRC) && mkdir -p $(LOWPOWER_SRC)/flow
	tar cf - $(R14_COPIED) | tar xf - -C $(LOWPOWER_SRC)
	for patch in $(R15_PATCHES); do \
	  patch -s -d $(LOWPOWER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(R14_SCRIPTS),cp $(R14_SCRIPTS) $(LOWPOWER_SRC)/flow/)
	for patch in $(filter compact/%,$(COMPACT_PATCHES)); do \
	  patch -s -d $(LOWPOWER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(COMPACT_SCRIPTS),cp $(COMPACT_SCRIPTS) $(LOWPOWER_SRC)/flow/)
	for patch in $(LOWPOWER_PATCHES); do \
	  patch -s -d $(LOWPOWER_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(LOWPOWER_SCRIPTS),cp $(LOWPOWER_SCRIPTS) $(LOWPOWER_SRC)/flow/)
	mkdir -p $(LOWPOWER_SRC)/r11 && tar cf - $(sort $(wildcard constraints/*.sdc)) | tar xf - -C $(LOWPOWER_SRC)/r11
	patch -s -d $(LOWPOWER_SRC)/r11 -p1 --no-backup-if-mismatch < eco/constraints.patch
	$(PYTHON) eco/r13/design_copy.py --design $(LOWPOWER_SRC)/design.json --prefix $(LOWPOWER_SRC) --out $(LOWPOWER_SRC)/design.json.new
	mv -f $(LOWPOWER_SRC)/design.json.new $(LOWPOWER_SRC)/design.json
	cd $(LOWPOWER_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(LOWPOWER_RTL) $(LOWPOWER_SRC)/design.json: $(LOWPOWER_SRC)/patched.sha256

# ============================================================================
# Synthesis and layout from the copy
# ============================================================================

# As release 2.0: synthesis at 0.909 ns with the grade's constraints and the
# spare cells and ties kept, then 2.0's flow from the copy
LOWPOWER_MAKE_VARS = R14_SUBMAKE=1 R15_SUBMAKE=1 COMPACT_SUBMAKE=1 LOWPOWER_SUBMAKE=1 ECO_SUBMAKE=1 GRADE_SUBMAKE=1 \
  R13_SUBMAKE=1 SYNTH_DIR=$(LOWPOWER_SYNTH) RTL_FILES="$(LOWPOWER_RTL)" SYNTH_SDC=$(LOWPOWER_SRC)/constraints/sgpm_func.sdc \
  SYNTH_KEEP=$(R14_KEEP) FLOW_DIR=$(LOWPOWER_SRC)/flow LAYOUT_NETLIST=$(LOWPOWER_SYNTH)/sgpm.v \
  LAYOUT_SDC=$(LOWPOWER_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(LOWPOWER_SRC)/flow/layout.sdc
LOWPOWER_MAKE = $(MAKE) --no-print-directory $(LOWPOWER_MAKE_VARS) LAYOUT_DIR=$(LOWPOWER_LAYOUT) \
  VIEWS_DIR=$(LOWPOWER_DIR)/views CHECKS_DIR=$(LOWPOWER_CHECKS)

lowpower-synth: lowpower-src
	$(LOWPOWER_MAKE) synth

$(LOWPOWER_SYNTH)/sgpm.v: lowpower-synth

lowpower-place: lowpower-src
	$(LOWPOWER_MAKE) place

lowpower-grt: lowpower-src
	$(LOWPOWER_MAKE) $(LOWPOWER_LAYOUT)/5_1_grt.odb $(LOWPOWER_LAYOUT)/congestion.png

lowpower-route: lowpower-src
	$(LOWPOWER_MAKE) route

lowpower-layout: lowpower-src
	$(LOWPOWER_MAKE) gds final views

lowpower: lowpower-layout

# One stage of the flow and the stages before it, LOWPOWER_STAGE=path
lowpower-stage: lowpower-src
	$(LOWPOWER_MAKE) $(LOWPOWER_STAGE)

# Both grades' constraints on the placed database before any routing, the
# spare and tie checks on the synthesized netlist, and the island map of the
# placed layout with its self-test
ci-lowpower-early: lowpower-src
	$(LOWPOWER_MAKE) $(LOWPOWER_LAYOUT)/3_4_place_dp.odb
	$(SIGNOFF) run $(LOWPOWER_CONFIG) --early $(LOWPOWER_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_lowpower_early
	$(SIGNOFF) run $(LOWPOWER_CONFIG_1000) --early $(LOWPOWER_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_lowpower_early_1000
	@mkdir -p $(LOWPOWER_CHECKS)/own
	$(PYTHON) r14/spare_check.py count --netlist $(LOWPOWER_SYNTH)/sgpm.v --report $(LOWPOWER_CHECKS)/own/spare_count_synth.rpt
	$(PYTHON) r14/spare_check.py ties --revision 5 --netlist $(LOWPOWER_SYNTH)/sgpm.v --report $(LOWPOWER_CHECKS)/own/tie_query_synth.rpt
	$(PYTHON) r14/island_map.py --def $(LOWPOWER_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --settings $(LOWPOWER_SRC)/flow/settings.tcl --chains $(LOWPOWER_REPORTS)/scan_chains.rpt \
	  --report $(LOWPOWER_CHECKS)/own/island_map_placed.rpt --rst $(LOWPOWER_CHECKS)/own/islands_placed.rst
	@tail -4 $(LOWPOWER_CHECKS)/own/island_map_placed.rpt
	$(PYTHON) r14/island_map.py --def $(LOWPOWER_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --settings $(LOWPOWER_SRC)/flow/settings.tcl --selftest

endif

include lowpower/checks.mk
include lowpower/sources.mk
include lowpower/picture.mk
include lowpower/unit.mk
