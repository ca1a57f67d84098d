# ----------------------------------------------------------------------------
# eco_apply.tcl : logic patch, placement and scan links of the ECO
# ----------------------------------------------------------------------------
#
# Environment: R13_START (the 1.0 final database), R13_PATCH (the patch that
# eco_patch.py writes), R13_SCAN_REPORT (the chains of 1.0), R13_HOLD_TARGET
# (the flow's hold target unless set).

source [file join [file dirname [info script]] .. .. flow common.tcl]

set reports [file join $layout_dir reports]
file mkdir $reports
set target $eco_hold_margin
if {[info exists ::env(R13_HOLD_TARGET)]} {
  set target $::env(R13_HOLD_TARGET)
}

load_kit $corners
read_db $::env(R13_START)
set ::clock_tree_built 1
load_timing $::env(REPAIR_SDC)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $macro_cross_layer 0
set_global_routing_layer_adjustment $pin_layer_h 0

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Start state
# ============================================================================

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set inst_before [dict create]
set fill_before [dict create]
foreach inst [$block getInsts] {
  set state [inst_state $inst]
  if {[lindex $state 0] in $fill_cells} {
    dict set fill_before [$inst getName] $state
  } else {
    dict set inst_before [$inst getName] $state
  }
}
set net_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set net_before [$net getName] [net_state $net]
}

# Fill comes out while the new cells are placed. Each fill cell that no new
# cell overlaps goes back under its own name and place afterwards.
foreach name [dict keys $fill_before] {
  odb::dbInst_destroy [$block findInst $name]
}

global_route -start_incremental

# ============================================================================
# Logic patch
# ============================================================================

set new_cells {}
set deferred  {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "cell $name not found"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "net $name not found"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc pin_net {reference} {
  lassign $reference kind value
  switch -- $kind {
    db       { return [find_net $value] }
    new      { return [new_net $value] }
    clock_of { return [[[find_inst $value] findITerm CLK] getNet] }
    default  { fail "no net for $reference" }
  }
}

# The database keeps the brackets of a register's name escaped, as the DEF
# and the netlist write them, or the extracted nets lose those pins
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc eco_cell {name master_name} {
  set name [db_name $name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "cell $name is in the database already"
  }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

proc eco_pin {name pin kind value} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  if {$kind in {scan_enable_of stitch}} {
    lappend ::deferred [list $name $pin $kind $value]
    return
  }
  $iterm connect [pin_net [list $kind $value]]
}

# The old net of a point loses this load, and its cone is swept below
set swept_roots {}
proc eco_reconnect {name pin old_net kind value} {
  if {$name eq ""} {
    fail "a port point needs a driver cell in the patch"
  }
  set iterm [[find_inst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    fail "$name/$pin is on [[$iterm getNet] getName], not on $old_net"
  }
  $iterm disconnect
  $iterm connect [pin_net [list $kind $value]]
  lappend ::swept_roots $old_net
}

source $::env(R13_PATCH)
puts "eco: [llength $new_cells] cells added from the patch"

# ============================================================================
# Sweep
# ============================================================================

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} [$master getName]]
}

set swept {}
proc sweep_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_register $driver]} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} return
      }
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::swept [$driver getName]
  foreach iterm [$driver getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    sweep_net $input
  }
}

