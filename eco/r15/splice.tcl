# ----------------------------------------------------------------------------
# splice.tcl : routes of the edited nets into the database
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) common.tcl]

load_kit
read_db [file join $layout_dir 5_1_edit.odb]
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc plain {name} {
  return [string map {\\ {}} $name]
}

set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

# Wires from the scratch session, as path, point, via and rect operations
set file [open $::env(R15_WIRES)]
set encoder ""
set nets 0
while {[gets $file line] >= 0} {
  set operation [lindex $line 0]
  switch -- $operation {
    net {
      if {$encoder ne ""} {
        $encoder end
      }
      set name [lindex $line 1]
      if {![dict exists $net_by_name $name]} {
        fail "no net $name in the edited database"
      }
      set net [dict get $net_by_name $name]
      if {[$net isSpecial]} {
        fail "$name is special"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      incr nets
    }
    path {
      set layer [$tech findLayer [lindex $line 1]]
      if {$layer eq "NULL"} {
        fail "no layer [lindex $line 1]"
      }
      $encoder newPath $layer ROUTED
    }
    point {
      $encoder addPoint {*}[lrange $line 1 end]
    }
    via {
      set via [$tech findVia [lindex $line 1]]
      if {$via eq "NULL"} {
        fail "no technology via [lindex $line 1]"
      }
      $encoder addTechVia $via
    }
    rect {
      $encoder addRect {*}[lrange $line 1 end]
    }
    default {
      fail "unknown wire operation: $line"
    }
  }
}
if {$encoder ne ""} {
  $encoder end
}
close $file
puts "splice: $nets nets wired from the scratch routes"

# Every net with pins on more than one terminal must now have a wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [plain [$net getName]]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}

save_stage 5_3_eco
