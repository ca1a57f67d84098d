# ----------------------------------------------------------------------------
# link_timing.tcl : timing of every pin of the synchroniser first stages
# ----------------------------------------------------------------------------
#
# One mode and one corner a session. Reads a routed database, its extracted
# parasitics at that corner and the mode's SDC, and lists the setup and hold
# slack at the scan input, scan enable and data input of each first stage,
# with the start point of the worst path. The full paths follow the table.
#
# Environment: LINK_DB, LINK_SPEF, LINK_SDC, LINK_MODE, LINK_CORNER and
# LINK_REPORT (the report written).

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(LINK_CORNER)
set mode   $::env(LINK_MODE)
load_kit $corner
read_db $::env(LINK_DB)
set ::clock_tree_built 1

# The SDC takes its port references from the clock arrival, so the
# parasitics are read before it and again after it (as the final report does)
read_spef $::env(LINK_SPEF)
load_timing $::env(LINK_SDC)
read_spef $::env(LINK_SPEF)

# The first stages, found by the timer's own names
set stages {}
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^u_(regs|status_xfer)\..*u_sync_[a-z]+\.meta} [get_full_name $cell]]} {
    lappend stages $cell
  }
}
if {[llength $stages] != 7} {
  fail "expected 7 synchroniser first stages, found [llength $stages]"
}
set stages [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $stages]

proc stage_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name [get_property $pin liberty_port]] eq $name} {
      return $pin
    }
  }
  fail "pin $name of [get_full_name $cell] not found"
}

# Worst path to a pin for one check: slack in ps and start point, or "untimed"
proc pin_slack {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    return [list untimed -]
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  return [list [format %.1f [get_property $end slack]] $start]
}

set out [open $::env(LINK_REPORT) w]
puts $out "# Synchroniser first stages, mode $mode, corner $corner"
puts $out "# stage pin check slack_ps start"
set rows 0
foreach stage $stages {
  foreach pin_name {SI SE D} {
    set pin [stage_pin $stage $pin_name]
    foreach {check delay} {setup max hold min} {
      lassign [pin_slack $pin $delay] slack start
      puts $out [format "%-48s %-2s %-5s %8s %s" [get_full_name $stage] $pin_name $check $slack $start]
      incr rows
    }
  }
}
close $out
set report $::env(LINK_REPORT)
foreach stage $stages {
  set pin [stage_pin $stage SI]
  foreach delay {min max} {
    report_checks -to $pin -path_delay $delay -format full_clock_expanded -digits 1 >> $report
  }
}
puts "link timing: $mode $corner, $rows rows in $::env(LINK_REPORT)"
