# ----------------------------------------------------------------------------
# arrangement_report.tcl : figures to compare macro arrangements
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(ARRANGEMENT_STAGE)
load_stage $stage
load_timing
set block   [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports

if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Worst setup slack by class, func at SS
# ============================================================================

set registers [all_registers -edge_triggered]
set macro_inputs {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [string map {\\ \\\\} [$iterm getName]]]
    if {[$iterm isInputSignal]} {
      lappend macro_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend macro_outputs $pin
    }
  }
}

proc class_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] "[get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"]
}

set classes [list \
  reg_to_reg   [list -from $registers -to [all_registers -data_pins]] \
  input        [list -from [all_inputs] -to [all_registers -data_pins]] \
  output       [list -from $registers -to [all_outputs]] \
  into_macros  [list -to $macro_inputs] \
  from_macros  [list -from $macro_outputs] \
]

set out [open [file join $reports arrangement_$stage.rpt] w]
puts $out "arrangement $floorplan_arrangement, stage $stage"
puts $out ""
puts $out [format "%-14s %10s  %s" class slack_ps path]
foreach {name options} $classes {
  lassign [class_slack {*}$options] slack path
  if {$slack eq ""} {
    fail "no path of class $name"
  }
  puts $out [format "%-14s %10.1f  %s" $name $slack $path]
}

# ============================================================================
# Wire length of the data-flow nets
# ============================================================================

# Placement gives the half perimeter of each net's pins; global routing the
# length of its guides, each gcell box counted along its longer side.
proc net_length {net} {
  if {$::stage eq "5_1_grt"} {
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    return [microns $length]
  }
  set box [$net getTermBBox]
  return [microns [expr {[$box dx] + [$box dy]}]]
}

set groups [list \
  hadamard      {^u_satd\.g_column\[[0-9]+\]\.u_hadamard\.} \
  transpose     {^u_satd\.u_transpose\.} \
  ram_read      {^u_pbuf\.g_set\[[01]\]\.u_group\.g_macro\[[0-3]\]\.u_ram\.u_macro$} \
  group_read    {^u_pbuf\.g_set\[[01]\]\.u_group\.op_[ab]} \
  bank_read     {^u_pbuf\.op_[ab]} \
]

set totals [dict create]
foreach {name pattern} $groups {
  dict set totals $name [list 0 0.0]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
      break
    }
  }
  if {$driver eq ""} continue
  foreach {name pattern} $groups {
    if {[regexp $pattern $driver]} {
      lassign [dict get $totals $name] count length
      dict set totals $name [list [incr count] [expr {$length + [net_length $net]}]]
      break
    }
  }
}

puts $out ""
puts $out [format "%-14s %8s %12s %10s" nets count length_um mean_um]
foreach {name pattern} $groups {
  lassign [dict get $totals $name] count length
  if {$count == 0} {
    fail "no nets of group $name"
  }
  puts $out [format "%-14s %8d %12.1f %10.2f" $name $count $length [expr {$length / $count}]]
}
close $out
puts "arrangement: report written for $floorplan_arrangement at $stage"
