# ----------------------------------------------------------------------------
# place_islands.tcl : spare-cell islands and REVISION ties
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_place_gp
set block [ord::get_db_block]
set core  [$block getCoreArea]
set reports [file join $layout_dir reports]
file mkdir $reports

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ============================================================================
# Islands and ties by name
# ============================================================================

set island_cells [dict create]
set rev_pairs [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^(.*u_spare)\.u_[a-z0-9_]+$} $name -> island]} {
    dict lappend island_cells $island $inst
  } elseif {[regexp {^u_regs\.u_rev_id\.g_bit\[([0-9])\]\.u_(hi|lo)$} $name -> bit side]} {
    dict set rev_pairs $bit $side $inst
  }
}

set unit_islands {u_cmd.u_spare u_regs.g_spare[0].u_spare u_regs.g_spare[1].u_spare u_select.u_spare}
set top_islands {}
dict for {island cells} $island_cells {
  if {[llength $cells] != 13} {
    fail "island $island holds [llength $cells] cells, not 13"
  }
  if {[regexp {^g_spare\[([0-9]+)\]\.u_spare$} $island -> index]} {
    lappend top_islands [list $index $island]
  } elseif {$island ni $unit_islands} {
    fail "island $island belongs to no place rule"
  }
}
set top_islands [lmap item [lsort -integer -index 0 $top_islands] {lindex $item 1}]
foreach island $unit_islands {
  if {![dict exists $island_cells $island]} {
    fail "island $island is missing"
  }
}
if {[dict size $rev_pairs] != 4} {
  fail "[dict size $rev_pairs] REVISION tie pairs found, not 4"
}

# ============================================================================
# Macros
# ============================================================================

set macro_boxes {}
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes $coords
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams $coords
  }
}

# ============================================================================
# Places
# ============================================================================

# RAM columns and rows of the prediction groups
set ram_columns [lsort -unique -integer -index 0 [lmap box $rams {list [lindex $box 0] [lindex $box 2]}]]
set ram_rows    [lsort -unique -integer -index 0 [lmap box $rams {list [lindex $box 1] [lindex $box 3]}]]
set group_channel_max [dbu 30.0]

# A channel lies between two columns of a group; the gap between the macro
# rows lies under each column and across the channel.
set group_places {}
set channels 0
set gaps 0
for {set index 0} {$index + 1 < [llength $ram_columns]} {incr index} {
  lassign [lindex $ram_columns $index] left_x1 left_x2
  lassign [lindex $ram_columns [expr {$index + 1}]] right_x1 right_x2
  if {$right_x1 - $left_x2 > $group_channel_max} continue
  for {set row 0} {$row + 1 < [llength $ram_rows]} {incr row} {
    set gap_bottom [lindex $ram_rows $row 1]
    set gap_top [lindex $ram_rows [expr {$row + 1}] 0]
    set gap_y [expr {($gap_bottom + $gap_top) / 2}]
    lappend group_places [list gap [expr {($left_x1 + $left_x2) / 2}] $gap_y]
    lappend group_places [list gap [expr {($right_x1 + $right_x2) / 2}] $gap_y]
    incr gaps 2
  }
  set bottom [lindex $ram_rows 0 0]
  set top [lindex $ram_rows end 1]
  lappend group_places [list channel [expr {($left_x2 + $right_x1) / 2}] [expr {($bottom + $top) / 2}]]
  incr channels
}

# An even grid over the core, a point at the centre of each grid cell, so
# that no place is more than half a diagonal from one. A point on a macro
# moves to the nearest edge of it that lies in the core, past the halo, and
# goes where another place is then within half a pitch.
set island_pitch 35.0
set clearance [dbu [expr {$tap_halo + 1.0}]]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / [dbu $island_pitch]))}]
set rows    [expr {max(1, round($core_height / [dbu $island_pitch]))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $rows}]

proc macro_under {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return {}
}

