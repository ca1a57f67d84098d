# ----------------------------------------------------------------------------
# Makefile : build targets of the SGPM search engine
# ----------------------------------------------------------------------------

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

PYTHON    ?= python3
PYTHON_EXE ?= python3
OPENROAD  ?= openroad
TOP        = sgpm

.DEFAULT_GOAL := place

# ============================================================================
# Kit
# ============================================================================

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR  = $(PLATFORM_DIR)/lef
KIT_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS      = $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   = $(KIT_LEF_DIR)/fakeram7_64x256.lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef
LAYOUT_LIBS  = $(foreach vt,LVT RVT SLVT, \
                 $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
               $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(KIT_LIB_DIR)/fakeram7_64x256.lib \
               $(KIT_LIB_DIR)/fakeregfile_128x64.lib
LAYOUT_LIBS_FAST = $(foreach vt,LVT RVT SLVT, \
                 $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                 $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
               $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
               $(KIT_LIB_DIR)/fakeram7_64x256.lib \
               $(KIT_LIB_DIR)/fakeregfile_128x64.lib
KIT_GDS      = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# ============================================================================
# Layout
# ============================================================================

LAYOUT_DIR     ?= build/layout
FLOW_DIR       ?= flow
LAYOUT_NETLIST ?= build/synth/sgpm.v
LAYOUT_SDC     ?= constraints/sgpm_func.sdc
SDC_FILES       = $(sort $(LAYOUT_SDC) $(wildcard $(dir $(LAYOUT_SDC))*.sdc))

REPAIR_SDC      = $(FLOW_DIR)/layout.sdc

export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LAYOUT_LIBS LAYOUT_LIBS_FAST LAYOUT_DIR LAYOUT_NETLIST \
  LAYOUT_SDC REPAIR_SDC

STAMPS    = $(LAYOUT_DIR)/stamps
REPORTS   = $(LAYOUT_DIR)/reports
LOGS      = $(LAYOUT_DIR)/logs
FLOW_BASE = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(PNR_OPTIONS)

.PHONY: floorplan place cts route eco final gds views update-views signoff margins picture route-check ci ci-flow check-floorplan \
  check-floorplan-selftest layout-force

floorplan: $(REPORTS)/ir_drop.rpt
place: $(REPORTS)/place_summary.rpt $(LAYOUT_DIR)/place.png
cts: $(REPORTS)/clock_4_cts.slow.rpt $(REPORTS)/clock_4_cts.fast.rpt
route: $(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_DIR)/congestion.png
eco: $(LAYOUT_DIR)/5_3_eco.odb
final: $(REPORTS)/final_summary.slow.rpt $(REPORTS)/final_summary.fast.rpt \
  $(REPORTS)/clock_6_final.slow.rpt $(REPORTS)/clock_6_final.fast.rpt $(LAYOUT_DIR)/final.png
gds: $(LAYOUT_DIR)/6_final.gds
ci-flow: $(REPORTS)/ci_checks.rpt
check-floorplan: $(REPORTS)/check_floorplan.rpt
ci: ci-flow check-floorplan check-floorplan-selftest

# A stage runs again only when the content of its inputs changes: each stamp
# holds their sums and is rewritten only when these differ.
update_stamp = @mkdir -p $(@D); \
  { sha256sum $(filter-out layout-force,$^); echo "$(PNR_RUN) $(OPENROAD)"; } > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

run_stage = @mkdir -p $(LOGS) $(REPORTS); echo "layout: $(1)"; \
  $(PNR_RUN) $(FLOW_DIR)/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }

# Plan
$(STAMPS)/plan.sha256: $(LAYOUT_NETLIST) $(FLOW_DIR)/floorplan_plan.py $(FLOW_DIR)/layout_lib.py $(FLOW_DIR)/settings.tcl \
  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/floorplan_plan.tcl: $(STAMPS)/plan.sha256
	@mkdir -p $(REPORTS)
	$(PYTHON) $(FLOW_DIR)/floorplan_plan.py --netlist $(LAYOUT_NETLIST) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --tcl $@ --json $(REPORTS)/floorplan_plan.json

# Floorplan
$(STAMPS)/floorplan.sha256: $(LAYOUT_DIR)/floorplan_plan.tcl $(LAYOUT_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan)

# Power grid
$(STAMPS)/pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_settings.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_stage,pdn)

