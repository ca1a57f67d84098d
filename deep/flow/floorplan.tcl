# ----------------------------------------------------------------------------
# floorplan.tcl : die, macros, pins, bands and taps of the deep derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_kit
read_verilog $::env(LAYOUT_NETLIST)
link_design $top_module
source [file join $layout_dir floorplan_plan.tcl]

# ============================================================================
# Outline and tracks
# ============================================================================

initialize_floorplan -die_area $plan_die -core_area $plan_core -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]

# Each macro is found by its master and by its place in the hierarchy: the
# RAM of prediction set s takes RAM slot s, and the regfile holding the high
# samples takes the first regfile slot. A name that fits no slot, or two
# macros on one slot, stop the stage.
proc macro_slot {master name} {
  set plain [string map {\\ {}} $name]
  if {$master eq $::ram_master} {
    if {![regexp {^u_pbuf\.g_set\[([01])\]\.u_ram\.u_macro$} $plain -> set_index]} {
      fail "RAM $plain fits no slot"
    }
    return $set_index
  }
  if {![regexp {^u_nbr_store\.u_rf_(high|low)\.u_macro$} $plain -> half]} {
    fail "regfile $plain fits no slot"
  }
  return [expr {$half eq "high" ? 0 : 1}]
}

foreach {master slots} [list $ram_master $plan_ram_slots $rf_master $plan_rf_slots] {
  set names [macro_insts $master]
  if {[llength $names] != [llength $slots]} {
    fail "[llength $names] instances of $master for [llength $slots] slots"
  }
  set used {}
  foreach name $names {
    set index [macro_slot $master $name]
    if {$index in $used} {
      fail "two instances of $master on slot $index"
    }
    lappend used $index
    lassign [lindex $slots $index] x y orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-56s %9.3f %9.3f %s" $name $x $y $orient]
  }
}
puts "floorplan: arrangement $plan_arrangement"

# Macro legality
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ============================================================================
# M7 bands
# ============================================================================

set band_tech_layer [[ord::get_db_tech] findLayer $band_layer]
foreach box $plan_bands {
  lassign $box x1 y1 x2 y2
  odb::dbObstruction_create $block $band_tech_layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# ============================================================================
# Pins
# ============================================================================

foreach pin $plan_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    fail "port [$bterm getName] has no pin"
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# ============================================================================
# Rows under the bands
# ============================================================================

# Row length under each band against all rows, after the taps have cut the
# rows at the macros
set row_total 0
set row_banded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  incr row_total [expr {$length * $height}]
  foreach band $plan_bands {
    lassign $band x1 y1 x2 y2
    set overlap [expr {min([$box xMax], [dbu $x2]) - max([$box xMin], [dbu $x1])}]
    if {$overlap > 0} {
      incr row_banded [expr {$overlap * $height}]
    }
  }
}
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set reports [file join $layout_dir reports]
file mkdir $reports
set out [open [file join $reports band_rows.rpt] w]
puts $out [format "%-20s %10s" figure value]
puts $out [format "%-20s %10.1f" row_area_um2 [expr {$row_total / $units}]]
puts $out [format "%-20s %10.1f" band_row_area_um2 [expr {$row_banded / $units}]]
puts $out [format "%-20s %10.2f" band_row_share_pct [expr {100.0 * $row_banded / $row_total}]]
close $out
puts [format "floorplan: %.1f of %.1f um2 of rows under the bands (%.2f%%)" \
  [expr {$row_banded / $units}] [expr {$row_total / $units}] [expr {100.0 * $row_banded / $row_total}]]

save_stage 1_floorplan
