# Spare-cell groups for metal-only ECOs, placed by the data flow after the clock tree

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 9_cts

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Group mix
set mix {}
set group_cells 0
set mix_file [open $::env(SPARE_MIX)]
foreach line [split [read $mix_file] \n] {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
    error "spares: cannot read mix line '$line'"
  }
  lassign $line master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend mix $master $count
  incr group_cells $count
}
close $mix_file
if {[$db findMaster sky130_fd_sc_hd__conb_1] ni $mix} {
  error "spares: the mix has no conb_1 to tie the inputs"
}

# Keep-outs
# Groups stay off the macros and their halo, out of the gaps between two macros of a row, out of
# the channels between a macro and the core edge that it faces, and out of the rows beside BP's
# read port. The SRAM pins' nets, their buffers and the read-data flops need all of these.
set keep_margin [dbu $::env(SPARE_MACRO_MARGIN)]
set gap_width [dbu $::env(SPARE_GAP_WIDTH)]
set channel_width [dbu $::env(SPARE_CHANNEL_WIDTH)]
set read_strip [dbu $::env(SPARE_READ_STRIP)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set keepouts {}
foreach box $macros {
  lappend keepouts [list [expr {[$box xMin] - $keep_margin}] [expr {[$box yMin] - $keep_margin}] \
                      [expr {[$box xMax] + $keep_margin}] [expr {[$box yMax] + $keep_margin}]]
}
# Channels hold only the SRAM pins' nets, the ports' nets that pass between the macros and their
# buffers, which no functional fix rewires, so their cells are also left out of the cover. A gap
# between two macros of a row is a channel; where both macros face the south or north edge
# across a channel, the gap's channel runs on to that edge.
set channels {}
set gaps 0
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    set y1 [expr {max([$west yMin], [$east yMin])}]
    set y2 [expr {min([$west yMax], [$east yMax])}]
    if {$gap > 0 && $gap < $gap_width && $y2 > $y1} {
      if {$y1 - [$core yMin] < $channel_width} {
        set y1 [$core yMin]
      }
      if {[$core yMax] - $y2 < $channel_width} {
        set y2 [$core yMax]
      }
      lappend channels [list [$west xMax] $y1 [$east xMin] $y2]
      incr gaps
    }
  }
}
foreach box $macros {
  set x1 [expr {[$box xMin] - $keep_margin}]
  set x2 [expr {[$box xMax] + $keep_margin}]
  set y1 [expr {[$box yMin] - $keep_margin}]
  set y2 [expr {[$box yMax] + $keep_margin}]
  if {[$box yMin] - [$core yMin] < $channel_width} {
    lappend channels [list $x1 [$core yMin] $x2 [$box yMin]]
  }
  if {[$core yMax] - [$box yMax] < $channel_width} {
    lappend channels [list $x1 [$box yMax] $x2 [$core yMax]]
  }
  if {[$box xMin] - [$core xMin] < $channel_width} {
    lappend channels [list [$core xMin] $y1 [$box xMin] $y2]
  }
  if {[$core xMax] - [$box xMax] < $channel_width} {
    lappend channels [list [$box xMax] $y1 [$core xMax] $y2]
  }
}
set read_macro [$block findInst $::env(SPARE_READ_MACRO)]
if {$read_macro eq "NULL"} {
  error "spares: no macro $::env(SPARE_READ_MACRO)"
}
set box [$read_macro getBBox]
lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $read_strip}] [$box yMax]]
lappend keepouts {*}$channels
puts "spares: [llength $macros] macros, $gaps gaps, [llength $channels] channels and read rows kept clear"

proc in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Logic cells and the hot registers, counted in bins
# Hot registers are those of the units where a fix after silicon is most likely: the intake and
# the histograms' read-modify-write, the DP's add-compare-select, the voter's counters and the
# register block. They get the tighter bound, so groups are denser there.
set bin [dbu $::env(SPARE_BIN)]
set hot_patterns $::env(SPARE_HOT_UNITS)
array set logic_bins {}
array set hot_bins {}
set logic_cells 0
set channel_cells 0
foreach pattern $hot_patterns {
  set hot_count($pattern) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr logic_cells
  if {[in_boxes $x $y $channels]} {
    incr channel_cells
    continue
  }
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  incr logic_bins($key)
  if {![$master isSequential]} continue
  foreach pattern $hot_patterns {
    if {[string match $pattern [$inst getName]]} {
      incr hot_bins($key)
      incr hot_count($pattern)
      break
    }
  }
}
foreach pattern $hot_patterns {
  if {$hot_count($pattern) == 0} {
    error "spares: no register matches $pattern"
  }
  puts "spares: $hot_count($pattern) hot registers in $pattern"
}

# Candidate sites, at bin centres clear of the keep-outs and the core's edge
set candidates {}
set edge $keep_margin
for {set x [expr {[$core xMin] / $bin}]} {$x * $bin <= [$core xMax]} {incr x} {
  for {set y [expr {[$core yMin] / $bin}]} {$y * $bin <= [$core yMax]} {incr y} {
    set cx [expr {$x * $bin + $bin / 2}]
    set cy [expr {$y * $bin + $bin / 2}]
    if {$cx < [$core xMin] + $edge || $cx > [$core xMax] - $edge
        || $cy < [$core yMin] + $edge || $cy > [$core yMax] - $edge} continue
    if {![in_boxes $cx $cy $keepouts]} {
      lappend candidates "$x,$y"
    }
  }
}

