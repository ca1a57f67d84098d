# ----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_grt $corners
set ::clock_tree_built 1
load_timing $::env(REPAIR_SDC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $layout_dir reports]

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports route_drc.rpt] -verbose 1 {*}[tool_options detailed_route]

save_stage 5_2_route