# Static drop
$(STAMPS)/ir_drop.sha256: $(LAYOUT_DIR)/2_pdn.odb $(FLOW_DIR)/ir_drop.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(REPORTS)/ir_drop.rpt: $(STAMPS)/ir_drop.sha256
	$(call run_stage,ir_drop)
	@cat $@

# Scan swap
$(STAMPS)/scan_swap.sha256: $(LAYOUT_DIR)/2_pdn.odb $(FLOW_DIR)/scan_swap.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_1_scan_swap.odb: $(STAMPS)/scan_swap.sha256 | $(REPORTS)/ir_drop.rpt
	$(call run_stage,scan_swap)

# Global placement
$(STAMPS)/global_place.sha256: $(LAYOUT_DIR)/3_1_scan_swap.odb $(FLOW_DIR)/global_place.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_2_place_gp.odb: $(STAMPS)/global_place.sha256
	$(call run_stage,global_place)

# Checks for continuous integration
$(STAMPS)/ci_checks.sha256: $(LAYOUT_DIR)/3_2_place_gp.odb $(FLOW_DIR)/ci_checks.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(REPORTS)/ci_checks.rpt: $(STAMPS)/ci_checks.sha256
	$(call run_stage,ci_checks)
	@cat $@

# Scan stitch
$(STAMPS)/scan_stitch.sha256: $(LAYOUT_DIR)/3_2_place_gp.odb $(FLOW_DIR)/scan_stitch.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_3_scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call run_stage,scan_stitch)

# Detailed placement
$(STAMPS)/detail_place.sha256: $(LAYOUT_DIR)/3_3_scan_stitch.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_4_place_dp.odb: $(STAMPS)/detail_place.sha256
	$(call run_stage,detail_place)

# Timing and area after placement
$(STAMPS)/place_report.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb $(FLOW_DIR)/place_report.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(REPORTS)/place_summary.rpt: $(STAMPS)/place_report.sha256
	$(call run_stage,place_report)
	@cat $@

# Picture
$(STAMPS)/place_image.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb $(FLOW_DIR)/place_image.tcl layout-force
	$(update_stamp)

$(LAYOUT_DIR)/place.png: $(STAMPS)/place_image.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/place_image.tcl > $(LOGS)/place_image.log 2>&1 \
	  || { tail -20 $(LOGS)/place_image.log; exit 1; }

# Clock trees, macro clock taps and repair at both corners
REPAIR_BASE = $(FLOW_BASE) $(SDC_FILES) $(REPAIR_SDC)

$(STAMPS)/cts.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb $(FLOW_DIR)/cts.tcl $(REPAIR_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,cts)
	@grep -h '^cts: setup' $(LOGS)/cts.log

# Insertion delay and skew, one corner a session
define clock_report
$(STAMPS)/clock_$(1).$(2).sha256: $(LAYOUT_DIR)/$(1).odb $(FLOW_DIR)/clock_report.tcl $(REPAIR_BASE) layout-force
	$$(update_stamp)

$(REPORTS)/clock_$(1).$(2).rpt: $(STAMPS)/clock_$(1).$(2).sha256 $(if $(filter 6_final,$(1)),$(REPORTS)/final_summary.$(2).rpt)
	@mkdir -p $(LOGS); echo "layout: clock report $(1) $(2)"
	CLOCK_REPORT_STAGE=$(1) CLOCK_REPORT_CORNER=$(2) $$(PNR_RUN) $(FLOW_DIR)/clock_report.tcl \
	  > $(LOGS)/clock_$(1).$(2).log 2>&1 || { tail -30 $(LOGS)/clock_$(1).$(2).log; exit 1; }
