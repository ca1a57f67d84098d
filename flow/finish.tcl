# ----------------------------------------------------------------------------
# finish.tcl : antenna check, fill, supplies and the final netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_3_eco
set reports [file join $layout_dir reports]
set block   [ord::get_db_block]

# The pin access blockages on M4 only steer the router, and are taken out of
# the final database
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $pin_layer_h} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "finish: $removed pin access blockages removed"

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
