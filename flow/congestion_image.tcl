# ----------------------------------------------------------------------------
# congestion_image.tcl : global route overflow over the placed design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(LAYOUT_DIR) 5_1_grt.def]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each overflowing gcell edge is drawn as a box on the pad layer, grown by a micron so
# that it shows at the scale of the die. This session is never saved.
set marker_layer [[ord::get_db_tech] findLayer Pad]
# No report means no overflow.
set edges 0
set path [file join $::env(LAYOUT_DIR) reports congestion_repair.rpt]
if {[file exists $path]} {
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    odb::dbObstruction_create $block $marker_layer \
      [expr {round(($x1 - 1.0) * $units)}] [expr {round(($y1 - 1.0) * $units)}] \
      [expr {round(($x2 + 1.0) * $units)}] [expr {round(($y2 + 1.0) * $units)}]
    incr edges
  }
  close $report
}
puts "congestion image: $edges overflowing gcell edges"

save_image -width 1400 \
  -display_option {Layers/* false} \
  -display_option {Layers/Pad true} \
  -display_option {Misc/Instances/names false} \
  -display_option {Instances/Physical/* false} \
  [file join $::env(LAYOUT_DIR) congestion.png]
