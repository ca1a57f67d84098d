# ----------------------------------------------------------------------------
# sgpm_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# ============================================================================
# Mode
# ============================================================================

# Shift holds the reset bypass high.
set_case_analysis 1 [get_ports test_mode]

# Shift holds the scan enable high on every scan flop and clock gate.
if {![info exists ::sgpm_free_test_pins] || !$::sgpm_free_test_pins} {
  set_case_analysis 1 [get_ports scan_en]
}

source [file join [file dirname [info script]] sgpm_common.sdc]