foreach name [lsort -unique $swept_roots] {
  sweep_net [$block findNet $name]
}
puts "eco: [llength $swept] cells swept: [lsort $swept]"

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the centre of the placed cells on its nets, the
# clock and scan enable left out, and the legaliser moves it to free sites
proc centre_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc place_new {cells} {
  set pending $cells
  for {set round 0} {$round < 10 && [llength $pending] > 0} {incr round} {
    set left {}
    foreach inst $pending {
      set centre [centre_of $inst]
      if {$centre eq {}} {
        lappend left $inst
        continue
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
    set pending $left
  }
  if {[llength $pending] > 0} {
    fail "[llength $pending] new cells have no placed neighbour"
  }
}

proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::inst_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

place_new $new_cells
legalise

# ============================================================================
# Scan chains
# ============================================================================

# Chains traced back from each scan output to its scan input, across port,
# hold and inverting buffers on the links
proc chain_order {index} {
  set block [ord::get_db_block]
  set start [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set order {}
  for {set step 0} {$net ne $start} {incr step} {
    if {$net eq "NULL" || $step > 100000} {
      fail "chain $index does not reach scan_in\[$index\]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "chain $index: net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm SI] ne "NULL"} {
      set order [linsert $order 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      fail "chain $index: net [$net getName] is driven by $master [$driver getName]"
    }
  }
  return $order
}

proc clock_of_chain {index} {
  set total 0
  foreach {clock count} $::scan_chain_clocks {
    incr total $count
    if {$index < $total} {
      return $clock
    }
  }
  fail "chain $index has no clock in the plan"
}

set chains [dict create]
set lengths [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
  dict set chains $index [chain_order $index]
  dict set lengths $index [llength [dict get $chains $index]]
}
puts "eco: chain lengths of the start [dict values $lengths]"

# The new flops go to the clk chains so that all stay within one flop of each
# other: the longest chains take the larger share
set flops {}
foreach inst $new_cells {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set clk_chains {}
set total [llength $flops]
foreach index [dict keys $chains] {
  if {[clock_of_chain $index] eq "clk"} {
    lappend clk_chains $index
    incr total [dict get $lengths $index]
  }
}
set low   [expr {$total / [llength $clk_chains]}]
set high  [expr {$total % [llength $clk_chains]}]
set quota [dict create]
set ranked [lsort -command {apply {{a b} {
  set difference [expr {[dict get $::lengths $b] - [dict get $::lengths $a]}]
  expr {$difference != 0 ? $difference : $a - $b}
}}} $clk_chains]
foreach index $ranked {
  set final [expr {$high > 0 ? $low + 1 : $low}]
  if {$high > 0} {
    incr high -1
  }
  set share [expr {$final - [dict get $lengths $index]}]
  if {$share < 0} {
    fail "chain $index is longer than the new share allows"
  }
  dict set quota $index $share
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cost of a flop in a chain: the wire added at its best link, ports left out
proc best_link {flop order} {
  set best {}
  for {set link 0} {$link < [llength $order] - 1} {incr link} {
    set a [lindex $order $link]
    set b [lindex $order [expr {$link + 1}]]
    set cost [expr {[distance $a $flop] + [distance $flop $b] - [distance $a $b]}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $link $cost]
    }
  }
  return $best
}

set pairs {}
foreach flop $flops {
  foreach index $clk_chains {
    if {[dict get $quota $index] == 0} continue
    lassign [best_link $flop [dict get $chains $index]] link cost
    lappend pairs [list $cost [$flop getName] $index]
  }
}
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair cost name index
  if {[dict exists $assigned $name] || [dict get $quota $index] == 0} continue
  dict set assigned $name $index
  dict incr quota $index -1
}
if {[dict size $assigned] != [llength $flops]} {
  fail "[expr {[llength $flops] - [dict size $assigned]}] new flops have no chain"
}

# Insertion ahead of B: the net on B's SI goes on to the new SI, with any
# hold buffer of the old link, and B's SI takes the new flop's QN
set scan_links {}
foreach flop $flops {
  set index [dict get $assigned [$flop getName]]
  set order [dict get $chains $index]
  lassign [best_link $flop $order] link cost
  set a [lindex $order $link]
  set b [lindex $order [expr {$link + 1}]]
  set b_si  [$b findITerm SI]
  set b_net [$b_si getNet]
  $b_si disconnect
  [$flop findITerm SI] connect $b_net
  set flop_net [[$flop findITerm QN] getNet]
  if {$flop_net eq "NULL"} {
    fail "[$flop getName] has no QN net"
  }
  $b_si connect $flop_net
  dict set chains $index [linsert $order [expr {$link + 1}] $flop]
  lappend scan_links [list [$flop getName] SI] [list [$b getName] SI]
}

# Scan enable from the nearest tree net with a free load
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $inst_before [$inst getName]]} continue
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
  set net [$se getNet]
  if {[dict exists $enable_nets [$net getName]]} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$driver eq ""} continue
  dict set enable_nets [$net getName] [list $net $driver]
}
foreach flop $flops {
  set best {}
  dict for {name entry} $enable_nets {
    lassign $entry net driver
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads >= $scan_fanout} continue
    set cost [distance $driver $flop]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  if {$best eq {}} {
    fail "no scan enable net with a free load for [$flop getName]"
  }
  [$flop findITerm SE] connect [lindex $best 0]
}

