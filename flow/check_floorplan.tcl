# Floorplan and scan check of one layout stage, read from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed repaired}} {
  error "unknown stage '$stage'"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sram_master $::env(MACRO_MASTER)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set failures 0
set checks 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc check {ok what} {
  incr ::checks
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}

# Flow settings
set top_level [level $::env(MAX_ROUTING_LAYER)]
check [expr {$::env(MAX_ROUTING_LAYER) eq "met4"}] "signals end on met4 ($::env(MAX_ROUTING_LAYER))"
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  check [expr {[level $::env($name)] <= $top_level}] "$name $::env($name) is at or below met4"
}
check [expr {$::env(CORE_UTILIZATION) == 45}] "utilisation target 45% ($::env(CORE_UTILIZATION))"
check [expr {$halo_x > 0 && $halo_y > 0}] "macro halo $halo_x x $halo_y um"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
set die_area [expr {$die_w * $die_h / 1e6}]
check [expr {$aspect >= 2.95 && $aspect <= 3.05}] [format "outline %.1f x %.1f um, %.3f:1" $die_w $die_h $aspect]
check [expr {$die_area >= 6.40 && $die_area <= 6.85}] [format "die %.3f mm2, 6.40 to 6.85" $die_area]

# Macros
proc macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  check [expr {[llength $found] == 1}] "one macro matches $pattern"
  return [lindex $found 0]
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr count
  }
}
check [expr {$count == 9}] "9 macros of $sram_master ($count)"
foreach {key pattern} {
  V0 *u_vhist*u_bank0*u_macro V1 *u_vhist*u_bank1*u_macro V2 *u_vhist*u_bank2*u_macro
  V3 *u_vhist*u_bank3*u_macro U0 *u_uhist*u_bank0*u_macro U1 *u_uhist*u_bank1*u_macro
  U2 *u_uhist*u_bank2*u_macro U3 *u_uhist*u_bank3*u_macro BP *u_bp*u_macro
} {
  set m($key) [macro $pattern]
  set box [$m($key) getBBox]
  set x1($key) [um [$box xMin]]
  set y1($key) [um [$box yMin]]
  set x2($key) [um [$box xMax]]
  set y2($key) [um [$box yMax]]
}

foreach {key orient} {V0 MY V1 R0 U0 MY U1 R0 V2 R180 V3 MX U2 R180 U3 MX} {
  check [expr {[$m($key) getOrient] eq $orient}] "$key is $orient ([$m($key) getOrient])"
}
check [expr {[$m(BP) getOrient] eq "R270"}] "BP is R270 ([$m(BP) getOrient])"

foreach {south north} {V0 V2 V1 V3 U0 U2 U1 U3} {
  check [expr {$x1($south) == $x1($north) && $y2($south) < $y1($north)}] "$north stands above $south"
}
check [expr {$y1(V0) == $y1(V1) && $y1(V0) == $y1(U0) && $y1(V0) == $y1(U1)}] "south row aligned"
check [expr {$y1(V2) == $y1(V3) && $y1(V2) == $y1(U2) && $y1(V2) == $y1(U3)}] "north row aligned"
check [expr {$x2(BP) < $x1(V0) && $x2(V0) < $x1(V1) && $x2(V1) < $x1(U0) && $x2(U0) < $x1(U1)}] \
  "BP, V cluster and U cluster stand west to east"
set middle [expr {($x1(V0) + $x2(U1)) / 2.0}]
check [expr {$x2(V1) <= $middle && $x1(U0) >= $middle}] "V cluster west of the middle, U cluster east"
foreach {west east} {V0 V1 U0 U1} {
  set gap [expr {$x1($east) - $x2($west)}]
  check [expr {$gap >= 59.9}] [format "%.1f um between %s and %s" $gap $west $east]
}
set read_gap [expr {$x1(V0) - $x2(BP)}]
check [expr {$read_gap >= 20.0}] [format "%.1f um of rows between BP's read port and V0" $read_gap]
set band [expr {$y1(V2) - $y2(V0)}]
puts [format "note  band %.1f um between the rows" $band]

# Read ports face the band, and BP's faces east
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach key {V0 V1 U0 U1} {
  lassign [pin_centre $m($key) {dout1[0]}] px py
  check [expr {abs($py - $y2($key)) < 2.0}] "$key dout1 on its north edge"
}
foreach key {V2 V3 U2 U3} {
  lassign [pin_centre $m($key) {dout1[0]}] px py
  check [expr {abs($py - $y1($key)) < 2.0}] "$key dout1 on its south edge"
}
lassign [pin_centre $m(BP) {dout1[0]}] px py
check [expr {abs($px - $x2(BP)) < 2.0}] "BP dout1 on its east edge"

