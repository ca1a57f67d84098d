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

set block   [ord::get_db_block]

# ============================================================================
# Pin access at the regfile edge
# ============================================================================

# The regfile pins lie on the west edge of the master, which MY turns east.
set m4 [[ord::get_db_tech] findLayer $pin_layer_h]
lassign $rf_pin_strip from to
foreach name [macro_insts $rf_master] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  switch -- [$inst getOrient] {
    R0      { set x1 [expr {[$box xMin] + [dbu $from]}]; set x2 [expr {[$box xMin] + [dbu $to]}] }
    MY      { set x1 [expr {[$box xMax] - [dbu $to]}];   set x2 [expr {[$box xMax] - [dbu $from]}] }
    default { fail "no pin edge for $name in [$inst getOrient]" }
  }
  odb::dbObstruction_create $block $m4 $x1 [$box yMin] $x2 [$box yMax]
}
puts "global route: pin strips on [llength [macro_insts $rf_master]] regfiles"

# ============================================================================
# Routes
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $macro_cross_layer 0
# The macro pins on M4 stand closer than its adjusted tracks, so the pin
# layer keeps its full capacity.
set_global_routing_layer_adjustment $pin_layer_h 0

# The router writes a congestion report only where edges overflow, so the
# reports of an earlier run are removed first
file delete -force [file join $reports congestion.rpt] [file join $reports congestion_repair.rpt]
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -global_routing
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -global_routing
puts [format "global route: before repair setup WNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options hold_repair]
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]

estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage 5_1_grt
