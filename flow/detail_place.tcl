# ----------------------------------------------------------------------------
# detail_place.tcl : port buffers, electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_scan_stitch
load_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -buffer_cell $port_buffer

proc is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "CORE" && [regexp {^BUF} [$master getName]]}]
}

# buffer_ports leaves out inputs under case analysis (test_mode, scan_en in
# the functional constraints), which still switch in the other mode, so each
# port that still meets logic gets its buffer here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {$name in $clock_ports} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [is_buffer [lindex $loads 0]])} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_in_buf_$added -net_name port_in_net_$added
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {$driver eq "" || ([is_buffer $driver] && [llength $loads] == 0)} continue
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_out_buf_$added -net_name port_out_net_$added
  } else {
    continue
  }
  incr added
}
puts "detail place: $added ports buffered beside buffer_ports"

# ============================================================================
# Repair and legal placement
# ============================================================================

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 3_4_place_dp