foreach key [array names m] {
  set top [expr {fmod($y2($key) - 0.8, 6.9)}]
  check [expr {$top < 0.05 || $top > 6.85}] [format "%s top edge %.3f um is 0.8 um above a 6.9 um line" $key $y2($key)]
  set edges [list [expr {$x1($key) - [um [$core xMin]]}] [expr {[um [$core xMax]] - $x2($key)}] \
               [expr {$y1($key) - [um [$core yMin]]}] [expr {[um [$core yMax]] - $y2($key)}]]
  set short 0
  foreach edge $edges {
    if {$edge > 0.01 && $edge < 14.0} {
      set short 1
    }
  }
  check [expr {!$short}] "$key flush with the core or 14 um from its edges"
  set grid [$tech getManufacturingGrid]
  set box [$m($key) getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  check [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && $inside}] \
    "$key inside the die and on the grid"
}

# Channels: soft blockages hold the placer off the write-port channels
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
proc in_soft {x y} {
  foreach box $::soft {
    if {[$box xMin] <= $x * $::dbu && [$box xMax] >= $x * $::dbu
        && [$box yMin] <= $y * $::dbu && [$box yMax] >= $y * $::dbu} {
      return 1
    }
  }
  return 0
}
set core_y1 [um [$core yMin]]
set core_y2 [um [$core yMax]]
foreach key {V0 V1 U0 U1} {
  set cx [expr {($x1($key) + $x2($key)) / 2.0}]
  check [in_soft $cx [expr {($core_y1 + $y1($key) - $halo_y) / 2.0}]] "channel under $key is kept clear"
}
foreach key {V2 V3 U2 U3} {
  set cx [expr {($x1($key) + $x2($key)) / 2.0}]
  check [in_soft $cx [expr {($core_y2 + $y2($key) + $halo_y) / 2.0}]] "channel over $key is kept clear"
}
foreach {west east} {V0 V1 U0 U1 V2 V3 U2 U3} {
  check [in_soft [expr {($x2($west) + $x1($east)) / 2.0}] [expr {($y1($west) + $y2($west)) / 2.0}]] \
    "gap between $west and $east is kept clear"
}
check [in_soft [expr {([um [$core xMin]] + $x1(BP) - $halo_x) / 2.0}] [expr {($y1(BP) + $y2(BP)) / 2.0}]] \
  "channel west of BP is kept clear"
foreach key {U1 U3} {
  check [in_soft [expr {($x2($key) + $halo_x + [um [$core xMax]]) / 2.0}] [expr {($y1($key) + $y2($key)) / 2.0}]] \
    "strip east of $key is kept clear"
}
foreach {west east} {V0 V1 U0 U1} {
  lassign [pin_centre $m($west) {din0[0]}] wx wy
  lassign [pin_centre $m($east) {din0[0]}] ex ey
  check [expr {$x2($west) - $wx < $wx - $x1($west) && $ex - $x1($east) < $x2($east) - $ex}] \
    "$west and $east have their port-0 pins toward the gap between them"
}
check [expr {![in_soft [expr {($x2(BP) + $x1(V0)) / 2.0}] [expr {($y1(BP) + $y2(BP)) / 2.0}]]}] \
  "rows beside BP's read port are open"

