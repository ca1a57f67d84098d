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

if {$corner eq "abstract"} {
  load_stage 6_final
  load_timing
  write_abstract_lef -bloat_occupied_layers [file join $views $top_module.lef]
  write_sdc [file join $views $top_module.sdc]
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
write_timing_model -library_name ${top_module}_$corner [file join $views $top_module.$corner.lib]
