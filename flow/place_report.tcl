# ----------------------------------------------------------------------------
# place_report.tcl : timing in func at SS and utilisation after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_place_dp
load_timing
set block   [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

# ============================================================================
# Area
# ============================================================================

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP" || [$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# ============================================================================
# Timing
# ============================================================================

estimate_parasitics -placement
set timing_report [file join $reports place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -path_delay min -group_path_count 2 >> $timing_report
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

set out [open [file join $reports place_summary.rpt] w]
puts $out [format "%-24s %12s" figure value]
puts $out [format "%-24s %12d" placed_cells $cells]
puts $out [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $out [format "%-24s %12.1f" tap_area_um2 $tap_area]
puts $out [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts $out [format "%-24s %12.1f" core_area_um2 $core_area]
puts $out [format "%-24s %12.2f" utilisation_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "%-24s %12.2f" utilisation_taps_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $out [format "%-24s %12.1f" wns_ps $wns]
puts $out [format "%-24s %12.1f" tns_ps $tns]
puts $out [format "%-24s %12.1f" hold_wns_ps $hold]
close $out
puts [format "place: %d cells, utilisation %.2f%%, WNS %.1f ps, TNS %.1f ps (func, SS, placement estimate)" \
  $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $wns $tns]
