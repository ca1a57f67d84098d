# ----------------------------------------------------------------------------
# change_picture.tcl : layout picture of the region of a change
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -display_option {Misc/Instances/names false} \
                  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
