# ----------------------------------------------------------------------------
# clock_registers.tcl : clock arrival and skew at every register
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) common.tcl]

set stage  $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set limit  $::env(CLOCK_SKEW_LIMIT)
load_stage $stage $corner
set ::clock_tree_built 1
load_timing $::env(REPAIR_SDC)
set_wire_rc -clock -layer $clock_wire_layer
set spef [file join $layout_dir $stage.$corner.spef]
if {![file exists $spef]} {
  fail "no parasitics $spef"
}
read_spef $spef
set block [ord::get_db_block]

# ============================================================================
# Registers and the gate above each
# ============================================================================

proc register_clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
    return ""
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getName]
}

# Walk up the clock net through buffers; a gate output ends the walk
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  fail "clock path above [$iterm getName] deeper than 64 cells"
}

# Scan and test ports are held in the functional mode and the clock ports
# feed the trees, so neither counts as a data port.
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in {test_mode clk hclk}} continue
    lappend kept $port
  }
  return $kept
}

set port_registers [dict create]
foreach pin [concat \
  [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] \
  [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if {$cut < 0} continue
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst ne "NULL" && [register_clock_pin $inst] ne ""} {
    dict set port_registers [register_clock_pin $inst] 1
  }
}

# ============================================================================
# Arrival at every register, by clock and group
# ============================================================================

set arrivals [dict create]
set missing 0
foreach inst [$block getInsts] {
  set name [register_clock_pin $inst]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} {
    incr missing
    continue
  }
  set gate [clock_gate_above [$inst findITerm CLK]]
  set group [expr {$gate eq "" ? "ungated" : "gated"}]
  set port [dict exists $port_registers $name]
  dict lappend arrivals [get_property [lindex $clocks 0] name] [list $late $name $group $port]
}
if {$missing > 0} {
  fail "$missing register clock pins have no arrival"
}
if {[dict size $arrivals] == 0} {
  fail "no clocked register"
}

# ============================================================================
# Report
# ============================================================================

set out [open [file join $layout_dir reports clock_registers_$stage.$corner.rpt] w]
puts $out "Clock arrival at every register, $corner corner after $stage, in ps (late rising arrival, derates"
puts $out "included). Skew is the largest distance of a register from the mean arrival over all registers of its"
puts $out "clock; the bound is $limit ps."
puts $out ""
puts $out [format "%-6s %-8s %9s %9s %8s %8s %8s  %s" clock group registers mean_late min_late max_late skew worst]
set failed {}
foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  set lates [lmap value $values {lindex $value 0}]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  foreach group {all ungated gated port} {
    set members [lmap value $values {
      expr {$group eq "all" || [lindex $value 2] eq $group || ($group eq "port" && [lindex $value 3]) ? $value : [continue]}
    }]
    if {[llength $members] == 0} continue
    set member_lates [lmap value $members {lindex $value 0}]
    set skew -1
    foreach value $members {
      set distance [expr {abs([lindex $value 0] - $mean)}]
      if {$distance > $skew} {
        set skew $distance
        set worst [lindex $value 1]
      }
    }
    puts $out [format "%-6s %-8s %9d %9.1f %8.1f %8.1f %8.1f  %s" $clock $group [llength $members] \
      [expr {[tcl::mathop::+ {*}$member_lates] / [llength $member_lates]}] \
      [tcl::mathfunc::min {*}$member_lates] [tcl::mathfunc::max {*}$member_lates] $skew $worst]
    if {$group eq "all" && $skew > $limit} {
      lappend failed "$clock: $worst [format %.1f $skew] ps from the mean"
    }
  }
}
puts $out ""
if {[llength $failed]} {
  puts $out "FAIL  skew above $limit ps: [join $failed {; }]"
} else {
  puts $out "PASS  every register within $limit ps of its clock's mean arrival"
}
close $out
puts "clock registers: [file join $layout_dir reports clock_registers_$stage.$corner.rpt]"
if {[llength $failed]} {
  fail "skew above $limit ps: [join $failed {; }]"
}
