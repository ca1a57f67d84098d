# ----------------------------------------------------------------------------
# pnr_options.tcl : layout tool options beyond the OpenROAD set
# ----------------------------------------------------------------------------

# The flow scripts call tool_options at each step that can use them. Under
# plain OpenROAD the flow defines tool_options to return nothing.
proc tool_options {step} {
  switch -- $step {
    clock_tree     { return [list -max_skew $::clock_max_skew] }
    detailed_route { return {-spread_off_track} }
    hold_repair    { return {-hold_missed_only} }
    eco_repair     { return {-skip_cell_moves -skip_placing_again} }
    default        { return {} }
  }
}
