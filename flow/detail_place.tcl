# ----------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_scan_stitch
load_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 3_4_place_dp
