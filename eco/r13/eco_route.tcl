# ----------------------------------------------------------------------------
# eco_route.tcl : detailed routes of the nets that the ECO changed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage 5_1_eco
set reports [file join $layout_dir reports]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the nets left without wires are routed, with their neighbours where
# the router needs the room
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports eco_r13_drc.rpt] -verbose 1 {*}[tool_options detailed_route]

save_stage 5_3_eco
