# ----------------------------------------------------------------------------
# layout_picture.tcl : small picture of the layout for the README
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, the M7 straps and band obstructions; no fill and no mesh
set hidden {M8 M9 V7 V8}
set options [list -display_option {Misc/Instances/names false} \
                  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 640 {*}$options $::env(PICTURE_PNG)
