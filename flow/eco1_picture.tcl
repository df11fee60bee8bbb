# Pictures of the ECO 1 layout: the whole block and a close view of each group of new cells,
# with the new cells selected and their nets highlighted

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc microns_of {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set options [list -display_option {Layers/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Instances/Physical/* false}]
foreach layer {met1 met2 met3 met4} {
  lappend options -display_option [list Layers/$layer true]
}

# New cells and their nets
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco1_* $name]} continue
  if {[string match eco1_bin_* $name]} {
    set group bin
  } elseif {[string match eco1_pix_* $name]} {
    set group pixel
  } else {
    set group registers
  }
  dict lappend groups $group $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 0
    }
  }
  gui::highlight_inst $name 1
}
if {[dict size $groups] != 3} {
  error "picture: new cells of [dict size $groups] groups found, not 3"
}

save_image -width 1200 {*}$options $::env(PICTURE)
dict for {group insts} $groups {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set margin [expr {40 * [$block getDbUnitsPerMicron]}]
  set area [list [microns_of [expr {$x0 - $margin}]] [microns_of [expr {$y0 - $margin}]] \
              [microns_of [expr {$x1 + $margin}]] [microns_of [expr {$y1 + $margin}]]]
  save_image -area $area -width 1200 {*}$options [string map [list .png _$group.png] $::env(PICTURE)]
}
