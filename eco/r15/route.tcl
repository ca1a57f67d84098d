# ----------------------------------------------------------------------------
# route.tcl : routes of the edited nets, other wiring held
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) common.tcl]

# A scratch session from the DEF: its result is read back by the splice
load_kit
read_def [file join $layout_dir 5_1_edit.def]
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports [file join $layout_dir reports]
set scratch [file join $layout_dir scratch]
file mkdir $scratch

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_names {path} {
  set names {}
  if {![file exists $path]} {
    return $names
  }
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex [split $line] 0]
  }
  close $file
  return $names
}

set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

# Edited nets from the edit stage, and the held nets that must give way
set edited   [read_names [file join $layout_dir edited_nets.txt]]
set released [read_names $::env(R15_RELEASED)]
set to_route [dict create]
foreach name [concat $edited $released] {
  if {![dict exists $net_by_name $name]} {
    fail "no net $name in the edited layout"
  }
  dict set to_route $name [dict get $net_by_name $name]
}
puts "route: [llength $edited] edited nets, [llength $released] released"

# Origin of a via from its own boxes, for shapes that give only the bounds
set via_origin [dict create]

proc via_offset {via} {
  set key "[$via getName] [$via getObjectType]"
  if {![dict exists $::via_origin $key]} {
    set x {}
    set y {}
    foreach box [$via getBoxes] {
      lappend x [$box xMin]
      lappend y [$box yMin]
    }
    dict set ::via_origin $key [list [tcl::mathfunc::min {*}$x] [tcl::mathfunc::min {*}$y]]
  }
  return [dict get $::via_origin $key]
}

# ============================================================================
# Pin access of the edited pins against the wiring held
# ============================================================================