set report [open [file join $reports scan_chains.rpt] w]
puts $report [format "%-6s %-6s %7s  %-48s %s" chain clock length first last]
dict for {index order} $chains {
  set traced [chain_order $index]
  if {[llength $traced] != [llength $order]} {
    fail "chain $index traces [llength $traced] flops, [llength $order] expected"
  }
  set first [string map {[ \\[ ] \\]} [[lindex $traced 0] getName]]
  set last  [string map {[ \\[ ] \\]} [[lindex $traced end] getName]]
  puts $report [format "%-6s %-6s %7d  %-48s %s" $index [clock_of_chain $index] [llength $traced] $first $last]
}
close $report
set shares {}
foreach index $clk_chains {
  lappend shares "$index:+[expr {[llength [dict get $chains $index]] - [dict get $lengths $index]}]"
}
puts "eco: new flops in chains $shares"

# ============================================================================
# Global routes of the changed nets
# ============================================================================

proc changed_nets {} {
  set moved [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::inst_before $name] || [dict get $::inst_before $name] ne [inst_state $inst]} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $::net_before $name] || [dict get $::net_before $name] ne [net_state $net]}]
    if {!$redo} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set redo 1
          break
        }
      }
    }
    if {$redo} {
      lappend changed $net
    }
  }
  return $changed
}

proc reroute {label} {
  set touched 0
  foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  global_connect
  set report [file join $::reports congestion_eco_r13_$label.rpt]
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report
  puts "eco: $label, wires of $touched nets removed before global routing"
}

reroute patch

# ============================================================================
# Timing of the new cells at global route
# ============================================================================

proc sta_pin {inst pin} {
  set found [get_pins -quiet "[db_name $inst]/$pin"]
  if {[llength $found] != 1} {
    fail "pin $inst/$pin not found for timing"
  }
  return $found
}

proc pin_slack {pin delay corner} {
  set ends [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1 \
              -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    return untimed
  }
  return [get_property [lindex $ends 0] slack]
}

# Endpoints whose paths the ECO made: the D and SI pins of the new flops, the
# changed points, and the scan inputs after each new flop
set endpoints {}
foreach inst $flops {
  lappend endpoints [list [$inst getName] D] [list [$inst getName] SI]
}
foreach {name pin} [concat {*}$scan_links] {
  lappend endpoints [list $name $pin]
}
foreach name {u_select.res_data[61]$_DFFE_PP_ u_select.res_data[62]$_DFFE_PP_ u_select.res_data[63]$_DFFE_PP_} {
  lappend endpoints [list $name D]
}
set endpoints [lsort -unique $endpoints]

