# ----------------------------------------------------------------------------
# macro_margin.tcl : worst paths from and to the SRAM macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(REPORT_CORNER)
load_stage 6_final $corner
set ::clock_tree_built 1
set reports [file join $layout_dir reports]
set spef    [file join $layout_dir 6_final.$corner.spef]

load_timing
read_spef $spef

# ============================================================================
# Macro pins
# ============================================================================

set read_pins  {}
set write_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [get_pins [$inst getName]/[$mterm getName]]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend read_pins $pin
    } elseif {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni $macro_clock_names} {
      lappend write_pins $pin
    }
  }
}
if {[llength $read_pins] == 0 || [llength $write_pins] == 0} {
  fail "no macro pins found"
}

# ============================================================================
# Reports
# ============================================================================

set side [dict get {slow max fast min} $corner]
set out [file join $reports macro_margin.$corner.rpt]
set channel [open $out w]
foreach {label option pins} [list read -through $read_pins write -to $write_pins] {
  set paths [find_timing_paths -path_delay $side $option $pins -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $label paths at the macros"
  }
  set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
  puts $channel [format "macro %-5s %-4s paths %5d  worst %7.1f ps  median %7.1f ps" $label $side \
    [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
}
close $channel
set channel [open $out a]
foreach {label option pins} [list read -through $read_pins write -to $write_pins] {
  puts $channel "\n$label paths, worst three"
  close $channel
  report_checks -path_delay $side $option $pins -group_path_count 3 -endpoint_path_count 1 \
    -format end >> $out
  set channel [open $out a]
}
close $channel
puts [exec cat $out]
