# ----------------------------------------------------------------------------
# floorplan_drop.tcl : static drop of the grid with the 2.1 power
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The flow's thread count would override the command line's
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

if {![info exists ::env(DROP_POWER_TABLE)]} {
  fail "DROP_POWER_TABLE is not set"
}
set power_table $::env(DROP_POWER_TABLE)
foreach path [list $power_table [file join $layout_dir 2_pdn.odb]] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

load_stage 2_pdn
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Sign-off conditions
# ============================================================================

# Typical corner, as the sign-off analyses the drop
set drop_supply_volts 0.7
set limit_mv [expr {$drop_supply_volts * $ir_limit_pct * 10.0}]

# Sign-off over this estimate on the 1.4 floorplan and grid, on VDD, the
# worse rail (11.534 mV against 9.494 mV). The target leaves that much room
# under the limit on both rails.
set drop_margin 1.215
set target_mv [expr {$limit_mv / $drop_margin}]

# Ohms per square, and per cut on the via layers, as the sign-off sets them.
# The kit's LEF carries no resistance.
set sheet_ohms {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401  V9 6.3   Pad 0.401
}
dict for {layer ohms} $sheet_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# The solver feeds each net over its pins, the M9 straps of the grid
set pin_layer [$tech findLayer $supply_pin_layer]
foreach net_name {VDD VSS} {
  set source_count 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $pin_layer} {
          fail "pin of $net_name on [[$box getTechLayer] getName], the sign-off feeds $supply_pin_layer alone"
        }
        incr source_count
      }
    }
  }
  if {$source_count == 0} {
    fail "net $net_name has no pin on $supply_pin_layer"
  }
  set sources($net_name) $source_count
}
set_pdnsim_net_voltage -net VDD -voltage $drop_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ============================================================================
# Power table
# ============================================================================

set in [open $power_table rb]
zlib push gunzip $in
set text [read $in]
close $in
set table_total ""
set table [dict create]
set table_cells 0.0
set header_seen 0
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^# total_w (\S+)$} $line -> table_total]} continue
  if {[string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {!$header_seen} {
    if {$fields ne {instance cell total_w}} {
      fail "$power_table: unexpected header '$line'"
    }
    set header_seen 1
    continue
  }
  lassign $fields name cell watts
  if {[llength $fields] != 3 || ![string is double -strict $watts] || $watts < 0} {
    fail "$power_table: cannot parse '$line'"
  }
  dict set table $name $watts
  if {![string match fake* $cell]} {
    set table_cells [expr {$table_cells + $watts}]
  }
}
if {$table_total eq "" || [dict size $table] == 0} {
  fail "$power_table: no total or no instance"
}
set table_sum [::tcl::mathop::+ {*}[dict values $table]]
if {abs($table_sum - $table_total) > 1e-3 * $table_total} {
  fail "$power_table: rows add up to $table_sum W, the header gives $table_total W"
}

# ============================================================================
# Scratch placement
# ============================================================================

# The cells are spread evenly, in a shuffled order, over the rows clear of
# the macros and their halos. Nothing of this is saved.
set halo [dbu $tap_halo]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set rows {}
set row_length 0
set skipped_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set clear 1
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    incr skipped_rows
    continue
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  incr row_length [expr {[$box xMax] - [$box xMin]}]
}

set cells {}
set cell_width 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "NONE"} continue
  lappend cells $inst
  incr cell_width [$master getWidth]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $cells] == 0 || [llength $rows] == 0} {
  fail "[llength $cells] unplaced cells, [llength $rows] free rows"
}

expr {srand(1)}
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
for {set index [expr {[llength $cells] - 1}]} {$index > 0} {incr index -1} {
  set other [expr {int(rand() * ($index + 1))}]
  set swap [lindex $cells $index]
  lset cells $index [lindex $cells $other]
  lset cells $other $swap
}

