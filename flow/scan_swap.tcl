# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  fail "port scan_en has no net"
}

# ============================================================================
# Flop swap
# ============================================================================

# The twin has two more pins, so the database cannot swap the master in place.
# Each flop is rebuilt under its own name, so the constraints still find it.
# SDFH has QN like DFFHQN, so the data keeps its polarity. SE and SI go to
# scan_en until the chains are stitched.
set swap [dict create {*}$flop_swap]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9p]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} continue
  if {![dict exists $swap $cell]} {
    if {[string match DFF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $swap $cell]_$suffix]
  if {$twin eq "NULL"} {
    fail "no master [dict get $swap $cell]_$suffix"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
  incr swapped
}
if {[llength $refused] > 0} {
  fail "[llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan swap: $swapped flops"

global_connect
save_stage 3_1_scan_swap
