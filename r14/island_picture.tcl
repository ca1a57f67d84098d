# ----------------------------------------------------------------------------
# island_picture.tcl : layout picture with the spare islands marked
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set hidden {M8 M9 V7 V8}
set options [list -display_option {Misc/Instances/names false} \
                  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
save_image -area $area -width 640 {*}$options $::env(PICTURE_PNG)
