# Wire resistance and capacitance for placement and global-route estimates, by corner

# Per micron of a minimum-width wire, as OpenRCX extracts it with the kit's min, nom and max
# calibre rules: the mean of a lone wire and one with both neighbouring tracks taken, so about
# half the tracks beside a wire are in use. Resistance in kohm/um, capacitance in pF/um.
set layer_rc {
  max {met1 {1.666e-3 1.558e-4} met2 {1.666e-3 1.398e-4} met3 {2.326e-4 1.640e-4} met4 {2.326e-4 1.403e-4}}
  nom {met1 {1.239e-3 1.531e-4} met2 {1.239e-3 1.286e-4} met3 {1.712e-4 1.599e-4} met4 {1.712e-4 1.320e-4}}
  min {met1 {9.374e-4 1.368e-4} met2 {9.374e-4 1.199e-4} met3 {1.272e-4 1.413e-4} met4 {1.272e-4 1.242e-4}}
}

# Via resistance per cut in kohm, from the kit's extraction tables for Magic
set via_rc {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3}

# Slow corner with maximum RC, fast with minimum, typical with nominal
set corner_rules {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom default max}

foreach scene [sta::scenes] {
  set corner [$scene name]
  if {![dict exists $corner_rules $corner]} {
    error "layer_rc: no RC rules for corner $corner"
  }
  dict for {layer values} [dict get $layer_rc [dict get $corner_rules $corner]] {
    lassign $values resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
  }
  dict for {via resistance} $via_rc {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  # Placed nets are priced as met3 across and met2 up, clock trunks as met3 and met4
  set_wire_rc -corner $corner -signal -layers {met2 met3}
  set_wire_rc -corner $corner -clock -layers {met3 met4}
}
