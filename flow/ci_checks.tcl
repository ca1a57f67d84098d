# ----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_place_gp
set block   [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# A constraint whose object list comes out empty only warns, so every warning
# while the constraints are read counts as a failure.
set sdc_log [file join $reports ci_sdc_read.log]
log_begin $sdc_log
load_timing
log_end
set warnings {}
set in [open $sdc_log]
while {[gets $in line] >= 0} {
  if {[regexp -nocase {^\[?warning} $line]} {
    lappend warnings $line
  }
}
close $in
if {[llength $warnings] > 0} {
  lappend failures "[llength $warnings] warnings while reading the constraints, the first: [lindex $warnings 0]"
}

estimate_parasitics -placement
set setup_report [file join $reports ci_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set in [open $setup_report]
set setup_text [read $in]
close $in
# check_setup also lists pins that only a set_max_delay bounds, such as the
# first stage of the reset synchroniser, so each listed endpoint is looked up
# and kept only if no path to it has a finite slack.
set section ""
foreach line [split $setup_text \n] {
  if {[regexp -nocase {^warning:} $line]} {
    set section [expr {[string match -nocase "*unconstrained endpoint*" $line] ? "endpoints" : "other"}]
    if {$section eq "other"} {
      lappend failures "check_setup: $line"
    }
  } elseif {$section eq "endpoints" && [string trim $line] ne ""} {
    set pin_name [string trim $line]
    set bounded 0
    set objects [expr {[string first / $pin_name] >= 0 ? [get_pins $pin_name] : [get_ports $pin_name]}]
    if {![catch {find_timing_paths -to $objects -path_delay max -unconstrained} paths]} {
      foreach path $paths {
        if {abs([$path slack]) < 1e20} {
          set bounded 1
        }
      }
    }
    if {!$bounded} {
      lappend failures "unconstrained endpoint $pin_name"
    }
  }
}
report_checks -unconstrained -format end -group_path_count 1000000 > [file join $reports ci_unconstrained.rpt]
set in [open [file join $reports ci_unconstrained.rpt]]
set unconstrained 0
while {[gets $in line] >= 0} {
  if {[regexp {\(unconstrained\)|unconstrained$} $line]} {
    incr unconstrained
  }
}
close $in
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints in report_checks"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] <= [$inst getName]} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================

global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not on their rows yet, so the grid is checked as at the floorplan
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file [file join $reports ci_grid_$net_name.rpt]} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

set out [open [file join $reports ci_checks.rpt] w]
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "FAIL: $failure"
}
if {[llength $failures] == 0} {
  puts $out "PASS constraints, macros and supplies"
}
close $out
if {[llength $failures] > 0} {
  exit 1
}
puts "ci checks: pass"
