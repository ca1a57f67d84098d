# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the extracted routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_2_route $corners
set ::clock_tree_built 1
set block   [ord::get_db_block]
set reports [file join $layout_dir reports]
set spef    [file join $layout_dir 5_2_route.spef]

# Parasitics before and after the SDC, as in the final report
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
load_timing $::env(REPAIR_SDC)
read_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_corners {label} {
  foreach corner $::corners {
    puts [format "eco: %-6s %-4s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" \
      $label $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners before

# ============================================================================
# State before the repair
# ============================================================================

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_state $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_before [$net getName] [net_state $net]
}

# ============================================================================
# Repair
# ============================================================================

# Placed cells and the clock tree stay where they are: the repair only sizes
# cells and adds buffers. Hold repair pads only the ends under the margin,
# since by default it also pads ends that meet it narrowly, which took some
# 1,600 buffers for 29 ends.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options eco_repair]
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options hold_repair] \
  {*}[tool_options eco_repair]
report_corners after

# Only new and resized cells move: the others are locked around the
# legalisation and placed again after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_state $inst]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ============================================================================
# Wires of the touched nets
# ============================================================================

set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [inst_state $inst]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set redo [expr {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_state $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [llength $changed] cells changed, [dict size $moved] moved or new, wires of $touched nets removed"

file delete -force [file join $reports congestion_eco.rpt]
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco.rpt]

# ============================================================================
# Detailed routes
# ============================================================================

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports eco_drc.rpt] -verbose 1 {*}[tool_options detailed_route]

save_stage 5_3_eco
