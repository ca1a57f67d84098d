# ----------------------------------------------------------------------------
# finish.tcl : antenna check, fill, supplies and the final netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route
set reports [file join $layout_dir reports]

# The kit has no antenna rules, so the check has nothing to hold the nets to
# and must report zero.
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
if {$antennas != 0} {
  fail "$antennas antenna violations"
}

# Decap cells are left out, since after routing they can break the spacing
# to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 6_final
write_verilog -remove_cells $fill_cells [file join $layout_dir 6_final.v]
