# ----------------------------------------------------------------------------
# Makefile : build targets of the SGPM search engine
# ----------------------------------------------------------------------------

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

PYTHON   ?= python3
OPENROAD ?= openroad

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

# ============================================================================
# Layout
# ============================================================================

LAYOUT_DIR     ?= build/layout
LAYOUT_NETLIST ?= build/synth/sgpm.v
LAYOUT_SDC     ?= constraints/sgpm_func.sdc
SDC_FILES       = $(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc))

export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LAYOUT_LIBS LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

STAMPS    = $(LAYOUT_DIR)/stamps
REPORTS   = $(LAYOUT_DIR)/reports
LOGS      = $(LAYOUT_DIR)/logs
FLOW_BASE = flow/common.tcl flow/settings.tcl

.PHONY: floorplan place ci ci-flow check-floorplan check-floorplan-selftest layout-force

floorplan: $(REPORTS)/ir_drop.rpt
place: $(REPORTS)/place_summary.rpt $(LAYOUT_DIR)/place.png
ci-flow: $(REPORTS)/ci_checks.rpt
check-floorplan: $(REPORTS)/check_floorplan.rpt
ci: ci-flow check-floorplan check-floorplan-selftest

# A stage runs again only when the content of its inputs changes: each stamp
# holds their sums and is rewritten only when these differ.
update_stamp = @mkdir -p $(@D); \
  { sha256sum $(filter-out layout-force,$^); echo "$(PNR_RUN) $(OPENROAD)"; } > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

run_stage = @mkdir -p $(LOGS) $(REPORTS); echo "layout: $(1)"; \
  $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }

# Plan
$(STAMPS)/plan.sha256: $(LAYOUT_NETLIST) flow/floorplan_plan.py flow/layout_lib.py flow/settings.tcl \
  $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/floorplan_plan.tcl: $(STAMPS)/plan.sha256
	@mkdir -p $(REPORTS)
	$(PYTHON) flow/floorplan_plan.py --netlist $(LAYOUT_NETLIST) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --tcl $@ --json $(REPORTS)/floorplan_plan.json

# Floorplan
$(STAMPS)/floorplan.sha256: $(LAYOUT_DIR)/floorplan_plan.tcl $(LAYOUT_NETLIST) flow/floorplan.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan)

# Power grid
$(STAMPS)/pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_stage,pdn)

# Static drop
$(STAMPS)/ir_drop.sha256: $(LAYOUT_DIR)/2_pdn.odb flow/ir_drop.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(REPORTS)/ir_drop.rpt: $(STAMPS)/ir_drop.sha256
	$(call run_stage,ir_drop)
	@cat $@

# Scan swap
$(STAMPS)/scan_swap.sha256: $(LAYOUT_DIR)/2_pdn.odb flow/scan_swap.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_1_scan_swap.odb: $(STAMPS)/scan_swap.sha256 | $(REPORTS)/ir_drop.rpt
	$(call run_stage,scan_swap)

# Global placement
$(STAMPS)/global_place.sha256: $(LAYOUT_DIR)/3_1_scan_swap.odb flow/global_place.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_2_place_gp.odb: $(STAMPS)/global_place.sha256
	$(call run_stage,global_place)

# Checks for continuous integration
$(STAMPS)/ci_checks.sha256: $(LAYOUT_DIR)/3_2_place_gp.odb flow/ci_checks.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(REPORTS)/ci_checks.rpt: $(STAMPS)/ci_checks.sha256
	$(call run_stage,ci_checks)
	@cat $@

# Scan stitch
$(STAMPS)/scan_stitch.sha256: $(LAYOUT_DIR)/3_2_place_gp.odb flow/scan_stitch.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_3_scan_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call run_stage,scan_stitch)

# Detailed placement
$(STAMPS)/detail_place.sha256: $(LAYOUT_DIR)/3_3_scan_stitch.odb flow/detail_place.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(LAYOUT_DIR)/3_4_place_dp.odb: $(STAMPS)/detail_place.sha256
	$(call run_stage,detail_place)

# Timing and area after placement
$(STAMPS)/place_report.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb flow/place_report.tcl $(FLOW_BASE) $(SDC_FILES) layout-force
	$(update_stamp)

$(REPORTS)/place_summary.rpt: $(STAMPS)/place_report.sha256
	$(call run_stage,place_report)
	@cat $@

# Picture
$(STAMPS)/place_image.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb flow/place_image.tcl layout-force
	$(update_stamp)

$(LAYOUT_DIR)/place.png: $(STAMPS)/place_image.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/place_image.tcl > $(LOGS)/place_image.log 2>&1 \
	  || { tail -20 $(LOGS)/place_image.log; exit 1; }

# Floorplan and scan targets
CHECK_ARGS = --placed $(LAYOUT_DIR)/3_4_place_dp.def --swapped $(LAYOUT_DIR)/3_1_scan_swap.def \
  --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

$(STAMPS)/check_floorplan.sha256: $(LAYOUT_DIR)/3_4_place_dp.odb $(LAYOUT_DIR)/3_1_scan_swap.odb \
  scripts/check_floorplan.py flow/layout_lib.py flow/settings.tcl layout-force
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