endef
$(foreach stage,4_cts 6_final,$(foreach corner,slow fast,$(eval $(call clock_report,$(stage),$(corner)))))

# Global routes
$(STAMPS)/global_route.sha256: $(LAYOUT_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(REPAIR_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/5_1_grt.odb: $(STAMPS)/global_route.sha256
	$(call run_stage,global_route)
	@$(PNR_GRT_SUMMARY) $(LOGS)/global_route.log

# Overflow picture
$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/5_1_grt.odb $(FLOW_DIR)/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/congestion_image.tcl > $(LOGS)/congestion_image.log 2>&1 \
	  || { tail -20 $(LOGS)/congestion_image.log; exit 1; }

# Detailed routes
$(STAMPS)/detail_route.sha256: $(LAYOUT_DIR)/5_1_grt.odb $(FLOW_DIR)/detail_route.tcl $(REPAIR_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/5_2_route.odb: $(STAMPS)/detail_route.sha256
	$(call run_stage,detail_route)

# Parasitics of the routed design
$(STAMPS)/route_extract.sha256: $(LAYOUT_DIR)/5_2_route.odb $(FLOW_DIR)/route_extract.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/5_2_route.spef: $(STAMPS)/route_extract.sha256
	$(call run_stage,route_extract)

# Timing repair on the extracted routes
$(STAMPS)/eco.sha256: $(LAYOUT_DIR)/5_2_route.odb $(LAYOUT_DIR)/5_2_route.spef $(FLOW_DIR)/eco.tcl $(REPAIR_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha256
	$(call run_stage,eco)
	@grep -h '^eco:' $(LOGS)/eco.log

# Antenna check, fill and the final netlist
$(STAMPS)/finish.sha256: $(LAYOUT_DIR)/5_3_eco.odb $(FLOW_DIR)/finish.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

# The stage writes the DEF and the netlist beside the database. They are
# products of its recipe, so that make reads their new dates within the call
# that rebuilt them: as targets without a recipe, the GDS, picture and views
# behind them were left stale until the next call.
$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v &: $(STAMPS)/finish.sha256
	$(call run_stage,finish)

# Extracted timing, one corner a session
define final_report
$(REPORTS)/final_summary.$(1).rpt: $(LAYOUT_DIR)/6_final.odb $(FLOW_DIR)/final_report.tcl
	@mkdir -p $(LOGS); echo "layout: final report $(1)"
	REPORT_CORNER=$(1) $$(PNR_RUN) $(FLOW_DIR)/final_report.tcl > $(LOGS)/final_report.$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/final_report.$(1).log; exit 1; }
	@grep -h '^final' $(LOGS)/final_report.$(1).log
endef
$(foreach corner,slow fast,$(eval $(call final_report,$(corner))))

# Stream out
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def $(FLOW_DIR)/gds_merge.py
	$(PYTHON_EXE) $(FLOW_DIR)/gds_merge.py --def $< --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --gds $(KIT_GDS) --black-box 'fake(ram|regfile).*' --top $(TOP) --out $@ > $(LOGS)/gds_merge.log 2>&1 \
	  || { tail -20 $(LOGS)/gds_merge.log; exit 1; }
	@tail -2 $(LOGS)/gds_merge.log

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/6_final.def $(FLOW_DIR)/final_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/final_image.tcl > $(LOGS)/final_image.log 2>&1 \
	  || { tail -20 $(LOGS)/final_image.log; exit 1; }

# ============================================================================
# Views
# ============================================================================

VIEWS_DIR = build/views
VIEWS     = $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc \
  $(foreach corner,slow fast,$(VIEWS_DIR)/$(TOP).$(corner).lib $(VIEWS_DIR)/$(TOP).$(corner).spef)

views: $(VIEWS)

# Each corner in a session of its own: with both loaded, the fast view takes
# the slow clock-to-output.
define corner_view
$(VIEWS_DIR)/$(TOP).$(1).lib $(VIEWS_DIR)/$(TOP).$(1).spef &: $(LAYOUT_DIR)/6_final.odb $(FLOW_DIR)/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR) $(LOGS); echo "layout: views $(1)"
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) $$(PNR_RUN) $(FLOW_DIR)/views.tcl > $(LOGS)/views.$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/views.$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call corner_view,$(corner))))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).sdc &: $(LAYOUT_DIR)/6_final.odb $(FLOW_DIR)/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_DIR) $(LOGS); echo "layout: views abstract"
	VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=abstract $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(LOGS)/views.abstract.log 2>&1 \
	  || { tail -30 $(LOGS)/views.abstract.log; exit 1; }

