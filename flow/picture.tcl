# Picture of a layout stage, drawn from its DEF: cells, macros, blockages and the chosen layers,
# with or without the supply nets

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options [list -display_option {Layers/* false}]
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list Layers/$layer true]
}
if {!$::env(PICTURE_SUPPLIES)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/* true} \
  $::env(PICTURE)
