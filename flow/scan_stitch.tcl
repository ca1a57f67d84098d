# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_place_gp
set block [ord::get_db_block]
set db    [ord::get_db]
set reports [file join $layout_dir reports]
file mkdir $reports

set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Netlist queries
# ============================================================================

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Port behind a clock net, through clock gates and single-input cells
proc clock_root {net} {
  set start $net
  if {[info exists ::root_of($start)]} {
    return $::root_of($start)
  }
  set root ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    lassign $driver kind object
    if {$kind eq "port"} {
      set root $object
      break
    }
    set inst [$object getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  set ::root_of($start) $root
  return $root
}

# Start of the data reaching a pin through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $driver
    }
    set inst [$object getInst]
    if {[$inst findITerm SI] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list logic $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Scan flops and their clocks
# ============================================================================

set flops_of [dict create]
set first_stage [dict create]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend clock_gates $inst
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists [dict create {*}$scan_chain_clocks] $root]} {
    fail "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend flops_of $root $inst
}

# A flop fed straight from a port or from a flop of the other clock is the
# first stage of a synchroniser, and no chain may end on it.
dict for {root flops} $flops_of {
  foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind object
    if {$kind eq "port" || ($kind eq "flop" && [clock_root [[$object findITerm CLK] getNet]] ne $root)} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "scan flops: [dict size $first_stage] first stages of synchronisers"

# ============================================================================
# Chains by location
# ============================================================================

# Split into parts of equal length (within one flop) by halving along the
# longer side of the spread each time.
proc split_places {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set count [llength $items]
  set left_parts [expr {$parts / 2}]
  set left_count 0
  for {set part 0} {$part < $left_parts} {incr part} {
    incr left_count [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set left [lrange $sorted 0 [expr {$left_count - 1}]]
  set right [lrange $sorted $left_count end]
  set result [split_places $left $left_parts]
  foreach group [split_places $right [expr {$parts - $left_parts}]] {
    lappend result $group
  }
  return $result
}

# Serpentine order through the part, in bands a few rows high
proc chain_order {items} {
  set band [dbu 4.32]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
set chain_index 0
foreach {root count} $scan_chain_clocks {
  if {![dict exists $flops_of $root]} {
    fail "no scan flop on $root"
  }
  set items [lmap inst [dict get $flops_of $root] {concat [list $inst] [location $inst]}]
  foreach part [split_places $items $count] {
    set order [lmap item [chain_order $part] {lindex $item 0}]
    if {[dict exists $first_stage [[lindex $order end] getName]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stage [[lindex $order $index] getName]]} break
      }
      if {$index < 0} {
        fail "chain $chain_index holds only first stages of synchronisers"
      }
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }
    lappend chains [list $chain_index $root $order]
    incr chain_index
  }
}
if {$chain_index != $scan_chains} {
  fail "$chain_index chains planned for $scan_chains scan ports"
}

# ============================================================================
# Stitching
# ============================================================================

proc remove_unloaded {inst} {
  if {[string match $::spare_pattern [$inst getName]]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return
    }
  }
  set inputs [lmap iterm [signal_inputs $inst] {$iterm getNet}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "cell"} {
      remove_unloaded [[lindex $driver 1] getInst]
    }
  }
}

set out_buffer [$db findMaster $scan_out_buffer]
set report [open [file join $reports scan_chains.rpt] w]
puts $report [format "%-6s %-6s %7s  %-48s %s" chain clock length first last]
foreach chain $chains {
  lassign $chain index root order

  # Chain input
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }

  # Scan inputs in order, each from the QN of the flop before
  set link 0
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${index}_$link"]
      $output connect $previous
    }
    incr link
  }

  # Chain output: the tie that held the port low goes
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  set old_drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  if {[llength [$out_net getITerms]] > 0} {
    set out_net [odb::dbNet_create $block "scan_out_port_$index"]
    $out_port connect $out_net
  }
  foreach inst $old_drivers {
    remove_unloaded $inst
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [location [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-6s %7d  %-48s %s" $index $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# ============================================================================
# Scan enable
# ============================================================================

# Every scan flop and every clock gate takes its test enable from scan_en
set sinks {}
set moved 0
foreach inst [concat $clock_gates [concat {*}[dict values $flops_of]]] {
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr moved
  }
  lassign [location $inst] x y
  lappend sinks [list $enable $x $y]
}
puts "scan enable: [llength $sinks] sinks, $moved reconnected"

# The placer buffered scan_en while SE and SI hung on it, and those buffers
# now drive nothing. Spare-cell islands drive nothing by design and stay.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}
set idle {}
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]]} continue
  if {[llength [signal_inputs $inst]] == 1 && [unloaded $inst]} {
    lappend idle [$inst getName]
  }
}
set removed 0
foreach name $idle {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [unloaded $inst]} {
    remove_unloaded $inst
    incr removed
  }
}
puts "scan enable: $removed idle buffers removed"

# Buffer tree by location, a level at a time, then one buffer at the root
set tree_buffer [$db findMaster $scan_buffer]
set level 0
set buffers 0
while {[llength $sinks] > 1} {
  incr level
  set parts [expr {([llength $sinks] + $scan_fanout - 1) / $scan_fanout}]
  set next {}
  set index 0
  foreach group [split_places $sinks $parts] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item pin x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $tree_buffer "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $next
}
puts "scan enable: $buffers buffers in $level levels"

global_connect
save_stage 3_3_scan_stitch