# Each cell's centre goes to its share of the rows laid end to end
set stretch [expr {double($row_length) / $cell_width}]
set row_index 0
lassign [lindex $rows 0] row_x1 row_y row_x2 row_orient site_width
set row_start 0
set used 0
foreach inst $cells {
  set width [[$inst getMaster] getWidth]
  set centre [expr {($used + $width / 2.0) * $stretch}]
  incr used $width
  while {$centre > $row_start + ($row_x2 - $row_x1) && $row_index < [llength $rows] - 1} {
    incr row_start [expr {$row_x2 - $row_x1}]
    incr row_index
    lassign [lindex $rows $row_index] row_x1 row_y row_x2 row_orient site_width
  }
  set x [expr {$row_x1 + $centre - $row_start - $width / 2.0}]
  set x [expr {min(max($x, $row_x1), $row_x2 - $width)}]
  set x [expr {$row_x1 + int(($x - $row_x1) / $site_width) * $site_width}]
  $inst setOrient $row_orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Loads
# ============================================================================

# The table comes from another synthesis, whose generated cell names mean
# nothing here, so the whole cell power of the table is spread over the cells
# by area.
set powered {}
set cell_total 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set watts [expr {$table_cells * double([$master getWidth]) * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set cell_total [expr {$cell_total + $watts}]
  lappend powered [$inst getName]
}

# Each macro draws its Liberty figure from the table and the stated power on
# top, as the sign-off counts it. A RAM that the table does not name takes
# the largest figure of the RAMs of its prediction set there, since the kit
# gives every RAM size the same access energy.
proc table_macro_watts {name} {
  if {[dict exists $::table $name]} {
    return [dict get $::table $name]
  }
  if {![regexp {^(u_pbuf\.g_set\[[0-9]+\]\.)} $name -> prefix]} {
    fail "macro $name is not in $::power_table"
  }
  set best ""
  dict for {other watts} $::table {
    if {[string first $prefix $other] == 0 && [string match *.u_macro $other]} {
      if {$best eq "" || $watts > $best} {
        set best $watts
      }
    }
  }
  if {$best eq ""} {
    fail "no RAM of [string trimright $prefix .] in $::power_table for $name"
  }
  return $best
}

set macro_total 0.0
foreach {master milliwatts} $macro_power_mw {
  foreach name [macro_insts $master] {
    set watts [expr {[table_macro_watts [string map {\\ {}} $name]] + $milliwatts * 1e-3}]
    set_pdnsim_inst_power -inst $name -power $watts
    set macro_total [expr {$macro_total + $watts}]
    lappend powered $name
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $powered [$inst getName]] < 0} {
    fail "macro [$inst getName] of [[$inst getMaster] getName] has no stated power"
  }
}

# ============================================================================
# Analysis
# ============================================================================

set reports [file join $layout_dir reports]
file mkdir $reports
set report [open [file join $reports floorplan_drop.rpt] w]
puts $report [format "%-26s %12s" figure value]
puts $report [format "%-26s %12d" cells_spread [llength $cells]]
puts $report [format "%-26s %12d" rows_used [llength $rows]]
puts $report [format "%-26s %12d" rows_under_halos $skipped_rows]
puts $report [format "%-26s %12.3f" cells_total_mw [expr {$cell_total * 1e3}]]
puts $report [format "%-26s %12.3f" macros_total_mw [expr {$macro_total * 1e3}]]
puts $report [format "%-26s %12.3f" supply_v $drop_supply_volts]
puts $report [format "%-26s %12.3f" margin $drop_margin]
puts $report ""
puts $report [format "%-6s %8s %9s %6s %9s %9s %-6s %s" net sources worst_mv pct limit_mv target_mv result worst_instance]

set failed 0
foreach net_name {VDD VSS} {
  set voltage_file [file join $reports floorplan_drop_$net_name.csv]
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Worst pin of the net, and every powered cell must be fed
  set ideal [expr {$net_name eq "VDD" ? $drop_supply_volts : 0.0}]
  set worst -1.0
  set worst_instance ""
  set fed [dict create]
  set in [open $voltage_file]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      fail "$voltage_file: cannot parse '$line'"
    }
    dict set fed [lindex $fields 0] 1
    set drop [expr {abs($volts - $ideal) * 1000.0}]
    if {$drop > $worst} {
      set worst $drop
      set worst_instance [format "%s (%.3f, %.3f)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $in
  set unfed 0
  foreach name $powered {
    if {![dict exists $fed $name]} {
      incr unfed
    }
  }
  if {$worst < 0 || $unfed > 0} {
    fail "$net_name: $unfed powered instances draw no current, [dict size $fed] pins in $voltage_file"
  }

  set percent [expr {$worst / ($drop_supply_volts * 10.0)}]
  set result [expr {$worst > $target_mv ? "FAIL" : "pass"}]
  if {$worst > $target_mv} {
    set failed 1
  }
  puts $report [format "%-6s %8d %9.3f %6.2f %9.2f %9.2f %-6s %s" $net_name $sources($net_name) $worst $percent \
    $limit_mv $target_mv $result $worst_instance]
  puts [format "floorplan_drop %s %.3f mV (%.2f%%), limit %.2f mV, target %.2f mV, %s, worst at %s" \
    $net_name $worst $percent $limit_mv $target_mv $result $worst_instance]
}
close $report

if {$failed} {
  fail "static drop above the target of [format %.2f $target_mv] mV"
}
