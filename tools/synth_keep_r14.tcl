# ----------------------------------------------------------------------------
# synth_keep_r14.tcl : cells and nets that release 1.4 keeps by instance
# ----------------------------------------------------------------------------

# Spare-cell islands: synthesis removes a register that can load only one
# constant even in a kept module, and a gate that drives nothing, so every
# island cell is kept by instance, and so is the island's tie net, which
# every input of the island reads.
set_dont_touch [get_cells -hierarchical *u_spare.u_*]
set_dont_touch [get_nets -hierarchical *u_spare.tie_lo] ;# nets

# REVISION: the tie cells, and the four nets from the ties to the read
# multiplexer, which would otherwise take the ties' constants and leave the
# ties driving nothing.
set_dont_touch [get_cells -hierarchical *u_rev_id.*]
set_dont_touch [get_nets -hierarchical u_regs.revision*] ;# nets
