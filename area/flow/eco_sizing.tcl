# ----------------------------------------------------------------------------
# eco_sizing.tcl : buffers and inverters downsized on their slack
# ----------------------------------------------------------------------------

# Sourced by eco.tcl on the routed design with both corners' parasitics.
# Each buffer or inverter outside the clock trees and the spare islands is
# taken to the smallest size of its threshold voltage, and back again unless
# every path through it keeps the setup guard at the slow corner and the
# hold margin at the fast one, and its load stays within the cell's limits.
# The repair that follows rechecks the whole design.

proc sizing_smallest {master_name} {
  if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return BUFx2_ASAP7_75t_$vt
  }
  if {[regexp {^INVx\d+f?_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return INVx1_ASAP7_75t_$vt
  }
  return ""
}

proc sizing_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend pins [get_pins [$iterm getName]]
  }
  return $pins
}

# Worst setup and hold slack over the cell's pins, in ps
proc sizing_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc downsize_on_slack {setup_guard hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  # The design as a whole may not fall below the guards, nor below where it
  # stood if it was already under them
  set setup_floor [expr {min([worst_slack -max], $setup_guard)}]
  set hold_floor [expr {min([worst_slack -min], $hold_margin)}]
  # Paths from and to ports count from a register clock taken at each stage,
  # which moved by 20 ps between the ECO and the final extraction, so their
  # cells keep their size
  set port_cells [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set tried 0
  set kept 0
  set saved 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set smallest [sizing_smallest [$master getName]]
    if {$smallest eq "" || $smallest eq [$master getName]} continue
    if {[string match $::spare_pattern [$inst getName]] || [$inst isDoNotTouch]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    set small [$db findMaster $smallest]
    if {$small eq "NULL"} {
      fail "eco sizing: no master $smallest"
    }
    if {[string match clkbuf_* [$inst getName]] || [string match macro_clkbuf_* [$inst getName]]} continue
    if {[dict exists $port_cells [$inst getName]]} continue
    set pins [sizing_pins $inst]

    # Cells that carry a clock, or lie on no timed path, keep their size
    if {[llength [get_property [get_pins [$output getName]] clocks]]} continue
    lassign [sizing_slacks $pins] setup hold
    if {$setup > 1e6 || $hold > 1e6} continue
    incr tried
    $inst swapMaster $small
    lassign [sizing_slacks $pins] setup hold
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set worst_setup [expr {[worst_slack -max]}]
    set worst_hold [expr {[worst_slack -min]}]
    if {$setup < $setup_guard || $hold < $hold_margin || $limits ne $limits_before
        || $worst_setup < $setup_floor || $worst_hold < $hold_floor} {
      $inst swapMaster $master
      continue
    }
    incr kept
    set saved [expr {$saved + ([$master getWidth] - [$small getWidth]) * [$master getHeight] / double($units * $units)}]
  }
  puts [format "eco sizing: %d cells on port paths kept, %d cells tried, %d downsized, %.2f um2 saved" \
    [dict size $port_cells] $tried $kept $saved]
}
