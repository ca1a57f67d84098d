# ----------------------------------------------------------------------------
# finish.tcl : checks, supplies and the final netlist
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) common.tcl]

load_stage 5_3_eco
set reports [file join $layout_dir reports]

# The fill of the base stays as it is: no filler is placed or taken out.
set antennas [check_antennas -report_file [file join $reports antenna.rpt]]
if {$antennas != 0} {
  fail "$antennas antenna violations"
}
check_placement -verbose
global_connect

# Violations of the routes as they stand, without routing anything
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -check_only -output_drc [file join $reports final_drc.rpt] -verbose 1
set wiring [check_wiring]
if {$wiring != 0} {
  fail "$wiring wiring faults"
}

save_stage 6_final
write_verilog -remove_cells $fill_cells [file join $layout_dir 6_final.v]
