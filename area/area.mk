# ----------------------------------------------------------------------------
# area.mk : release 3.1, area recovery on the deep-memory derivative
# ----------------------------------------------------------------------------
#
# Release 3.1 is release 3.0's function with less standard-cell area and
# REVISION 7. Its patches apply after release 3.0's to a copy under
# build/area/src, whose flow is 3.0's with the scripts of area/flow over it.
# Nothing is written outside build/area. Each stage redoes itself when the
# content of its inputs changes.

AREA_DIR      = build/area
AREA_SRC      = $(AREA_DIR)/src
AREA_SYNTH    = $(AREA_DIR)/synth
AREA_LAYOUT   = $(AREA_DIR)/layout
AREA_REPORTS  = $(AREA_LAYOUT)/reports
AREA_LOGS     = $(AREA_LAYOUT)/logs
AREA_STAMPS   = $(AREA_DIR)/stamps
AREA_CHECKS   = $(AREA_DIR)/checks
AREA_PATCHES  = area/rtl.patch area/model.patch area/bench.patch area/flow.patch
AREA_SCRIPTS  = $(sort $(wildcard area/flow/*))
AREA_CONFIG   = signoff/sgpm_area.toml
AREA_LANES    = 8

.PHONY: area area-src area-synth area-equiv area-place area-grt area-route area-layout area-stage area-trial \
  area-trial-synth area-cases ci-area-sources ci-area-early

ifndef AREA_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

AREA_RTL = $(patsubst $(DEEP_SRC)/%,$(AREA_SRC)/%,$(DEEP_RTL))

area-src: $(AREA_SRC)/patched.sha256

$(AREA_STAMPS)/src.sha256: $(DEEP_SRC)/patched.sha256 $(AREA_PATCHES) $(AREA_SCRIPTS) area/area.mk layout-force
	$(update_stamp)

# Release 3.0's copy, then the patches of 3.1
$(AREA_SRC)/patched.sha256: $(AREA_STAMPS)/src.sha256
	rm -rf $(AREA_SRC) && mkdir -p $(AREA_SRC)
	cd $(DEEP_SRC) && find . -type f ! -name patched.sha256 ! -path './r11/*' | sort | tar cf - -T - | tar xf - -C $(abspath $(AREA_SRC))
	for patch in $(AREA_PATCHES); do \
	  patch -s -E -d $(AREA_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(AREA_SCRIPTS),cp $(AREA_SCRIPTS) $(AREA_SRC)/flow/)
	sed -i 's#"$(DEEP_SRC)/#"$(AREA_SRC)/#' $(AREA_SRC)/design.json
	@! grep -n '$(DEEP_SRC)' $(AREA_SRC)/design.json || { echo "area: FAIL, the copy's design still names $(DEEP_SRC)"; exit 1; }
	cd $(AREA_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(AREA_RTL) $(AREA_SRC)/design.json: $(AREA_SRC)/patched.sha256

# ============================================================================
# Synthesis and layout from the copy
# ============================================================================

# Synthesis settings of the release. The goal "area" left 3.0's netlist as
# it was, and the highest effort gave 50 um2 less with the clock still met
# (run record "Release 3.1 trials and first full pass").
AREA_SYNTH_GOAL   ?=
AREA_SYNTH_EFFORT ?= max

AREA_MAKE_VARS = $(subst DEEP_SUBMAKE=1,DEEP_SUBMAKE=1 AREA_SUBMAKE=1,$(DEEP_MAKE_VARS)) \
  SYNTH_DIR=$(AREA_SYNTH) RTL_FILES="$(AREA_RTL)" SYNTH_SDC=$(AREA_SRC)/constraints/sgpm_func.sdc \
  SYNTH_GOAL=$(AREA_SYNTH_GOAL) SYNTH_EFFORT=$(AREA_SYNTH_EFFORT) FLOW_DIR=$(AREA_SRC)/flow LAYOUT_NETLIST=$(AREA_SYNTH)/sgpm.v \
  LAYOUT_SDC=$(AREA_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(AREA_SRC)/flow/layout.sdc
AREA_MAKE = $(MAKE) --no-print-directory $(AREA_MAKE_VARS) LAYOUT_DIR=$(AREA_LAYOUT) \
  VIEWS_DIR=$(AREA_DIR)/views CHECKS_DIR=$(AREA_CHECKS)

area-synth: area-src
	$(AREA_MAKE) synth

$(AREA_SYNTH)/sgpm.v: area-synth

# The synthesized netlist against the patched RTL
area-equiv: area-synth
	$(AREA_MAKE) EQUIV_DIR=$(AREA_DIR)/equiv equiv

area-place: area-src
	$(AREA_MAKE) place

area-grt: area-src
	$(AREA_MAKE) $(AREA_LAYOUT)/5_1_grt.odb $(AREA_LAYOUT)/congestion.png

area-route: area-src
	$(AREA_MAKE) route

area-layout: area-src
	$(AREA_MAKE) gds final views

area: area-layout

# One stage of the flow and the stages before it, AREA_STAGE=path
area-stage: area-src
	$(AREA_MAKE) $(AREA_STAGE)

# ============================================================================
# Trials of the levers
# ============================================================================

# Each lever alone against release 3.0, in a folder of its own through
# global routing. AREA_TRIAL names the trial, AREA_LEVERS the flow's levers
# (settings.tcl), AREA_TRIAL_NETLIST the netlist: release 3.0's own, or a
# synthesis of the copy under build/area/trial_synth_GOAL.
AREA_TRIAL         ?= base
AREA_LEVERS        ?=
AREA_TRIAL_NETLIST ?= $(DEEP_SYNTH)/sgpm.v
AREA_TRIAL_DIR      = $(AREA_DIR)/trial_$(AREA_TRIAL)
AREA_TRIAL_GOALS   ?= $(AREA_TRIAL_DIR)/reports/place_summary.rpt $(AREA_TRIAL_DIR)/place.png \
  $(AREA_TRIAL_DIR)/5_1_grt.odb $(AREA_TRIAL_DIR)/congestion.png

area-trial: area-src
	AREA_LEVERS="$(AREA_LEVERS)" $(MAKE) --no-print-directory $(AREA_MAKE_VARS) LAYOUT_DIR=$(AREA_TRIAL_DIR) \
	  LAYOUT_NETLIST=$(AREA_TRIAL_NETLIST) $(AREA_TRIAL_GOALS)

# Release 3.0's RTL, or the copy's, synthesized with another goal
AREA_TRIAL_RTL ?= $(DEEP_RTL)

area-trial-synth: area-src
	$(MAKE) --no-print-directory $(AREA_MAKE_VARS) SYNTH_DIR=$(AREA_DIR)/trial_synth_$(AREA_SYNTH_GOAL)$(AREA_SYNTH_EFFORT) \
	  RTL_FILES="$(AREA_TRIAL_RTL)" synth

# ============================================================================
# Cases against the 3.1 model
# ============================================================================

# The cases of release 1.3 against a regeneration from the model of release
# 3.1, then the model's own tests in the copy (CONFIG 0x00000708)
AREA_CASES_DIR = $(AREA_DIR)/unit/cases

area-cases: area-src
	@mkdir -p $(AREA_CASES_DIR)
	cat $(DEEP_MODEL_PATCHES) area/model.patch > $(AREA_CASES_DIR)/model.patch
	PYTHON=$(PYTHON) eco/r13/cases_patch.sh --check --model-patch $(AREA_CASES_DIR)/model.patch
	cd $(AREA_SRC) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

# ============================================================================
# Continuous integration
# ============================================================================

# Release 3.0's cases, unit checks and negative runs of its bench, then the
# 3.1 model's tests and the port comparison, which runs 3.1's bench on 3.1
# beside 3.0 and so takes the place of 3.0's bench run
ci-area-sources: deep-src r15-src lowpower-src area-src
	$(MAKE) --no-print-directory deep-cases area-cases
	$(MAKE) --no-print-directory area-compare
	$(MAKE) --no-print-directory deep-bench-negative deep-bench-negative-selftest
	$(MAKE) --no-print-directory deep-latency-unit deep-latency-unit-lowpower deep-latency-unit-mutant deep-latency-unit-max
	$(MAKE) --no-print-directory deep-weight-unit-selftest
	$(MAKE) --no-print-directory deep-macro-pins deep-macro-pins-selftest
	$(MAKE) --no-print-directory deep-macro-read deep-macro-read-selftest
	$(MAKE) --no-print-directory deep-gate-activity deep-gate-activity-selftest

# The constraints on the placed database before any routing, the spare and
# tie checks on the synthesized netlist, and the island map of the placed
# layout with its self-test
ci-area-early: area-src
	$(AREA_MAKE) $(AREA_LAYOUT)/3_4_place_dp.odb
	$(SIGNOFF) run $(AREA_CONFIG) --early $(AREA_LAYOUT)/3_4_place_dp.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_area_early
	@mkdir -p $(AREA_CHECKS)/own
	$(PYTHON) r14/spare_check.py count --netlist $(AREA_SYNTH)/sgpm.v --report $(AREA_CHECKS)/own/spare_count_synth.rpt
	$(PYTHON) r14/spare_check.py ties --revision 7 --netlist $(AREA_SYNTH)/sgpm.v --report $(AREA_CHECKS)/own/tie_query_synth.rpt
	$(PYTHON) r14/island_map.py --def $(AREA_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS) \
	  --settings $(AREA_SRC)/flow/settings.tcl --chains $(AREA_REPORTS)/scan_chains.rpt \
	  --report $(AREA_CHECKS)/own/island_map_placed.rpt --rst $(AREA_CHECKS)/own/islands_placed.rst
	@tail -4 $(AREA_CHECKS)/own/island_map_placed.rpt
	$(PYTHON) r14/island_map.py --def $(AREA_LAYOUT)/3_4_place_dp.def --lef $(TECH_LEF) $(SC_LEFS) $(DEEP_MACRO_LEFS) \
	  --settings $(AREA_SRC)/flow/settings.tcl --selftest

endif

# ============================================================================
# Inside the flow's own make
# ============================================================================

# The clock tree stage runs the scan order of area/flow, the ECO its sizing
ifdef AREA_SUBMAKE

$(STAMPS)/cts.sha256: $(FLOW_DIR)/scan_order.tcl
$(STAMPS)/eco.sha256: $(FLOW_DIR)/eco_sizing.tcl

endif

include area/checks.mk
include area/breakdown.mk
include area/compare.mk
