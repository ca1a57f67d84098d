# ----------------------------------------------------------------------------
# tools.mk : tool command lines, synthesis and equivalence targets
# ----------------------------------------------------------------------------

# ============================================================================
# Tool command lines
# ============================================================================

THREADS     ?= 4
LIB_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_RUN    = gatesyn tools/synth.tcl
SYNTH_REF    = gatesyn ref --threads $(THREADS)
PNR_RUN      = laypnr -threads $(THREADS) -no_init -exit
PNR_EXE      = $(shell command -v laypnr)
PNR_OPTIONS  = tools/pnr_options.tcl
export PNR_OPTIONS
SIM_RUN      = poppy sim
SIM_VERILATE = poppy verilate
EQUIV_RUN    = eqcheck --config
STA_RUN      = $(PNR_RUN) tools/timing.tcl

# Global-route summary lines of the layout tool's log
PNR_GRT_SUMMARY = grep -h 'GRT-9010\|GRT-9011\|^global route'

# Slow corner libraries as synthesis reads them
SS_LIBS      = $(foreach vt,LVT RVT SLVT, \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(LIB_DIR)/fakeram7_64x256.lib \
               $(LIB_DIR)/fakeregfile_128x64.lib

# ============================================================================
# Synthesis
# ============================================================================

LANES       ?= 16
SYNTH_DIR    = build/synth
SYNTH_SDC    = constraints/sgpm_func.sdc
SYNTH_KEEP  ?=
# Files that the keep file sources, so that their edits redo synthesis
SYNTH_KEEP_SOURCES ?=
SYNTH_MACROS ?=
# Goal and effort of the mapping, empty for the tool's own (balanced, medium)
SYNTH_GOAL   ?=
SYNTH_EFFORT ?=
RTL_FILES    = rtl/sgpm_pkg.sv $(filter-out rtl/sgpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(sort $(wildcard constraints/*.sdc) $(SYNTH_SDC)) $(SYNTH_KEEP) $(SYNTH_KEEP_SOURCES)

.PHONY: synth equiv sta tools-force compare-netlists

synth: $(SYNTH_DIR)/sgpm.v

# The stamp changes only with the content of the inputs, LANES or the command
# line, so a file that is touched but not edited starts no synthesis.
$(SYNTH_DIR)/inputs.sha256: tools-force
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "$(SYNTH_RUN) LANES=$(LANES) $(SYNTH_SDC)$(if $(SYNTH_MACROS), SYNTH_MACROS=$(SYNTH_MACROS))$(if $(SYNTH_GOAL), SYNTH_GOAL=$(SYNTH_GOAL))$(if $(SYNTH_EFFORT), SYNTH_EFFORT=$(SYNTH_EFFORT))"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_DIR)/sgpm.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	SYNTH_KEEP=$(SYNTH_KEEP) SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN) $(SYNTH_DIR) $(LANES) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.rpt

# ============================================================================
# Bench and synthesis at another lane count
# ============================================================================

# The sign-off bench runs the RTL at its default of 16 lanes and cannot set
# a parameter. This target runs every run of the bench at BENCH_LANES and
# synthesizes that width. It is not part of CI or of the sign-off.
BENCH_LANES ?= 8
BENCH_DIR    = build/lanes$(BENCH_LANES)
BENCH_FILES  = $(RTL_FILES) $(sort $(wildcard models/*.sv)) tb/scan/icg_cells.sv tb/sgpm_tb.sv

.PHONY: lanes

lanes:
	@rm -rf $(BENCH_DIR)/bench && mkdir -p $(BENCH_DIR)/bench
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/bench/runs.txt
	@failed=0; run=0; while read -r args; do run=$$((run + 1)); \
	  $(SIM_RUN) +define+BENCH_LANES=$(BENCH_LANES) $(BENCH_FILES) --top sgpm_tb --seed 1 $$args \
	    > $(BENCH_DIR)/bench/run$$run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/bench/run$$run.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s %-40s %s\n' "$$verdict" "$$args" "$$(grep -h '^run length' $(BENCH_DIR)/bench/run$$run.log)"; \
	done < $(BENCH_DIR)/bench/runs.txt; \
	grep -q . $(BENCH_DIR)/bench/runs.txt || { echo "no bench runs found"; exit 1; }; \
	echo "bench at LANES=$(BENCH_LANES): $$failed of $$run runs failed"; [ $$failed -eq 0 ]
	$(MAKE) synth LANES=$(BENCH_LANES) SYNTH_DIR=$(BENCH_DIR)/synth

# ============================================================================
# Equivalence
# ============================================================================

# A placed netlist is checked with EQUIV_NETLIST=path (scan stitched, so its
# scan_out is taken off both sides) and EQUIV_IGNORED naming its fill or tap
# cells. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with the inputs one level below.
EQUIV_DIR     = build/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/sgpm.v
EQUIV_HINTS   ?= $(SYNTH_DIR)/stages
EQUIV_IGNORED ?=
EQUIV_STRIP   = perl -0777 -pe 's{^(module\s+sgpm\s*\()(.*?)(\);)}{$$1 . join(", ", grep { $$_ ne "scan_out" } split(/\s*,\s*/, $$2 =~ s/^\s+|\s+$$//gr)) . $$3}mse; s{^(\s*)output(\s+\[15:0\])?\s+scan_out;}{$$1wire$$2 scan_out;}m'

empty  :=
space  := $(empty) $(empty)
comma  := ,

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF) --top sgpm $(addprefix --lib ,$(SS_LIBS)) -G LANES=$(LANES) --ignore-assertions \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(EQUIV_STRIP) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	@grep -q 'wire \[15:0\] scan_out;' $(EQUIV_DIR)/in/net.v || { echo "scan_out not found in $(EQUIV_NETLIST)"; exit 1; }
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'sgpm'"; \
	   echo "verilog_design2_top: 'sgpm'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'hclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "reset: {rst_n: 0, hresetn: 0}"; \
	   echo "reset_cycles: 4"; \
	   $(if $(EQUIV_IGNORED),echo "ignored_cells: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_IGNORED)))]";) \
	   echo "hints: ['in/hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 7200"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log; exit $$status

# ============================================================================
# Timing of the synthesized netlist
# ============================================================================

STA_DIR = build/sta

sta: $(SYNTH_DIR)/sgpm.v
	@mkdir -p $(STA_DIR)
	for mode in func shift; do \
	  NETLIST=$(SYNTH_DIR)/sgpm.v SDC=constraints/sgpm_$$mode.sdc REPORTS=$(STA_DIR)/$$mode \
	    $(STA_RUN) > $(STA_DIR)/$$mode.log 2>&1 || { tail -20 $(STA_DIR)/$$mode.log; exit 1; }; \
	  cat $(STA_DIR)/$$mode/summary.rpt; \
	done

# ============================================================================
# Compare points of two netlists
# ============================================================================

# Register by register, with COMPARE_OLD as golden and COMPARE_NEW as
# candidate. A functional change must make them differ, so the exit code of
# 1 is the expected one; the report lists the points that differ and the
# registers without a partner. Any other code fails.
COMPARE_DIR ?= build/compare

compare-netlists:
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)/in
	cp $(COMPARE_OLD) $(COMPARE_DIR)/in/old.v
	cp $(COMPARE_NEW) $(COMPARE_DIR)/in/new.v
	cd $$(realpath $(COMPARE_DIR)) && eqcheck in/old.v in/new.v --top sgpm $(addprefix --lib ,$(SS_LIBS)) --paired \
	  --clock clk --clock hclk --const scan_en=0 --report report.json --log eqcheck_detail.log --threads $(THREADS) \
	  --wall 1800 > eqcheck.log 2>&1; status=$$?; head -8 eqcheck.log; \
	  if [ $$status -ne 1 ]; then echo "compare: FAIL, the checker ended with $$status, not with a difference"; exit 1; fi
