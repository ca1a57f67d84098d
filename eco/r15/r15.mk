# ----------------------------------------------------------------------------
# r15.mk : release 1.5, a metal-only change on the routed 1.4 base
# ----------------------------------------------------------------------------
#
# Release 1.5 makes STATUS bit 4 ERROR_ANY from spare cells of the two hclk
# islands and sets REVISION 3 by moving one tie connection. No cell is added,
# removed, resized or moved, and the filler cells stay: only metal and via
# masks change. The sources of 1.0 to 1.4 stay as they are: release 1.4's
# patches and then those in eco/r15 apply to a copy under build/r15/src. The
# change reads the 1.4 layout in build/r14, after checking it against the
# digests of the 1.4 release run, and never writes there. Each stage redoes
# itself when the content of its inputs changes.

R15_DIR      = build/r15
R15_SRC      = $(R15_DIR)/src
R15_SYNTH    = $(R15_DIR)/synth
R15_LAYOUT   = $(R15_DIR)/layout
R15_REPORTS  = $(R15_LAYOUT)/reports
R15_LOGS     = $(R15_LAYOUT)/logs
R15_STAMPS   = $(R15_DIR)/stamps
R15_CHECKS   = $(R15_DIR)/checks
R15_PATCHES  = $(R14_PATCHES) eco/r15/rtl.patch eco/r15/model.patch eco/r15/bench.patch
R15_CONFIG   = signoff/sgpm_r15.toml
R15_CONFIG_1000 = signoff/sgpm_r15_1000.toml
R15_BASE     = $(R14_LAYOUT)/6_final

.PHONY: r15-src r15-synth r15-bench-negative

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
# Bench against faulty forms of ERROR_ANY
# ============================================================================

ifndef R15_SUBMAKE

# The release 1.5 bench on the 1.4 register block and on faulty forms of
# ERROR_ANY, each of which must fail
r15-bench-negative: r15-src
	SIM="$(SIM_RUN)" LIBERTY="$(CHECK_LIBS)" PYTHON=$(PYTHON) YOSYS="$(YOSYS)" eco/r15/bench_negative.sh

endif
