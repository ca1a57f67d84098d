# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock taps and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_place_dp $corners
load_timing $::env(REPAIR_SDC)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block   [ord::get_db_block]
set reports [file join $layout_dir reports]

# ============================================================================
# Macro clock pins
# ============================================================================

# The macro clock pins leave the net while the tree is built, so that the
# registers alone are balanced. They are hung on a branch above the leaves
# afterwards, which clocks the macros early and covers their 50 ps input hold.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree]
report_cts -out_file [file join $reports cts.rpt]

# ============================================================================
# Macro taps
# ============================================================================

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Depth of each buffered clock net below its root port. Gates end the walk,
# so a macro is never hung behind a clock gate.
proc clock_net_depths {root} {
  set depths [dict create $root 0]
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach name $front {
      set net [[ord::get_db_block] findNet $name]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set child [[$output getNet] getName]
            if {![dict exists $depths $child]} {
              dict set depths $child [expr {[dict get $depths $name] + 1}]
              lappend next $child
            }
          }
        }
      }
    }
    set front $next
  }
  return $depths
}

# Depth at which most registers are clocked
proc leaf_depth {depths} {
  set counts [dict create]
  dict for {name depth} $depths {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        dict incr counts $depth
      }
    }
  }
  set best 0
  set most 0
  dict for {depth count} $counts {
    if {$count > $most} {
      set best $depth
      set most $count
    }
  }
  return $best
}

# Each macro gets a buffer of its own beside its clock pins. It is fed from
# the nearest branch a few levels above the register leaves, since a macro
# clock pin loads a branch as much as some fifty registers.
set macro_taps [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  dict lappend macro_taps [list [[$iterm getInst] getName] $root_name] $iterm
}
set depths_of [dict create]
set tap_count 0
dict for {key iterms} $macro_taps {
  lassign $key inst_name root_name
  if {![dict exists $depths_of $root_name]} {
    set depths [clock_net_depths $root_name]
    dict set depths_of $root_name [list $depths [leaf_depth $depths]]
  }
  lassign [dict get $depths_of $root_name] depths leaves
  set level [expr {max(0, $leaves - $macro_clock_levels_up)}]
  lassign [pin_xy [lindex $iterms 0]] x y
  set tap ""
  set nearest 0
  dict for {name depth} $depths {
    if {$depth != $level} continue
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      lassign [pin_xy $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$tap eq "" || $distance < $nearest} {
      set tap $name
      set nearest $distance
    }
  }
  if {$tap eq ""} {
    fail "no branch of $root_name at depth $level for $inst_name"
  }
  set tap_net [$block findNet $tap]
  set loads {}
  foreach iterm $iterms {
    $iterm connect $tap_net
    lappend loads [$iterm getName]
  }
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $loads] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name macro_clkbuf_$tap_count -net_name macro_clknet_$tap_count
  incr tap_count
  puts [format "cts: %-52s on %-22s depth %d of %d, %.1f um away" \
    $inst_name $tap $level $leaves [microns $nearest]]
}

# ============================================================================
# Timing repair on the built tree
# ============================================================================

# The SDC is read again once the wires are estimated, since its port budgets
# take their reference register from the clock arrivals at that moment.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage 4_cts
