# Wire resistance and capacitance for placement and global-route estimates, by corner

# Per micron of estimated wire, fitted to this block's extraction. A table fitted before the
# placement wire was fitted apart has no wire_rc, and the placement wire then takes the layers'
# values as before.
unset -nocomplain wire_rc
source [file join [file dirname [info script]] layer_rc_fitted.tcl]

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

  # Placed nets by the fitted signal and clock wire, or else as met3 across and met2 up, and clock
  # trunks as met3 and met4
  if {[info exists wire_rc]} {
    foreach kind {signal clock} {
      lassign [dict get $wire_rc [dict get $corner_rules $corner] $kind] resistance capacitance
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance $capacitance
    }
  } else {
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}