proc off_macro {x y box} {
  lassign $box x1 y1 x2 y2
  set best {}
  foreach candidate [list [list [expr {$x1 - $::clearance}] $y] [list [expr {$x2 + $::clearance}] $y] \
                          [list $x [expr {$y1 - $::clearance}]] [list $x [expr {$y2 + $::clearance}]]] {
    lassign $candidate cx cy
    if {$cx < [$::core xMin] || $cx > [$::core xMax] || $cy < [$::core yMin] || $cy > [$::core yMax]} continue
    if {[macro_under $cx $cy] ne ""} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

set grid_candidates {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set box [macro_under $x $y]
    if {$box eq ""} {
      lappend grid_candidates [list grid $x $y]
    } else {
      set moved [off_macro $x $y $box]
      if {$moved ne ""} {
        lappend grid_candidates [list moved {*}$moved]
      }
    }
  }
}
set places {}
set moved_places 0
set dropped 0
foreach candidate $grid_candidates {
  lassign $candidate rule x y
  if {$rule eq "moved"} {
    set near 0
    foreach other [concat $grid_candidates $group_places] {
      lassign $other other_rule other_x other_y
      if {$other_rule eq "moved"} continue
      if {hypot($other_x - $x, $other_y - $y) < $island_pitch * [dbu 1.0] / 2} {
        set near 1
      }
    }
    if {$near} {
      incr dropped
      continue
    }
    incr moved_places
  }
  lappend places [list $rule $x $y]
}
set grid_places [llength $places]
set places [concat $places $group_places]
puts "islands: $grid_places grid places ($columns x $rows at [format %.2f [microns $pitch_x]] x [format %.2f [microns $pitch_y]] um, $moved_places moved off a macro, $dropped dropped), $channels channels, $gaps gaps"

if {[llength $places] != [llength $top_islands]} {
  fail "[llength $places] places for [llength $top_islands] islands at the top"
}

# Unit islands at the centre of their unit's cells after global placement
foreach island $unit_islands {
  set prefix [lindex [split $island .] 0].
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string first $prefix $name] != 0 || [string match *u_spare.* $name]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    fail "no cells of unit $prefix"
  }
  lappend places [list unit [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set islands [concat $top_islands $unit_islands]

# ============================================================================
# Free sites
# ============================================================================

# Cells are packed into rows beside the place, clear of taps, macros with
# their halo and earlier islands, and fixed there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [dbu $tap_halo]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {row_y x1 x2} {
  if {[dict exists $::taken $row_y]} {
    foreach span [dict get $::taken $row_y] {
      if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
        return 0
      }
    }
  }
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 + $::halo && $bx1 - $::halo < $x2 && $row_y < $by2 + $::halo && $by1 - $::halo < $row_y + $::row_height} {
      return 0
    }
  }
  return 1
}

# Row segments by their lower edge
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

proc segment_at {row_y x1 x2} {
  if {![dict exists $::row_segments $row_y]} {
    return {}
  }
  foreach segment [dict get $::row_segments $row_y] {
    lassign $segment sx1 sx2 orient
    if {$x1 >= $sx1 && $x2 <= $sx2} {
      return $segment
    }
  }
  return {}
}

# Widths of a list of cells in row order, from a left edge on the site grid
proc row_fits {row_y left cells} {
  set x $left
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {[segment_at $row_y $x [expr {$x + $width}]] eq "" || ![span_free $row_y $x [expr {$x + $width}]]} {
      return 0
    }
    incr x $width
  }
  return 1
}

proc put_row {row_y left cells} {
  set x $left
  set orient [lindex [segment_at $row_y $left [expr {$left + 1}]] 2]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    dict lappend ::taken $row_y [list $x [expr {$x + $width}]]
    incr x $width
  }
}

proc row_width {cells} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  return $width
}

