# ----------------------------------------------------------------------------
# ir_drop.tcl : static drop of both rails with the macro power
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn
load_timing
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The kit gives M8 and M9 no resistance, which stops the analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ============================================================================
# Loads and sources
# ============================================================================

foreach {master milliwatts} $macro_power_mw {
  foreach name [macro_insts $master] {
    set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
  }
}

# Feed points every few microns along each supply pin on the top layer
set pin_layer [$tech findLayer $supply_pin_layer]
set source_step [dbu 5.0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set file_name [file join $layout_dir reports ir_sources_$net_name.csv]
  file mkdir [file dirname $file_name]
  set out [open $file_name w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $pin_layer} continue
        set width [expr {min([$box getDX], [$box getDY])}]
        set vertical [expr {[$box getDY] > [$box getDX]}]
        set length [expr {max([$box getDX], [$box getDY])}]
        for {set along [expr {$width / 2}]} {$along < $length} {incr along $source_step} {
          if {$vertical} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$box yMin] + $along}]
          } else {
            set x [expr {[$box xMin] + $along}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          }
          puts $out [format "%.3f,%.3f,%.3f,%.4f" [microns $x] [microns $y] [microns $width] $volts]
          incr count
        }
      }
    }
  }
  close $out
  if {$count == 0} {
    fail "net $net_name has no pin on $supply_pin_layer"
  }
  set ::source_file($net_name) $file_name
}

# ============================================================================
# Analysis
# ============================================================================

set reports [file join $layout_dir reports]
file mkdir $reports
set report [open [file join $reports ir_drop.rpt] w]
puts $report [format "%-6s %10s %8s %10s %s" net worst_mv pct limit_mv worst_instance]
set failed 0
set limit_mv [expr {$supply_volts * $ir_limit_pct * 10.0}]
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
  set voltage_file [file join $reports ir_voltage_$net_name.csv]
  analyze_power_grid -net $net_name -vsrc $::source_file($net_name) -voltage_file $voltage_file

  # Worst pin of the net, from the voltage file
  set target [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
  set worst 0.0
  set worst_instance ""
  set in [open $voltage_file]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $target) * 1000.0}]
    if {$drop > $worst} {
      set worst $drop
      set worst_instance [lindex $fields 0]
    }
  }
  close $in
  set percent [expr {$worst / ($supply_volts * 10.0)}]
  puts $report [format "%-6s %10.2f %8.2f %10.2f %s" $net_name $worst $percent $limit_mv $worst_instance]
  puts [format "ir_drop %s %.2f mV (%.2f%%), limit %.2f mV, worst at %s" $net_name $worst $percent $limit_mv $worst_instance]
  if {$worst > $limit_mv} {
    set failed 1
  }
}
close $report

if {$failed} {
  fail "static drop above $ir_limit_pct% of the supply"
}
