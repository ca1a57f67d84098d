# ----------------------------------------------------------------------------
# hold_links.tcl : hold repair of the synchroniser scan links
# ----------------------------------------------------------------------------
#
# Environment: ECO_START (the 1.0 final database) and ECO_LINK_REPORTS (the
# link timing of every mode and corner on it). ECO_HOLD_TARGET, if set,
# replaces the flow's hold target to try the repair on a scratch build.

source [file join [file dirname [info script]] .. flow common.tcl]

set target  $eco_hold_margin
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  set target $::env(ECO_HOLD_TARGET)
}
set reports [file join $layout_dir reports]
file mkdir $reports

# ============================================================================
# Links under the target
# ============================================================================

# Worst hold slack of each scan input over the modes and corners timed
set worst [dict create]
foreach report $::env(ECO_LINK_REPORTS) {
  set channel [open $report r]
  set rows 0
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 5 || [lindex $line 1] ne "SI" || [lindex $line 2] ne "hold"} continue
    lassign $line stage pin check slack start
    if {![string is double -strict $slack]} {
      fail "$report: scan input of $stage has no hold check ($slack)"
    }
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
    }
    incr rows
  }
  close $channel
  if {$rows != 7} {
    fail "$report: $rows scan input hold rows, 7 expected"
  }
}

set short {}
set summary [open [file join $reports eco_links.rpt] w]
puts $summary [format "%-48s %10s %10s" stage hold_ps target_ps]
foreach stage [lsort [dict keys $worst]] {
  set slack [dict get $worst $stage]
  puts $summary [format "%-48s %10.1f %10.1f" $stage $slack $target]
  if {$slack < $target} {
    lappend short $stage $slack
  }
}
close $summary
puts "eco: [expr {[llength $short] / 2}] of [dict size $worst] links under $target ps"

# ============================================================================
# No repair
# ============================================================================

# The 1.0 database goes on unchanged, and the ECO is its constraints alone
load_kit
read_db $::env(ECO_START)
set block [ord::get_db_block]

if {[llength $short] == 0} {
  puts "eco: no cell added, no net rerouted"
  save_stage 5_3_eco
  exit
}

# ============================================================================
# Delay cells
# ============================================================================

# Each buffer on a scan input adds about 12 ps at FF. The buffers go beside
# the flop, in the space of the fill cells that are taken out there.
set delay_cell       BUFx2_ASAP7_75t_R
set delay_per_buffer 12.0
set window           [dbu 1.0]

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [inst_state $inst]
}

global_route -start_incremental
set fill_removed 0
set added {}
set index 0
foreach {stage slack} $short {
  set flop [$block findInst $stage]
  if {$flop eq "NULL"} {
    fail "$stage not found in the database"
  }
  lassign [$flop getLocation] x y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [$inst getLocation] fill_x fill_y
    if {abs($fill_x - $x) <= $window && $fill_y == $y} {
      odb::dbInst_destroy $inst
      incr fill_removed
    }
  }
  set count [expr {int(ceil(($target - $slack) / $delay_per_buffer))}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    set name eco_hold_$index
    insert_buffer -buffer_cell $delay_cell -load_pins [list "$stage/SI"] \
      -buffer_name $name -net_name ${name}_net -location [list [microns $x] [microns $y]]
    incr index
  }
}
# The tool may number the names given, so the new cells are found by name
foreach inst [$block getInsts] {
  if {![dict exists $inst_before [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] != $index} {
  fail "[llength $added] new cells found, $index delay cells inserted"
}
puts "eco: [llength $added] delay cells added, $fill_removed fill cells taken out"

# ============================================================================
# Legalisation
# ============================================================================

# Every cell that was there before is locked, so only the delay cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $inst_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
# Routes of the touched nets
# ============================================================================

set touched 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires of $touched nets removed"
global_route -end_incremental -congestion_report_file [file join $reports congestion_eco_links.rpt]

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports eco_links_drc.rpt] -verbose 1 {*}[tool_options detailed_route]

save_stage 5_3_eco
