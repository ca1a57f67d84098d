# ----------------------------------------------------------------------------
# place_image.tcl : picture of the placed design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(LAYOUT_DIR) 3_4_place_dp.def]

# Cells, macros and the M7 layer, so the reserved bands show
save_image -width 1400 \
  -display_option {Layers/* false} \
  -display_option {Layers/M7 true} \
  -display_option {Misc/Instances/names false} \
  -display_option {Instances/Physical/* false} \
  [file join $::env(LAYOUT_DIR) place.png]
