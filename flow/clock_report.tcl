# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew at registers and macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage  $::env(CLOCK_REPORT_STAGE)
set corner $::env(CLOCK_REPORT_CORNER)
load_stage $stage $corner
set ::clock_tree_built 1
load_timing $::env(REPAIR_SDC)
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists [file join $layout_dir $stage.$corner.spef]]} {
  read_spef [file join $layout_dir $stage.$corner.spef]
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ============================================================================
# Clock pins by kind
# ============================================================================

# Late and early rising arrival at each pin, derates included
set arrivals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
    set names $macro_clock_names
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set kind gate
    set names CLK
  } else {
    set kind register
    set names CLK
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    set clock [get_property [lindex $clocks 0] name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    dict lappend arrivals [list $clock $kind] [list $late $early [$iterm getName]]
  }
}

# ============================================================================
# Report
# ============================================================================

set out [open [file join $layout_dir reports clock_$stage.$corner.rpt] w]
puts $out "Clock insertion delay at the $corner corner after $stage, in ps (late and early rising arrival, derates included)."
puts $out ""
puts $out [format "%-6s %-9s %6s %8s %8s %8s %8s %8s" clock kind pins mean_late min_early max_late spread from_mean]
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
  set reference ""
  foreach kind {register macro gate} {
    set key [list $clock $kind]
    if {![dict exists $arrivals $key]} continue
    set values [dict get $arrivals $key]
    set lates  [lmap value $values {lindex $value 0}]
    set earlys [lmap value $values {lindex $value 1}]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    if {$kind eq "register"} {
      set reference $mean
    }
    set offset [expr {$reference eq "" ? 0.0 : $mean - $reference}]
    puts $out [format "%-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $values] \
      $mean [tcl::mathfunc::min {*}$earlys] [tcl::mathfunc::max {*}$lates] \
      [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlys]}] $offset]
  }
}
puts $out ""
puts $out "Macro clock pins:"
puts $out ""
puts $out [format "%-60s %8s %8s" pin late early]
dict for {key values} $arrivals {
  if {[lindex $key 1] ne "macro"} continue
  foreach value [lsort -index 2 $values] {
    lassign $value late early name
    puts $out [format "%-60s %8.1f %8.1f" $name $late $early]
  }
}
close $out
puts "clock report: [file join $layout_dir reports clock_$stage.$corner.rpt]"