# The nearest free place for one or two rows of cells, searching outward
proc place_rows {x y rows_of_cells} {
  set widest [tcl::mathfunc::max {*}[lmap cells $rows_of_cells {row_width $cells}]]
  set origin [[lindex [$::block getRows] 0] getBBox]
  set start_left [expr {[$origin xMin] + (($x - $widest / 2 - [$origin xMin]) / $::site_width) * $::site_width}]
  set base [lsearch -sorted -integer -bisect $::row_ys $y]
  set best {}
  for {set reach 0} {$reach <= 40 && $best eq ""} {incr reach} {
    foreach row_step [list $reach [expr {-$reach}]] {
      set first [expr {$base + $row_step}]
      set last [expr {$first + [llength $rows_of_cells] - 1}]
      if {$first < 0 || $last >= [llength $::row_ys]} continue
      for {set shift 0} {$shift <= 400} {incr shift} {
        foreach sign {1 -1} {
          set left [expr {$start_left + $sign * $shift * $::site_width}]
          set fits 1
          for {set index 0} {$index < [llength $rows_of_cells]} {incr index} {
            set row_y [lindex $::row_ys [expr {$first + $index}]]
            if {![row_fits $row_y $left [lindex $rows_of_cells $index]]} {
              set fits 0
              break
            }
          }
          if {$fits} {
            set best [list $first $left]
            break
          }
        }
        if {$best ne ""} break
      }
      if {$best ne ""} break
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best first left
  for {set index 0} {$index < [llength $rows_of_cells]} {incr index} {
    put_row [lindex $::row_ys [expr {$first + $index}]] $left [lindex $rows_of_cells $index]
  }
  return 1
}

# ============================================================================
# Placement of the islands
# ============================================================================

set report [open [file join $reports islands.rpt] w]
puts $report [format "%-28s %-8s %9s %9s %9s %9s" island rule target_x target_y placed_x placed_y]
set largest_shift 0.0
foreach island $islands place $places {
  lassign $place rule x y
  set cells [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} [dict get $island_cells $island]]
  if {![place_rows $x $y [list [lrange $cells 0 6] [lrange $cells 7 end]]]} {
    fail "no free place for island $island near ([microns $x], [microns $y])"
  }
  set x1 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] xMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
  set y1 [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
  set y2 [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] yMax}]]
  set placed_x [expr {($x1 + $x2) / 2}]
  set placed_y [expr {($y1 + $y2) / 2}]
  set shift [expr {hypot($placed_x - $x, $placed_y - $y)}]
  set largest_shift [expr {max($largest_shift, $shift)}]
  puts $report [format "%-28s %-8s %9.2f %9.2f %9.2f %9.2f" $island $rule [microns $x] [microns $y] \
    [microns $placed_x] [microns $placed_y]]

  # Gates and the tie are kept by the repair; the flops still get their
  # chain and clock tree.
  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  set tie [$block findInst "$island.u_tie"]
  [[$tie findITerm L] getNet] setDoNotTouch 1
}
puts "islands: [llength $islands] islands placed, largest shift from the place [format %.2f [microns $largest_shift]] um"

# ============================================================================
# REVISION ties
# ============================================================================

# Both ties of a bit side by side where the bit's own tie was placed, the
# loaded one first, so that a metal change can move the bit's net across.
dict for {bit pair} $rev_pairs {
  set loaded {}
  set spare {}
  foreach side {hi lo} {
    set inst [dict get $pair $side]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend loaded $inst
      $net setDoNotTouch 1
      set bit_net [$net getName]
    } else {
      lappend spare $inst
    }
  }
  if {[llength $loaded] != 1} {
    fail "REVISION bit $bit has [llength $loaded] loaded ties, not 1"
  }
  lassign [[lindex $loaded 0] getLocation] x y
  if {![place_rows $x $y [list [concat $loaded $spare]]]} {
    fail "no free place for the ties of REVISION bit $bit"
  }
  foreach inst [concat $loaded $spare] {
    $inst setDoNotTouch 1
  }
  lassign [[lindex $loaded 0] getLocation] placed_x placed_y
  puts $report [format "%-28s %-8s %9.2f %9.2f %9.2f %9.2f  %s on %s" "u_regs.u_rev_id.g_bit\[$bit\]" ties \
    [microns $x] [microns $y] [microns $placed_x] [microns $placed_y] $bit_net [plain_name [lindex $loaded 0]]]
}
close $report
puts "islands: 4 REVISION tie pairs placed"

save_stage 3_2_islands
