# Picture of a layout stage, drawn from its DEF: cells, macros, blockages and the met5 straps

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 3000 \
  -display_option {Layers/* false} \
  -display_option {Layers/met5 true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/* true} \
  $::env(PICTURE)