proc endpoint_report {label} {
  estimate_parasitics -global_routing
  set out [open [file join $::reports eco_r13_timing_$label.rpt] w]
  puts $out [format "%-52s %-3s %10s %10s %10s %10s" endpoint pin setup_ss setup_ff hold_ss hold_ff]
  set short {}
  set worst_setup 1e9
  set worst_hold 1e9
  foreach endpoint $::endpoints {
    lassign $endpoint name pin
    set sta [sta_pin $name $pin]
    set row {}
    foreach {delay corner} {max slow max fast min slow min fast} {
      set slack [pin_slack $sta $delay $corner]
      if {$slack eq "untimed"} {
        fail "$name/$pin has no $delay check at $corner"
      }
      lappend row $slack
    }
    lassign $row setup_ss setup_ff hold_ss hold_ff
    puts $out [format "%-52s %-3s %10.1f %10.1f %10.1f %10.1f" $name $pin {*}$row]
    set hold [expr {min($hold_ss, $hold_ff)}]
    set worst_setup [expr {min($worst_setup, $setup_ss, $setup_ff)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    if {$hold < $::target} {
      lappend short [list $name $pin $hold]
    }
  }
  close $out
  set ::worst_new_setup $worst_setup
  puts [format "eco: %s, new endpoints setup %.1f ps, hold %.1f ps, %d under the hold target of %s ps" \
    $label $worst_setup $worst_hold [llength $short] $::target]
  puts [format "eco: %s, whole design setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  return $short
}

set short [endpoint_report patch]

# ============================================================================
# Setup repair of the new cells
# ============================================================================

# The copied selection of the counts hangs on the late res_ready decode, as
# bits 60:0 do, but comes from synthesis in RVT. Every start cell and net is
# held, so the repair can only size, swap and buffer what the ECO added.
proc hold_start {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::inst_before [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::net_before [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch $flag
    }
  }
}

set setup_target 20
if {$worst_new_setup < $setup_target} {
  global_route -start_incremental
  hold_start 1
  repair_timing -setup -setup_margin $setup_target -skip_gate_cloning
  hold_start 0
  legalise
  reroute setup
  set short [endpoint_report setup]
}

# ============================================================================
# Hold padding
# ============================================================================

# Delay cells go on the short endpoint's own pin, never on a shared net, and
# are legalised with every start cell locked
set delay_cell       BUFx2_ASAP7_75t_R
set delay_per_buffer 12.0
set pads 0
for {set round 0} {$round < 3 && [llength $short] > 0} {incr round} {
  global_route -start_incremental
  foreach endpoint $short {
    lassign $endpoint name pin hold
    lassign [[find_inst $name] getLocation] x y
    set count [expr {max(1, int(ceil(($target - $hold) / $delay_per_buffer)))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set pad_name eco_r13_hold_$pads
      insert_buffer -buffer_cell $delay_cell -load_pins [list "[db_name $name]/$pin"] \
        -buffer_name $pad_name -net_name ${pad_name}_net -location [list [microns $x] [microns $y]]
      incr pads
    }
  }
  legalise
  reroute hold_$round
  set short [endpoint_report hold_$round]
}
if {[llength $short] > 0} {
  fail "[llength $short] new endpoints stay under the hold target: $short"
}
puts "eco: $pads delay cells added for hold"

# ============================================================================
# Fill
# ============================================================================

set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $inst_before [$inst getName]]} {
    lappend boxes [$inst getBBox]
  }
}
set restored 0
set removed_fill {}
dict for {name state} $fill_before {
  lassign $state master_name x y orient
  set master [$db findMaster $master_name]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    if {$x < [$box xMax] && $x2 > [$box xMin] && $y < [$box yMax] && $y2 > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
global_connect
check_placement -verbose

# ============================================================================
# Counts
# ============================================================================

set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fill_before $name]} continue
  if {![dict exists $inst_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $inst_before $name] master x y orient
  lassign [inst_state $inst] now_master now_x now_y now_orient
  if {$master ne $now_master} {
    lappend resized $name
  }
  if {$x != $now_x || $y != $now_y || $orient ne $now_orient} {
    lappend moved $name
  }
}
set out [open [file join $reports eco_r13_cells.rpt] w]
puts $out "# cells of the ECO against the start database"
foreach {label names} [list added $added swept $swept fill_removed $removed_fill resized $resized moved $moved] {
  puts $out [format "%-13s %5d" $label [llength $names]]
}
foreach {label names} [list swept $swept fill_removed $removed_fill resized $resized moved $moved] {
  foreach name [lsort $names] {
    puts $out "$label $name"
  }
}
close $out
puts "eco: cells added [llength $added], swept [llength $swept], fill removed [llength $removed_fill] of\
  [dict size $fill_before], resized [llength $resized], moved [llength $moved]"

save_stage 5_1_eco