# Rows, taps and keep-outs
set taps 0
set read_taps 0
set row_area 0.0
set soft_area 0.0
proc overlap {a1 a2 b1 b2} {
  return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  set spans {}
  foreach soft_box $soft {
    if {[overlap [$box yMin] [$box yMax] [$soft_box yMin] [$soft_box yMax]] > 0} {
      lappend spans [list [expr {max([$box xMin], [$soft_box xMin])}] [expr {min([$box xMax], [$soft_box xMax])}]]
    }
  }
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s1 s2
    if {$s2 <= $s1} continue
    set s1 [expr {max($s1, $reach)}]
    if {$s2 > $s1} {
      set soft_area [expr {$soft_area + [um [expr {$s2 - $s1}]] * [um [$box dy]]}]
      set reach $s2
    }
  }
}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set intruders 0
set unplaced 0
set keepouts {}
foreach key [array names m] {
  lappend keepouts [list [expr {$x1($key) - $halo_x}] [expr {$y1($key) - $halo_y}] \
                      [expr {$x2($key) + $halo_x}] [expr {$y2($key) + $halo_y}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set box [$inst getBBox]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    if {[um [$box xMin]] > $x2(BP) && [um [$box xMax]] < $x1(V0)} {
      incr read_taps
    }
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  if {$stage ne "repaired"} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  foreach keepout $keepouts {
    lassign $keepout k1 k2 k3 k4
    if {[overlap [um [$box xMin]] [um [$box xMax]] $k1 $k3] > 0.001
        && [overlap [um [$box yMin]] [um [$box yMax]] $k2 $k4] > 0.001} {
      incr intruders
    }
  }
}
check [expr {$taps > 0}] "$taps well taps"
check [expr {$read_taps > 0}] "$read_taps taps in the rows beside BP's read port"
if {$stage eq "repaired"} {
  check [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
  check [expr {$intruders == 0}] "no cell inside a macro halo ($intruders)"
}

# Utilisation as the floorplan command counts it: the netlist's instances, macros included,
# over the core. At the floorplan stage (after the scan swap, before any repair) it must lie
# within half a point of the target, since the outline is sized in whole rows and sites; the
# figure with the taps, as the sign-off report counts it, stands beside it.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
set message [format "utilisation %.2f%%: %.0f um2 of cells and %.0f um2 of macros over %.0f um2 of core" \
               $utilisation $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  check [expr {abs($utilisation - $::env(CORE_UTILIZATION)) <= 0.5}] "$message, within 0.5 of the target"
} else {
  puts "note  $message"
}
puts [format "note  utilisation with the well taps %.2f%%" $with_taps]
set placeable [expr {$row_area - $soft_area}]
puts [format "note  standard cells fill %.1f%% of the %.0f um2 of placeable rows" \
        [expr {100.0 * $cell_area / $placeable}] $placeable]

# Unit budgets: the voter over the west V column, the DP over the east V column and the middle
# column, the scanner and packer over the east U column and the strip, each in the band's rows
set band_y1 [expr {$y2(V0) + $halo_y}]
set band_y2 [expr {$y1(V2) - $halo_y}]
set dp_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_dp.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    set dp_area [expr {$dp_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set dp_x2 [expr {min(max($x1(U0), $x1(V1) + $dp_area / $::env(PLACE_DENSITY) / ($band_y2 - $band_y1)), $x2(U0))}]
set stretches [list \
  voter {u_hough.*} $x1(V0) $x2(V0) \
  dp {u_dp.*} $x1(V1) $dp_x2 \
  scanner {u_colscan.* u_packer.*} $x1(U1) [um [$core xMax]]]
foreach {name patterns sx1 sx2} $stretches {
  set area 0.0
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
      }
    }
    if {!$match} continue
    set cell [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $cell}]
    if {$stage ne "floorplan"} {
      set box [$inst getBBox]
      set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
      set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
      if {$cx >= $sx1 && $cx <= $sx2 && $cy >= $band_y1 && $cy <= $band_y2} {
        set inside [expr {$inside + $cell}]
      }
    }
  }
  set density [expr {$area / (($sx2 - $sx1) * ($band_y2 - $band_y1))}]
  if {$stage eq "floorplan"} {
    check [expr {$area > 0 && $density <= $::env(PLACE_DENSITY)}] \
      [format "%s budget: %.0f um2 of %s at %.2f of its rows (%.2f at most)" \
         $name $area $patterns $density $::env(PLACE_DENSITY)]
  } else {
    set share [expr {$area > 0 ? $inside / $area : 0.0}]
    check [expr {$share >= 0.99}] [format "%s: %.1f%% of %s inside its stretch" $name [expr {100 * $share}] $patterns]
  }
}

# Pins
set south {s_disp_* clk rst_n scan_en scan_in* scan_out*}
set north {m_res_* s_axil_* axil_clk axil_rst_n}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    check 0 "$name has a pin shape"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set bad 0
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "met5"
          || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
        incr bad
      }
    }
    check [expr {$bad == 0}] "$name pins are met5 strap ends on the west and east edges ([llength $boxes])"
    continue
  }
  set side ""
  foreach pattern $south {
    if {[string match $pattern $name]} {
      set side bottom
    }
  }
  foreach pattern $north {
    if {[string match $pattern $name]} {
      set side top
    }
  }
  set box [lindex $boxes 0]
  set at [expr {$side eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
  set layer [[$box getTechLayer] getName]
  check [expr {$side ne "" && $at && [level $layer] <= $top_level}] "$name on the $side edge, $layer"
}

# Scan
set scan_en_net [[$block findBTerm scan_en] getNet]

# Source of a net behind buffers, inverters and clock gates: a port or a driving pin, with the
# number of inversions on the way
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|bufinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list "" $inversions]
}

