# ----------------------------------------------------------------------------
# views.tcl : abstract, timing views and parasitics of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views
set ::clock_tree_built 1

# ============================================================================
# Abstract and constraints
# ============================================================================

# The abstract blocks every occupied layer over the whole die, M7 included.
# The M7 bands belong to the core's CTU buses, so the M7 obstruction is cut
# back to the span between them.
proc open_m7_bands {lef_file} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set x1    [$die xMin]
  set x2    [$die xMax]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box xMin] <= [$die xMin]} { set x1 [expr {max($x1, [$box xMax])}] }
    if {[$box xMax] >= [$die xMax]} { set x2 [expr {min($x2, [$box xMin])}] }
  }
  if {$x1 == [$die xMin] || $x2 == [$die xMax]} {
    fail "M7 bands not found among the obstructions"
  }
  set channel [open $lef_file r]
  set text [read $channel]
  close $channel
  set pattern {(LAYER M7 ;\s*RECT\s+)[-0-9.]+ ([-0-9.]+) [-0-9.]+ ([-0-9.]+) ;}
  set span [format "%.3f \\2 %.3f \\3 ;" [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}]]
  if {[regsub $pattern $text "\\1$span" text] != 1} {
    fail "no single M7 obstruction in $lef_file"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}

# The committed views are compared with the ones built here, so the header
# names the make target and holds no version, date or path.
proc write_view_header {view_file title open_mark close_mark} {
  set channel [open $view_file r]
  set text [read $channel]
  close $channel
  regsub {^\s*(#|/\*) generated-by:[^\n]*\n} $text "" text
  set header "$open_mark [file tail $view_file] : $title$close_mark\n"
  append header "$open_mark Written by make views from the final layout. Do not edit.$close_mark\n"
  set channel [open $view_file w]
  puts -nonewline $channel "$header$text"
  close $channel
}

if {$corner eq "abstract"} {
  load_stage 6_final
  load_timing
  set lef_file [file join $views $top_module.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  write_sdc [file join $views $top_module.sdc]
  open_m7_bands $lef_file
  write_view_header $lef_file "abstract view of the SGPM search engine" "#" ""
  exit
}

# ============================================================================
# One corner
# ============================================================================

# The port drivers name the slow library and would be counted into every arc
# of the model, so the views are written without them.
set ::sgpm_port_drivers 0
load_stage 6_final $corner
set spef [file join $views $top_module.$corner.spef]

# SDC after the extraction, as in the final report
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
load_timing
read_spef $spef
set lib_file [file join $views $top_module.$corner.lib]
write_timing_model -library_name ${top_module}_$corner $lib_file
set corner_name [dict get {slow SS fast FF} $corner]
write_view_header $lib_file "$corner_name timing view of the SGPM search engine" "/*" " */"