# Greedy cover
# Each new site is the candidate that reaches the most cells not yet within the radius of a
# site. Radii are in bins and fall two bins short of the bounds: one for where a cell lies in its
# bin, one for the group's move in legalization.
set sites {}
proc cover {weights_name radius} {
  upvar $weights_name weights
  set left {}
  foreach {key weight} [array get weights] {
    lassign [split $key ,] bx by
    set reached 0
    foreach site $::sites {
      lassign [split $site ,] sx sy
      if {abs($bx - $sx) + abs($by - $sy) <= $radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend left $key $weight
    }
  }
  while {[llength $left] > 0} {
    array unset gain
    foreach {key weight} $left {
      lassign [split $key ,] bx by
      for {set dx -$radius} {$dx <= $radius} {incr dx} {
        set reach [expr {$radius - abs($dx)}]
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          incr gain([expr {$bx + $dx}],[expr {$by + $dy}]) $weight
        }
      }
    }
    set best ""
    set best_gain 0
    foreach key $::candidates {
      if {[info exists gain($key)] && $gain($key) > $best_gain} {
        set best $key
        set best_gain $gain($key)
      }
    }
    if {$best eq ""} {
      error "spares: [expr {[llength $left] / 2}] bins of cells lie beyond every candidate site"
    }
    lappend ::sites $best
    lassign [split $best ,] sx sy
    set still {}
    foreach {key weight} $left {
      lassign [split $key ,] bx by
      if {abs($bx - $sx) + abs($by - $sy) > $radius} {
        lappend still $key $weight
      }
    }
    set left $still
  }
}
set hot_radius [expr {int($::env(SPARE_HOT_BOUND) / $::env(SPARE_BIN)) - 2}]
set radius [expr {int($::env(SPARE_BOUND) / $::env(SPARE_BIN)) - 2}]
cover logic_bins $radius
set general_sites [llength $sites]
cover hot_bins $hot_radius
set hot_sites [expr {[llength $sites] - $general_sites}]

puts "spares: [llength $sites] groups, $general_sites for every cell within $::env(SPARE_BOUND) um and\
  $hot_sites more for the hot registers within $::env(SPARE_HOT_BOUND) um; $channel_cells channel cells left out"

# Groups
# Each group is laid out in three rows around its site and then legalized with the rest. Every
# input is tied low through the group's conb_1, which also holds the flops in reset with their
# clock low, off the clock tree. Outputs stay open.
set row_height [dbu 2.72]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set spares {}
set group 0
foreach site $sites {
  incr group
  set prefix [format spare_g%02d $group]
  lassign [split $site ,] bx by
  set cx [expr {$bx * $bin + $bin / 2}]
  set cy [expr {$by * $bin + $bin / 2}]
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  $tie_net setSigType SIGNAL
  set members {}
  foreach {master count} $mix {
    set short [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${short}_$k]
      lappend members $inst
    }
  }
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 3}]
  set x [expr {$cx - $row_width / 2}]
  set y [expr {$cy - $row_height * 3 / 2}]
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {$x > $cx + $row_width / 2} {
      set x [expr {$cx - $row_width / 2}]
      incr y $row_height
    }
    if {[$inst getMaster] eq $tie_master} {
      [$inst findITerm LO] connect $tie_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  lappend spares {*}$members
  $tie_net setDoNotTouch 1
}
global_connect
legalize

# Kept as placed
# Gates and tie cells are dont_touch, so that no repair sizes, buffers or removes them. Flops are
# only FIRM: the tree builder stops on a dont_touch flop.
set spread 0
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach site $sites {
  set prefix [format spare_g%02d [expr {[lsearch -exact $sites $site] + 1}]]
  lassign [split $site ,] bx by
  set cx [expr {$bx * $bin + $bin / 2}]
  set cy [expr {$by * $bin + $bin / 2}]
  foreach inst $spares {
    if {![string match ${prefix}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set moved [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    set spread [expr {max($spread, $moved)}]
  }
}
puts [format "spares: %d cells in %d groups of %d, %d logic cells (%.2f%%), farthest spare %.1f um from its site" \
        [llength $spares] [llength $sites] $group_cells $logic_cells \
        [expr {100.0 * [llength $spares] / $logic_cells}] [microns $spread]]

# Group list for the spare report and the hand-off
set out [open [file join $::results spares.tsv] w]
puts $out "# written by flow/spares.tcl: group, site x and y in um, pass (cells or hot registers)"
set group 0
foreach site $sites {
  incr group
  lassign [split $site ,] bx by
  puts $out [format "spare_g%02d\t%.2f\t%.2f\t%s" $group [microns [expr {$bx * $bin + $bin / 2}]] \
               [microns [expr {$by * $bin + $bin / 2}]] \
               [expr {$group <= $general_sites ? "cells" : "hot"}]]
}
close $out

save_stage 9_1_spares 1
