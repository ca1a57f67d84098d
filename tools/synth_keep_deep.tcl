# ----------------------------------------------------------------------------
# synth_keep_deep.tcl : cells that release 3.0 keeps by instance
# ----------------------------------------------------------------------------

# Release 1.4's spare islands and REVISION ties
source [file join [file dirname [info script]] synth_keep_r14.tcl]

# The core reset's test bypass cells, which must stay as built so that
# test_mode at 0 cuts rst_n from the reset net
set_dont_touch [get_cells -hierarchical *u_core_reset.u_bypass*]
