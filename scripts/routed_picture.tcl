source flow/valbonne_rng/setup.tcl
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
foreach macro $::kit(macros) {
  read_lef $::kit(lef,$macro)
}
read_def $::flow(build)/final.def

# routed signal layers over the macros, without fill and supply straps
save_image -width 600 \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::flow(build)/routed.png