# The abstract and both timing views are committed under views/ and held
# equal to the built ones by the sign-off. This copies them over after a
# layout change.
COMMITTED_VIEWS = $(TOP).lef $(TOP).slow.lib $(TOP).fast.lib

update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

$(VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_CONFIG = signoff/sgpm.toml

# The project's own checks run on the final layout beside the command, for
# the 1.0 flow, then for the 1.1 GHz grade, the block on the 1.4 base, the
# compact derivative and its power release, each of the last three at both
# grades, the deep-memory derivative and its area release. The ECOs of
# releases 1.1 and 1.3 and the metal-only change of release 1.5 ran on
# layouts that are now laid out afresh, and are not part of it.
signoff: gds final views check-floorplan
	$(MAKE) checks CHECK_DB=$(LAYOUT_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) grade-signoff
	$(MAKE) r14-signoff
	$(MAKE) compact-signoff
	$(MAKE) lowpower-signoff
	$(MAKE) deep-signoff
	$(MAKE) area-signoff

# Margins by path class: the worst endpoints of the last sign-off run, and
# the worst paths from and to the macros at each corner
SIGNOFF_RUN = build/signoff/sgpm

margins: final
	@for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/macro_margin.tcl > $(LOGS)/macro_margin.$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/macro_margin.$$corner.log; exit 1; }; \
	  cat $(REPORTS)/macro_margin.$$corner.rpt; \
	done
	$(PYTHON) scripts/margin_classes.py --run $(SIGNOFF_RUN) > $(REPORTS)/margin_classes.rpt
	@cat $(REPORTS)/margin_classes.rpt

# README picture of the final layout
picture: gds
	PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_PNG=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/layout_picture.log; exit 1; }

# Slack, limits and clocks of the routed layout
route-check: gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/route_check -j 4

# Floorplan and scan targets
CHECK_ARGS = --placed $(LAYOUT_DIR)/3_4_place_dp.def --swapped $(LAYOUT_DIR)/3_1_scan_swap.def --settings $(FLOW_DIR)/settings.tcl \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

$(STAMPS)/check_floorplan.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb $(LAYOUT_DIR)/3_1_scan_swap.odb \
  scripts/check_floorplan.py $(FLOW_DIR)/layout_lib.py $(FLOW_DIR)/settings.tcl layout-force
	$(update_stamp)

$(REPORTS)/check_floorplan.rpt: $(STAMPS)/check_floorplan.sha256
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS) --report $@.new && mv -f $@.new $@

# The broken case must fail, and on the rules that it breaks
check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan_bad --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

layout-force:

# ============================================================================
# Checks and continuous integration
# ============================================================================

include flow/checks.mk
include flow/ci.mk
include eco/eco.mk
include grade/grade.mk
include eco/r13/r13.mk
include r14/r14.mk
include eco/r15/r15.mk
include compact/compact.mk
include lowpower/activity.mk
include lowpower/lowpower.mk
include deep/deep.mk
include area/area.mk
include tb/rate/rate.mk
