# ----------------------------------------------------------------------------
# final_image.tcl : picture of the routed design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(LAYOUT_DIR) 6_final.def]

# Routing and macros, without the fill
save_image -width 1600 \
  -display_option {Misc/Instances/names false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  [file join $::env(LAYOUT_DIR) final.png]
