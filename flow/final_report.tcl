# ----------------------------------------------------------------------------
# final_report.tcl : extracted timing of the routed layout at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(REPORT_CORNER)
load_stage 6_final $corner
set ::clock_tree_built 1
set reports [file join $layout_dir reports]
set block   [ord::get_db_block]
set spef    [file join $layout_dir 6_final.$corner.spef]

# The port budgets take the register nearest the mean clock arrival as their
# reference when the SDC is read, so the SDC comes after the extraction. The
# SPEF is read again after it, since loads set later are timed wrongly until
# then.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
load_timing
read_spef $spef

# ============================================================================
# Timing
# ============================================================================

set timing_report [file join $reports final_timing.$corner.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# ============================================================================
# Area
# ============================================================================

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $fill_cells} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}

set out [open [file join $reports final_summary.$corner.rpt] w]
puts $out [format "%-24s %12s" figure value]
puts $out [format "%-24s %12s" corner $corner]
puts $out [format "%-24s %12d" placed_cells $cells]
puts $out [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $out [format "%-24s %12.1f" wns_ps $wns]
puts $out [format "%-24s %12.1f" tns_ps $tns]
puts $out [format "%-24s %12.1f" hold_wns_ps $hold]
close $out
puts [format "final %s: %d cells, %.1f um2, WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (func, extracted)" \
  $corner $cells $cell_area $wns $tns $hold]
