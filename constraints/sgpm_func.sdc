# ----------------------------------------------------------------------------
# sgpm_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# ============================================================================
# Mode
# ============================================================================

# The reset bypass stays low in operation.
set_case_analysis 0 [get_ports test_mode]

# The scan enable stays low too. A layout flow can set sgpm_free_test_pins
# to 1 to time it instead, so that the scan inputs of the flops get hold repair.
if {![info exists ::sgpm_free_test_pins] || !$::sgpm_free_test_pins} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] sgpm_common.sdc]
