# ----------------------------------------------------------------------------
# eco.mk : release 1.1, an ECO on the routed database of release 1.0
# ----------------------------------------------------------------------------
#
# The 1.0 sources, constraints and scripts stay as they are, and build the
# 1.0 database under build/layout. Each patch in eco/ applies to a copy of
# the sources under build/eco/src, and the ECO's stages run on the 1.0
# database from that copy. Each stage redoes itself when the content of its
# inputs changes.
#
# The ECO is outside the build and CI. Its constraint patch is part of the
# block's sources (r14/r14.mk), which are laid out afresh with the mended
# predictor, and its stages ran on the 1.0 database as released. It runs at
# commit 96a50f4.

ECO_DIR      = build/eco
ECO_SRC      = $(ECO_DIR)/src
ECO_LAYOUT   = $(ECO_DIR)/layout
ECO_REPORTS  = $(ECO_LAYOUT)/reports
ECO_LOGS     = $(ECO_LAYOUT)/logs
ECO_STAMPS   = $(ECO_LAYOUT)/stamps
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_START    = $(LAYOUT_DIR)/6_final
ECO_MODES    = func shift
ECO_CORNERS  = slow fast

.PHONY: eco eco-src eco-links eco-links-after eco-layout eco-checks eco-frozen eco-signoff ci-eco-early

ifndef ECO_SUBMAKE

# ============================================================================
# Patched copy of the sources
# ============================================================================

ECO_COPIED   = $(sort $(wildcard constraints/*.sdc)) $(REPAIR_SDC)
ECO_SDC      = $(addprefix $(ECO_SRC)/,$(ECO_COPIED))

eco-src: $(ECO_SRC)/patched.sha256

$(ECO_STAMPS)/src.sha256: $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk layout-force
	$(update_stamp)

$(ECO_SRC)/patched.sha256: $(ECO_STAMPS)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find . -type f ! -name patched.sha256 | sort | xargs sha256sum > patched.sha256

$(ECO_SDC): $(ECO_SRC)/patched.sha256

# ============================================================================
# Timing of the synchroniser first stages on the 1.0 database
# ============================================================================

# Each mode and corner in a session of its own, from a layout and its
# extracted parasitics, under the patched constraints: the 1.0 layout before
# the ECO and the ECO's own after it.
define eco_links
$(ECO_STAMPS)/links_$(1).$(2).$(3).sha256: $(4).odb $(4).$(3).spef $(ECO_SRC)/patched.sha256 \
  eco/link_timing.tcl $(FLOW_BASE) layout-force
	$$(update_stamp)

$(ECO_REPORTS)/links_$(1).$(2).$(3).rpt: $(ECO_STAMPS)/links_$(1).$(2).$(3).sha256
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS); echo "eco: link timing $(1), $(2) $(3)"
	LINK_DB=$(4).odb LINK_SPEF=$(4).$(3).spef LINK_SDC=$(ECO_SRC)/constraints/sgpm_$(2).sdc \
	  LINK_MODE=$(2) LINK_CORNER=$(3) LINK_REPORT=$$@ $$(PNR_RUN) eco/link_timing.tcl \
	  > $(ECO_LOGS)/links_$(1).$(2).$(3).log 2>&1 || { tail -30 $(ECO_LOGS)/links_$(1).$(2).$(3).log; exit 1; }
endef
$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
  $(eval $(call eco_links,before,$(mode),$(corner),$(ECO_START)))\
  $(eval $(call eco_links,after,$(mode),$(corner),$(ECO_LAYOUT)/6_final))))

eco_link_reports = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_REPORTS)/links_$(1).$(mode).$(corner).rpt))
ECO_LINKS_BEFORE = $(call eco_link_reports,before)
ECO_LINKS_AFTER  = $(call eco_link_reports,after)

eco-links: $(ECO_LINKS_BEFORE)
	@for report in $^; do echo "== $$report"; grep -v '^#' $$report | awk 'NF == 5 && $$2 == "SI"'; done

# ============================================================================
# Hold repair of the scan links
# ============================================================================

# The repair writes the stage that the flow's own ECO writes, so that the
# fill, the final reports, the GDS and the views run on it as in 1.0.
$(ECO_STAMPS)/hold.sha256: $(ECO_START).odb $(ECO_LINKS_BEFORE) eco/hold_links.tcl $(FLOW_BASE) layout-force
	$(update_stamp)

$(ECO_LAYOUT)/5_3_eco.odb: $(ECO_STAMPS)/hold.sha256
	@mkdir -p $(ECO_LOGS); echo "eco: hold repair of the scan links"
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START).odb ECO_LINK_REPORTS="$(ECO_LINKS_BEFORE)" \
	  $(PNR_RUN) eco/hold_links.tcl > $(ECO_LOGS)/hold_links.log 2>&1 || { tail -30 $(ECO_LOGS)/hold_links.log; exit 1; }
	@grep -h '^eco:' $(ECO_LOGS)/hold_links.log

# ============================================================================
# Fill, reports, GDS and views of the ECO
# ============================================================================

ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 -o $(ECO_LAYOUT)/5_3_eco.odb LAYOUT_DIR=$(ECO_LAYOUT) \
  LAYOUT_SDC=$(ECO_SRC)/constraints/sgpm_func.sdc REPAIR_SDC=$(ECO_SRC)/$(REPAIR_SDC) VIEWS_DIR=$(ECO_DIR)/views

eco-layout: $(ECO_LAYOUT)/5_3_eco.odb
	$(ECO_MAKE) gds final views

# The link timing after the ECO needs the ECO's final layout, which only the
# sub-make above knows how to build
eco: eco-layout
	$(MAKE) --no-print-directory eco-links-after

eco-links-after: $(ECO_LINKS_AFTER)
	@for report in $^; do echo "== $$report"; grep -v '^#' $$report | awk 'NF == 5 && $$2 == "SI"'; done

# ============================================================================
# Checks and sign-off of the ECO
# ============================================================================

# The chains are those of 1.0, since the ECO only adds delay cells in them.
# The final layout is taken as built, or the sub-make would run the flow again
# in the ECO's folder.
eco-checks: eco-layout eco-frozen sync-delay
	$(MAKE) --no-print-directory checks ECO_SUBMAKE=1 -o $(ECO_LAYOUT)/6_final.odb LAYOUT_DIR=$(ECO_LAYOUT) \
	  CHECKS_DIR=$(ECO_DIR)/checks CHECK_DB=$(ECO_LAYOUT)/6_final.odb SCAN_REPORT=$(LAYOUT_DIR)/reports/scan_chains.rpt

# With no link under the target the ECO adds no cell, and its layout must
# equal 1.0's. The sign-off's own frozen check refuses a start that equals
# the final layout, so this comparison stands in for it.
eco-frozen: $(ECO_LAYOUT)/5_3_eco.odb
	$(ECO_MAKE) $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v
	@for view in def v; do \
	  if cmp -s $(ECO_START).$$view $(ECO_LAYOUT)/6_final.$$view; then \
	    echo "eco frozen: 6_final.$$view of the ECO equals that of 1.0"; \
	  else \
	    echo "eco frozen: FAIL, 6_final.$$view of the ECO differs from that of 1.0"; exit 1; \
	  fi; \
	done
	@echo "eco frozen: PASS, cells added 0, removed 0, resized 0, moved 0, nets rerouted 0"

ECO_SIGNOFF_CONFIG = signoff/sgpm_eco.toml

eco-signoff: eco eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG)

# Constraints of the ECO on the placed database that continuous integration
# builds, before any routing
ci-eco-early: ci-flow eco-src
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(CI_DB).def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_eco_early

endif
