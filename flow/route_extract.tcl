# ----------------------------------------------------------------------------
# route_extract.tcl : parasitics of the routed design for the ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The kit has one set of extraction rules, so one SPEF serves both corners.
load_stage 5_2_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $layout_dir 5_2_route.spef]
