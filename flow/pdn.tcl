# ----------------------------------------------------------------------------
# pdn.tcl : power grid of sgpm with the band feed straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir pdn_settings.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Macro grids
# ============================================================================

define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# The regfiles are narrow enough to sit between two core M5 straps, so they
# get dense straps of their own.
define_pdn_grid -name regfiles -macro -cells $rf_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing $m5_spacing -pitch $rf_m5_pitch -offset $rf_m5_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# ============================================================================
# Band feed straps
# ============================================================================

# The outer macros sit under the M7 bands, so their current reaches M8 over
# M6 from the first M7 straps beside the band. Wide extra M6 straps between
# the regular ones carry it there.
set m6_layer [$tech findLayer M6]
set m7_layer [$tech findLayer M7]
set core [$block getCoreArea]
set supply_nets [list [$block findNet VDD] [$block findNet VSS]]
set band_width_dbu [dbu $band_m6_width]

proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

set fill_width_dbu [dbu $band_m6_fill_width]
set band_straps 0
set fill_straps 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7_layer} continue
  set band_x1 [$box xMin]
  set band_x2 [$box xMax]
  set west [expr {$band_x1 <= [$core xMin]}]

  # Outer macros under this band give the strap span
  set span_y1 {}
  set span_y2 {}
  set macro_x1 {}
  set macro_x2 {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= $band_x1 || [$ibox xMin] >= $band_x2} continue
    set low [$ibox yMin]
    set high [$ibox yMax]
    if {$span_y1 eq "" || $low < $span_y1} { set span_y1 $low }
    if {$span_y2 eq "" || $high > $span_y2} { set span_y2 $high }
    if {$macro_x1 eq "" || [$ibox xMin] < $macro_x1} { set macro_x1 [$ibox xMin] }
    if {$macro_x2 eq "" || [$ibox xMax] > $macro_x2} { set macro_x2 [$ibox xMax] }
  }
  if {$span_y1 eq ""} continue

  # Reach past the first M7 strap of each net beside the band
  set reach {}
  foreach net $supply_nets {
    set best {}
    foreach strap [net_boxes $net $m7_layer] {
      lassign $strap x1 y1 x2 y2
      if {$west && $x1 >= $band_x2 && ($best eq "" || $x2 < $best)} { set best $x2 }
      if {!$west && $x2 <= $band_x1 && ($best eq "" || $x1 > $best)} { set best $x1 }
    }
    if {$best eq ""} {
      fail "no M7 strap of [$net getName] beside the band at [microns $band_x1]"
    }
    lappend reach $best
  }
  if {$west} {
    set strap_x1 [$core xMin]
    set strap_x2 [expr {[tcl::mathfunc::max {*}$reach] + [dbu 0.5]}]
  } else {
    set strap_x1 [expr {[tcl::mathfunc::min {*}$reach] - [dbu 0.5]}]
    set strap_x2 [$core xMax]
  }

  # Free space between the regular M6 straps over the span
  set taken {}
  foreach net $supply_nets {
    foreach strap [net_boxes $net $m6_layer] {
      lassign $strap x1 y1 x2 y2
      if {$x2 <= $strap_x1 || $x1 >= $strap_x2} continue
      if {$y2 < $span_y1 || $y1 > $span_y2} continue
      lappend taken [list $y1 $y2]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set fill_x1 [expr {max($strap_x1, $macro_x1)}]
  set fill_x2 [expr {min($strap_x2, $macro_x2)}]
  set clearance [dbu 0.1]
  set track [dbu 0.064]
  set track_offset [dbu 0.016]
  foreach lower [lrange $taken 0 end-1] upper [lrange $taken 1 end] {
    set gap_y1 [expr {[lindex $lower 1] + $clearance}]
    set gap_y2 [expr {[lindex $upper 0] - $clearance}]
    set count $band_m6_per_pitch
    while {$count > 0 && $count * ($band_width_dbu + $clearance) > $gap_y2 - $gap_y1} {
      incr count -1
    }
    if {$count == 0} continue
    set step [expr {double($gap_y2 - $gap_y1) / $count}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
      set centre [expr {$gap_y1 + ($index + 0.5) * $step}]
      set centre [expr {$track_offset + round(($centre - $track_offset) / $track) * $track}]
      lappend centres $centre
      set net [lindex $supply_nets [expr {$index % 2}]]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m6_layer $strap_x1 [expr {$centre - $band_width_dbu / 2}] \
        $strap_x2 [expr {$centre + $band_width_dbu / 2}] STRIPE
      incr band_straps
    }

    # Fill straps halfway between the wide ones, over the macros
    foreach lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {
      set centre [expr {($lower + $upper) / 2}]
      set centre [expr {$track_offset + round(($centre - $track_offset) / $track) * $track}]
      set fill_y1 [expr {$centre - $fill_width_dbu / 2}]
      set fill_y2 [expr {$centre + $fill_width_dbu / 2}]
      if {$fill_y1 - ($lower + $band_width_dbu / 2) < $clearance} continue
      if {($upper - $band_width_dbu / 2) - $fill_y2 < $clearance} continue
      set net [lindex $supply_nets [expr {$fill_straps % 2}]]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m6_layer $fill_x1 $fill_y1 $fill_x2 $fill_y2 STRIPE
      incr fill_straps
    }
  }
}
puts "band feed straps: $band_straps, fill straps: $fill_straps"

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name band_feed -existing
add_pdn_connect -grid band_feed -layers {M5 M6}
add_pdn_connect -grid band_feed -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

save_stage 2_pdn