# Spare outputs and the unused TIEHI had no net in the base, so other wires
# may cover their access points. A V1 via may land where an M2 track crosses
# a pin; it is free when no other net's M1, V1 or M2 lies within spacing of
# its pads and cut. Where no landing of a pin is free, the nets on the one
# with the fewest are released and routed again.
set m1 [$tech findLayer M1]
set v1 [$tech findLayer V1]
set m2 [$tech findLayer M2]
set access_via [$tech findVia VIA12]
set landing [dict create]
foreach box [$access_via getBoxes] {
  set layer [[$box getTechLayer] getName]
  set bloat [[$box getTechLayer] getSpacing]
  dict set landing $layer [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
    [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
}
set tracks [[$block findTrackGrid $m2] getGridY]

proc pin_boxes {iterm layer} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      switch -- [$inst getOrient] {
        R0   { lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
        MX   { lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
        MY   { lappend boxes [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
        R180 { lappend boxes [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
        default { fail "[$inst getName] has orientation [$inst getOrient]" }
      }
    }
  }
  return $boxes
}

# Landings: the middle of each M1 pin shape on every M2 track that leaves
# the M1 pad inside the shape
set landings {}
set pin_names {}
set window {1e12 1e12 -1e12 -1e12}
dict for {name net} $to_route {
  foreach iterm [$net getITerms] {
    set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    lappend pin_names $pin
    lassign [lindex [dict get $landing M1] 0] pad_y1
    set pad [dict get $landing M1]
    set pad_below [expr {-[lindex $pad 1] - [$m1 getSpacing]}]
    set pad_above [expr {[lindex $pad 3] - [$m1 getSpacing]}]
    set count 0
    foreach box [pin_boxes $iterm $m1] {
      lassign $box x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      foreach y $tracks {
        if {$y - $pad_below < $y1 || $y + $pad_above > $y2} continue
        lappend landings [list $pin $net $x $y]
        incr count
        set window [list [expr {min([lindex $window 0], $x - 100)}] [expr {min([lindex $window 1], $y - 100)}] \
          [expr {max([lindex $window 2], $x + 100)}] [expr {max([lindex $window 3], $y + 100)}]]
      }
    }
    if {$count == 0} {
      fail "$pin has no M2 track across its M1 shape"
    }
  }
}

# Self-test: an M2 shape of a net of its own over every landing of one pin
if {[info exists ::env(R15_ACCESS_SELFTEST)]} {
  set target $::env(R15_ACCESS_SELFTEST)
  set blocker [odb::dbNet_create $block access_selftest_block]
  $blocker setSpecial
  set swire [odb::dbSWire_create $blocker ROUTED]
  set covered 0
  foreach item $landings {
    lassign $item pin net x y
    if {$pin ne $target} continue
    odb::dbSBox_create $swire $m2 [expr {$x - 60}] [expr {$y - 20}] [expr {$x + 60}] [expr {$y + 20}] NONE
    incr covered
  }
  if {$covered == 0} {
    fail "self-test pin $target has no landing"
  }
  puts "route: self-test, $covered landings of $target covered by access_selftest_block"
}

# Shapes of other nets near a landing
set blockers [dict create]
proc near_landing {net layer x1 y1 x2 y2} {
  lassign $::window wx1 wy1 wx2 wy2
  if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} return
  set layer_name [$layer getName]
  if {![dict exists $::landing $layer_name]} return
  lassign [dict get $::landing $layer_name] px1 py1 px2 py2
  set index 0
  foreach item $::landings {
    lassign $item pin pin_net x y
    if {$net ne $pin_net && $x1 < $x + $px2 && $x2 > $x + $px1 && $y1 < $y + $py2 && $y2 > $y + $py1} {
      dict lappend ::blockers $index [plain [$net getName]]
    }
    incr index
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [via_offset $via] dx dy
          set vx [expr {[$box xMin] - $dx}]
          set vy [expr {[$box yMin] - $dy}]
          foreach via_box [$via getBoxes] {
            near_landing $net [$via_box getTechLayer] [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
              [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]
          }
        } else {
          near_landing $net [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lassign [via_offset $via] dx dy
      set vx [expr {[$shape xMin] - $dx}]
      set vy [expr {[$shape yMin] - $dy}]
      foreach via_box [$via getBoxes] {
        near_landing $net [$via_box getTechLayer] [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
          [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]
      }
    } else {
      near_landing $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Free landings by pin, and the nets to release where a pin has none
set access_report [expr {[info exists ::env(R15_ACCESS_SELFTEST)] ? "pin_access_selftest.rpt" : "pin_access.rpt"}]
set access [open [file join $reports $access_report] w]
puts $access [format "%-44s %-22s %9s %5s  %s" pin net landings free "released"]
set release {}
set blocked_pins 0
set blocked_names {}
foreach pin [lsort -unique $pin_names] {
  set total 0
  set free 0
  set fewest {}
  set fewest_count 1000000
  set index 0
  foreach item $landings {
    lassign $item landing_pin net
    if {$landing_pin eq $pin} {
      incr total
      set names [expr {[dict exists $blockers $index] ? [lsort -unique [dict get $blockers $index]] : {}}]
      if {[llength $names] == 0} {
        incr free
      } elseif {[llength $names] < $fewest_count} {
        set fewest $names
        set fewest_count [llength $names]
      }
      set pin_net [plain [$net getName]]
    }
    incr index
  }
  set released_here {}
  if {$free == 0} {
    lappend blocked_names $pin
    incr blocked_pins
    set released_here $fewest
    lappend release {*}$fewest
  }
  puts $access [format "%-44s %-22s %9d %5d  %s" $pin $pin_net $total $free [join $released_here { }]]
}
set release [lsort -unique $release]
puts $access ""
puts $access "pins [llength [lsort -unique $pin_names]], pins without a free landing $blocked_pins, nets released [llength $release]"
close $access
puts "route: [llength [lsort -unique $pin_names]] pins checked, $blocked_pins without a free landing, [llength $release] nets to release"

if {[info exists ::env(R15_ACCESS_SELFTEST)]} {
  if {[lsearch -exact $blocked_names $::env(R15_ACCESS_SELFTEST)] >= 0 && $release eq "access_selftest_block"} {
    puts "route: self-test PASS, $::env(R15_ACCESS_SELFTEST) found without a free landing and the planted net released"
    exit 0
  }
  fail "self-test: the blocked pin was not found (pins without a free landing $blocked_pins, release {$release})"
}

# The release list of the run is the committed one: a difference stops the
# stage, so that what is routed again is always reviewed and counted.
if {[lsort $release] ne [lsort $released]} {
  fail "pin access asks to release {[join $release { }]}, the release list has {[join $released { }]}"
}

# Released nets lose their wire here and in the splice
foreach name $released {
  set net [dict get $to_route $name]
  if {[$net getWire] eq "NULL"} {
    fail "released net $name has no wire"
  }
  odb::dbWire_destroy [$net getWire]
}

# ============================================================================
# Held wiring
# ============================================================================

# Every other routed net becomes special, with its shapes as special wires,
# so that the router neither moves it nor routes it again.
set held 0
set held_shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [plain [$net getName]]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "[$net getName] has a via that is not the technology's"
      }
      lassign [via_offset $via] dx dy
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, $held_shapes shapes"

# ============================================================================
# Routes
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $reports route_drc.rpt] -verbose 1 {*}[tool_options detailed_route]

write_def [file join $scratch routed.def]
