# ----------------------------------------------------------------------------
# scan_order.tcl : scan links ordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the trees stand and before timing repair. Each
# chain keeps its flops, its ports and its length; only the order within it
# changes. A link between flops on one leaf net shares the whole clock path,
# so it loses nothing to the derates and needs no hold buffer. The leaves of
# a chain follow the tree depth first, and siblings the later clock first,
# so that a link across leaves captures on a clock no later than its launch.

proc order_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list cell $iterm]
    }
  }
  return {}
}

proc order_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Nets from the clock port down to a leaf net, through buffers and gates
proc order_ancestors {net} {
  set path [list [$net getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [order_driver $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} break
    set inst [[lindex $driver 1] getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set net [$gate_clock getNet]
    } else {
      set input [order_single_input $inst]
      if {$input eq ""} break
      set net [$input getNet]
    }
    if {$net eq "NULL"} break
    set path [linsert $path 0 [$net getName]]
  }
  return $path
}

# Flop or port behind a scan input, through buffers
proc order_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [order_driver $net]
    if {$driver eq ""} {
      return {}
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return [list port $object]
    }
    set inst [$object getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    set input [order_single_input $inst]
    if {$input eq ""} {
      return {}
    }
    lappend ::order_link_buffers $inst
    set net [$input getNet]
  }
  return {}
}

proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest neighbour through the flops of one leaf, from a point
proc order_path {insts x y} {
  set left $insts
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [order_centre $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    set left [lreplace $left $best $best]
    lassign [order_centre $inst] x y
  }
  return $order
}

proc order_scan_chains {report_path} {
  set block [ord::get_db_block]
  set ::order_link_buffers {}

  # Chains as stitched: each scan port's flops from its input to its output
  set next_of [dict create]
  set head_of [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    lappend flops $inst
    set source [order_source [$scan_in getNet]]
    lassign $source kind object
    if {$kind eq "flop"} {
      dict set next_of [$object getName] $inst
    } elseif {$kind eq "port"} {
      dict set head_of [$object getName] $inst
    } else {
      fail "scan order: no flop or port behind [$inst getName]/SI"
    }
  }

  # Synchroniser first stages may not end a chain
  set first_stage [dict create]
  foreach inst $flops {
    set source [order_source [[$inst findITerm D] getNet]]
    lassign $source kind object
    if {$kind eq "port"} {
      dict set first_stage [$inst getName] 1
    } elseif {$kind eq "flop"} {
      set root_a [lindex [order_ancestors [[$inst findITerm CLK] getNet]] 0]
      set root_b [lindex [order_ancestors [[$object findITerm CLK] getNet]] 0]
      if {$root_a ne $root_b} {
        dict set first_stage [$inst getName] 1
      }
    }
  }

  set report [open $report_path w]
  puts $report [format "%-6s %-6s %7s  %-48s %s" chain clock length first last]
  set total_before 0
  set total_after 0
  set chain_count 0
  foreach port_name [lsort -dictionary [dict keys $head_of]] {
    if {![regexp {^scan_in\[(\d+)\]$} $port_name -> index]} {
      fail "scan order: chain starts at port $port_name"
    }
    set order {}
    set inst [dict get $head_of $port_name]
    while {1} {
      lappend order $inst
      if {![dict exists $next_of [$inst getName]]} break
      set inst [dict get $next_of [$inst getName]]
      if {[llength $order] > [llength $flops]} {
        fail "scan order: chain $index loops"
      }
    }
    set head_net [[[lindex $order 0] findITerm SI] getNet]
    set out_buffer [$block findInst "scan_out_buffer_$index"]
    if {$out_buffer eq "NULL"} {
      fail "scan order: no scan_out_buffer_$index"
    }

    # Leaves of the chain in tree order, siblings by later clock first
    set leaves [dict create]
    foreach inst $order {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf insts} $leaves {
      set path [order_ancestors [$block findNet $leaf]]
      set arrival [get_property [get_pins [[lindex $insts 0] getName]/CLK] arrival_max_rise]
      lappend keyed [list [join [lrange $path 0 end-1] " "] [expr {-$arrival}] $leaf]
    }
    # lsort is a merge sort, so the second sort keeps the first within a parent
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -dictionary -index 0 $keyed]

    # Flops of each leaf by nearest neighbour from the end of the last leaf
    lassign [order_centre [lindex $order 0]] x y
    set new_order {}
    foreach entry $keyed {
      set part [order_path [dict get $leaves [lindex $entry 2]] $x $y]
      lappend new_order {*}$part
      lassign [order_centre [lindex $part end]] x y
    }
    if {[dict exists $first_stage [[lindex $new_order end] getName]]} {
      for {set at [expr {[llength $new_order] - 2}]} {$at >= 0} {incr at -1} {
        if {![dict exists $first_stage [[lindex $new_order $at] getName]]} break
      }
      if {$at < 0} {
        fail "scan order: chain $index holds only first stages of synchronisers"
      }
      set moved [lindex $new_order $at]
      set new_order [lreplace $new_order $at $at]
      lappend new_order $moved
    }
    if {[llength $new_order] != [llength $order]} {
      fail "scan order: chain $index has [llength $order] flops before and [llength $new_order] after"
    }

    # Links across leaves before and after
    set across_before 0
    set across_after 0
    foreach {list counter} [list $order across_before $new_order across_after] {
      set previous ""
      foreach inst $list {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }
    incr total_before $across_before
    incr total_after $across_after

    # Links again: the head net to the first flop, each QN to the next SI,
    # the last QN to the output buffer
    set previous $head_net
    foreach inst $new_order {
      set scan_in [$inst findITerm SI]
      $scan_in disconnect
      $scan_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_order_${index}_[llength $new_order]_[$inst getId]"]
        $output connect $previous
      }
    }
    set buffer_input [$out_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous

    set clock [lindex [order_ancestors [[[lindex $new_order 0] findITerm CLK] getNet]] 0]
    puts $report [format "%-6d %-6s %7d  %-48s %s" $index $clock [llength $new_order] \
      [[lindex $new_order 0] getName] [[lindex $new_order end] getName]]
    puts [format "scan order: chain %2d, %4d flops on %3d leaves, links across leaves %4d before, %4d after" \
      $index [llength $new_order] [dict size $leaves] $across_before $across_after]
    incr chain_count
  }
  close $report

  # Buffers that fed a scan input from a flop and now drive nothing
  set removed 0
  foreach inst [lsort -unique $::order_link_buffers] {
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "scan order: $removed buffers of the old links removed"
  puts "scan order: $chain_count chains, links across leaves $total_before before, $total_after after"
}
