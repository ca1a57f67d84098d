# ----------------------------------------------------------------------------
# global_route.tcl : global routes and repair on routed estimates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts $corners
set ::clock_tree_built 1
load_timing $::env(REPAIR_SDC)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $layout_dir reports]

# ============================================================================
# Routes
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment
# The macro pins on M4 stand closer than its adjusted tracks, so the pin
# layer keeps its full capacity.
set_global_routing_layer_adjustment $pin_layer_h 0

global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -global_routing
puts [format "global route: before repair setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]

estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage 5_1_grt