proc from_scan_en {iterm} {
  lassign [source_of [$iterm getNet]] source inversions
  return [expr {$source eq "scan_en" && $inversions % 2 == 0}]
}

proc clock_of {inst} {
  return [lindex [source_of [[$inst findITerm CLK] getNet]] 0]
}

set plain 0
set flops {}
set gates 0
set loose_gates 0
set loose_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(e?df|dlclkp)} $master]} {
    incr plain
  } elseif {[regexp {__s(e?df)} $master]} {
    lappend flops $inst
    if {![from_scan_en [$inst findITerm SCE]]} {
      incr loose_flops
    }
  } elseif {[regexp {__sdlclkp} $master]} {
    incr gates
    if {![from_scan_en [$inst findITerm SCE]]} {
      incr loose_gates
    }
  }
}
check [expr {$plain == 0}] "every flop and clock gate has a test input ($plain have not)"
check [expr {$loose_flops == 0}] "every scan flop's SCE comes from scan_en ([llength $flops] flops, $loose_flops not)"
check [expr {$loose_gates == 0}] "every clock gate's SCE comes from scan_en ($gates gates, $loose_gates not)"
if {$stage eq "repaired"} {
  check [expr {[llength [$scan_en_net getITerms]] <= 64}] \
    "scan_en drives a buffer tree ([llength [$scan_en_net getITerms]] loads on the port)"
}

# Next scan input or scan port that a net feeds, through buffers
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(inv|clkinv|bufinv)_} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate|clkdlybuf)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

if {$stage ne "floorplan"} {
  set chains $::env(SCAN_CHAINS)
  set visited 0
  array set seen {}
  for {set i 0} {$i < $chains} {incr i} {
    set domain [expr {$i == $chains - 1 ? "axil_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set length 0
    set lengths($i) 0
    set wrong_domain 0
    set ends ""
    while {1} {
      set next [scan_loads $net]
      if {[llength $next] != 1} {
        set ends "branches to [llength $next] loads"
        break
      }
      set next [lindex $next 0]
      if {[string match scan_out* $next]} {
        set ends $next
        break
      }
      if {[info exists seen($next)]} {
        set ends "loops back"
        break
      }
      set seen($next) $i
      incr length
      if {[clock_of $next] ne $domain} {
        incr wrong_domain
      }
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} {
        set ends "stops at [$next getName]"
        break
      }
    }
    set lengths($i) $length
    incr visited $length
    check [expr {$ends eq "scan_out\[$i\]"}] "chain $i runs from scan_in\[$i\] to $ends, $length flops"
    check [expr {$wrong_domain == 0}] "chain $i holds $domain flops only ($wrong_domain not)"
  }
  check [expr {$visited == [llength $flops]}] "every scan flop is on a chain ($visited of [llength $flops])"
  set core_lengths {}
  for {set i 0} {$i < $chains - 1} {incr i} {
    lappend core_lengths $lengths($i)
  }
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  check [expr {$longest - $shortest <= 1}] "clk chains balanced ($shortest to $longest flops)"
}

# Band density by window, over the rows between the macro rows
if {$stage eq "placed"} {
  set window 50.0
  set bx1 $x1(V0)
  set bx2 $x2(U1)
  set by1 [expr {$y2(V0) + $halo_y}]
  set by2 [expr {$y1(V2) - $halo_y}]
  set columns [expr {int(($bx2 - $bx1) / $window)}]
  set rows_n [expr {int(($by2 - $by1) / $window)}]
  array set used {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set c [expr {int(floor(($cx - $bx1) / $window))}]
    set r [expr {int(floor(($cy - $by1) / $window))}]
    if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows_n} continue
    set key $c,$r
    if {![info exists used($key)]} {
      set used($key) 0.0
    }
    set used($key) [expr {$used($key) + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set peak 0.0
  set low 1.0
  set sum 0.0
  for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows_n} {incr r} {
      set density [expr {[info exists used($c,$r)] ? $used($c,$r) / ($window * $window) : 0.0}]
      set peak [expr {max($peak, $density)}]
      set low [expr {min($low, $density)}]
      set sum [expr {$sum + $density}]
    }
  }
  set mean [expr {$sum / ($columns * $rows_n)}]
  set limit $::env(BAND_DENSITY_MAX)
  check [expr {$columns * $rows_n > 0 && $peak <= $limit}] \
    [format "band density in %d windows of %.0f um: peak %.2f (limit %.2f), mean %.2f, least %.2f" \
       [expr {$columns * $rows_n}] $window $peak $limit $mean $low]
}

puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
