# ----------------------------------------------------------------------------
# worst_paths.tcl : worst setup paths with cell, wire and place
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(PATHS_CORNER)
set mode   [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set count  [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
load_kit $corner
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
load_timing [file join $::env(PATHS_SDC_DIR) sgpm_$mode.sdc]
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]

proc place_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    set bterm [$::block findBTerm $pin_name]
    set box [$bterm getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  set inst [$::block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc unit_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  return [lindex [split $pin_name .] 0]
}

# ============================================================================
# Paths
# ============================================================================

set out [open $::env(PATHS_REPORT) w]
puts $out "# $mode $corner, worst $count setup endpoints, one path each; times in ps, places in um; slvt: SLVT cells on the path"
puts $out [format "%-4s %8s %7s %7s %6s %4s  %-14s %-14s %-16s %-16s %6s  %s" \
  rank slack cell wire stages slvt from_unit to_unit from_xy to_xy span "start -> end"]
# Each path group gives its own worst paths, so all are sorted together
set from {}
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  set from [list -from [get_ports $::env(PATHS_FROM)]]
}
set ends {}
foreach end [find_timing_paths {*}$from -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $end slack] $end]
}
set rank 0
foreach pair [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
  set end [lindex $pair 1]
  incr rank
  set points [get_property $end points]
  set cell 0.0
  set wire 0.0
  set stages 0
  set slvt 0
  set previous ""
  foreach point $points {
    set pin     [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin is_port] == 0 && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $delay}]
        incr stages
        if {[string match *_SL [get_property [get_property $pin instance] ref_name]]} {
          incr slvt
        }
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous $arrival
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set stop  [get_full_name [get_property [lindex $points end] pin]]
  lassign [place_of $start] x0 y0
  lassign [place_of $stop] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  puts $out [format "%-4d %8.1f %7.1f %7.1f %6d %4d  %-14s %-14s %-16s %-16s %6.1f  %s -> %s" \
    $rank [get_property $end slack] $cell $wire $stages $slvt \
    [unit_of $start] [unit_of $stop] [format "%.1f,%.1f" $x0 $y0] [format "%.1f,%.1f" $x1 $y1] $span $start $stop]
}
close $out
puts "worst paths: $rank written to $::env(PATHS_REPORT)"
