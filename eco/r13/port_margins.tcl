# ----------------------------------------------------------------------------
# port_margins.tcl : result port margins of a final layout
# ----------------------------------------------------------------------------
#
# Environment: MARGIN_DB, MARGIN_SPEF, MARGIN_CORNER, MARGIN_SDC_DIR and
# MARGIN_REPORT, to which one line a mode is appended.

source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(MARGIN_CORNER)
load_kit $corner
read_db $::env(MARGIN_DB)
set ::clock_tree_built 1

proc worst {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $delay path through [llength $pins] pins"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Groups: the late input, the result bits that the ECO changed and the rest
set groups [list \
  res_ready       [get_ports res_ready] \
  res_data_63_61  [get_ports {res_data[61] res_data[62] res_data[63]}] \
  res_data_60_0   [get_ports -regexp {res_data\[([0-9]|[1-5][0-9]|60)\]}] \
  res_valid       [get_ports res_valid] \
  ahb_hrdata_8    [get_ports {ahb_hrdata[8]}]]

set out [open $::env(MARGIN_REPORT) a]
foreach mode {func shift} {
  load_timing [file join $::env(MARGIN_SDC_DIR) sgpm_$mode.sdc]
  read_spef $::env(MARGIN_SPEF)
  foreach {name pins} $groups {
    puts $out [format "%-6s %-6s %-16s setup %8s  hold %8s" $mode $corner $name \
      [worst $pins max] [worst $pins min]]
  }
}
close $out
