# ----------------------------------------------------------------------------
# clock_ports.tcl : clock arrival and skew at the port registers
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) common.tcl]

set stage  $::env(CLOCK_PORTS_STAGE)
set corner $::env(CLOCK_PORTS_CORNER)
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
# Registers behind the data ports
# ============================================================================

# Scan and test ports are held in the functional mode and the clock ports
# feed the trees, so neither counts.
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in {test_mode clk hclk}} continue
    lappend kept $port
  }
  return $kept
}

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

set port_registers [dict create]
set reached [concat \
  [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] \
  [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat]]
set unmatched 0
foreach pin $reached {
  set name [get_full_name $pin]
  set cut [string last / $name]
  if {$cut < 0} continue
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    incr unmatched
    continue
  }
  set name [register_clock_pin $inst]
  if {$name ne ""} {
    dict set port_registers $name 1
  }
}
if {$unmatched > 0} {
  fail "$unmatched pins reached from the ports name no instance"
}
if {[dict size $port_registers] == 0} {
  fail "no register reached from a data port"
}

# ============================================================================
# Arrival at every register, by clock
# ============================================================================

set arrivals [dict create]
foreach inst [$block getInsts] {
  set name [register_clock_pin $inst]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set late [get_property $pin arrival_max_rise]
  if {$late eq ""} continue
  dict lappend arrivals [get_property [lindex $clocks 0] name] [list $late $name]
}

# ============================================================================
# Report
# ============================================================================

set out [open [file join $layout_dir reports clock_ports_$stage.$corner.rpt] w]
puts $out "Clock arrival at the registers that data ports feed or are fed by, $corner corner after $stage, in ps"
puts $out "(late rising arrival, derates included). Port skew is the largest distance of a port register from"
puts $out "the mean arrival over all registers of its clock."
puts $out ""
puts $out [format "%-6s %9s %6s %9s %8s %8s %9s  %s" clock registers ports mean_late min_late max_late port_skew worst]
foreach clock [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $clock]
  set lates [lmap value $values {lindex $value 0}]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set ports [lmap value $values {expr {[dict exists $port_registers [lindex $value 1]] ? $value : [continue]}}]
  if {[llength $ports] == 0} {
    puts $out [format "%-6s %9d %6d %9.1f %8s %8s %9s  %s" $clock [llength $values] 0 $mean - - - -]
    continue
  }
  set port_lates [lmap value $ports {lindex $value 0}]
  set skew -1
  foreach value $ports {
    set distance [expr {abs([lindex $value 0] - $mean)}]
    if {$distance > $skew} {
      set skew $distance
      set worst [lindex $value 1]
    }
  }
  puts $out [format "%-6s %9d %6d %9.1f %8.1f %8.1f %9.1f  %s" $clock [llength $values] [llength $ports] $mean \
    [tcl::mathfunc::min {*}$port_lates] [tcl::mathfunc::max {*}$port_lates] $skew $worst]
}
close $out
puts "clock ports: [file join $layout_dir reports clock_ports_$stage.$corner.rpt]"
