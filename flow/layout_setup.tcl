# Libraries and settings shared by the layout stages

set flow_dir [file dirname [info script]]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Liberty by corner: the slow one, unless the stage names its corners before sourcing this file.
# The SRAM has a typical view only, which serves every corner under the SDC's derate.
if {![info exists lib_corners]} {
  set lib_corners ss_100C_1v60
}
set corner_libs [dict create \
  ss_100C_1v60 [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  tt_025C_1v80 [concat $::env(TYPICAL_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  ff_n40C_1v95 [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
define_corners {*}$lib_corners
foreach corner $lib_corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

set results $::env(RESULTS_DIR)
set sram_master $::env(MACRO_MASTER)
set scan_chains $::env(SCAN_CHAINS)

proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Each stage opens the database of the one before it
proc open_stage {name} {
  read_db [file join $::results $name.odb]
}

proc save_stage {name {with_def 0}} {
  write_db [file join $::results $name.odb]
  if {$with_def} {
    write_def [file join $::results $name.def]
  }
}

proc load_timing {} {
  read_sdc $::env(SDC_FILE)
  source [file join $::flow_dir layer_rc.tcl]
  set_dont_use $::env(DONT_USE_CELLS)
}

# conb_1 next to some cells breaks npc.2, so it gets a site of room on each side at every
# legalisation
proc legalize {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  check_placement
}

# Long nets go on the upper pair of layers in global and detailed routing alike. Left free,
# the router moved much of each long net between met1/met2 and met3/met4, whose resistance
# differs sevenfold, away from the layers that the estimate after global route had priced.
# A net is long when the half perimeter of its pins exceeds the given length in microns. Clock
# nets count too, and the list is made again after every repair, since a net that a repair
# splits or creates keeps no layers of its own.
proc long_nets {length} {
  set block [ord::get_db_block]
  set limit [dbu $length]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The router's own options and its command for the layers of given nets, from the hook
proc routing_hook {} {
  global route_options
  set route_options {}
  if {$::env(ROUTE_HOOK) eq ""} {
    error "no routing hook: the long nets' layers would not be kept"
  }
  source $::env(ROUTE_HOOK)
  set nets [long_nets $::env(LONG_NET_LENGTH)]
  keep_layers $nets $::env(LONG_NET_LAYERS)
  puts "routing: [llength $nets] nets over $::env(LONG_NET_LENGTH) um kept on $::env(LONG_NET_LAYERS)"
}

# Global routing gives way to congestion by leaving a long net's layers: on one layout it put
# 30,000 um of long nets' guides on met1, which the detailed router, held to the layers, routes
# on met3 and met4. So after each global route the long nets' wire below their layers goes up
# to the layer of the same direction among them, with vias at both ends, and the estimates
# price it where it will be routed. The router does not count the moved wire, so a gcell edge
# takes it only while its usage stays within its physical tracks (HELD_ROUTE_BOUND tracks);
# the rest stays where the router put it. flow/held_routes.py makes the move and reports each
# call's usage before and after it. HELD_ROUTE_BOUND none moves every segment, as release 1.2
# did, and only measures. It runs after each global route of a session, whose grid the router
# has just saved; a stage's database keeps the moved routes as its guides, so scripts that load
# it time those without a move of their own.

# The router's grid: gcell bounds, and by layer each gcell's track count and usage, which is its
# wires and what is blocked, as the last global route saved them
proc write_route_grid {file} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "write_route_grid: the database has no gcell grid"
  }
  set tech [ord::get_db_tech]
  set out [open $file w]
  puts $out "x\t[join [$grid getGridX] ,]"
  puts $out "y\t[join [$grid getGridY] ,]"
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach name [route_layers] {
    set layer [$tech findLayer $name]
    puts $out "layer\t$name\t[$layer getDirection]"
    for {set j 0} {$j < $rows} {incr j} {
      set caps {}
      set uses {}
      for {set i 0} {$i < $columns} {incr i} {
        lappend caps [expr {int([$grid getCapacity $layer $i $j])}]
        lappend uses [expr {int([$grid getUsage $layer $i $j])}]
      }
      puts $out "cap\t$name\t$j\t[join $caps ,]"
      puts $out "use\t$name\t$j\t[join $uses ,]"
    }
  }
  close $out
}

# Signal routing layers from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER
proc route_layers {} {
  set order {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend order [$layer getName]
    }
  }
  set first [lsearch $order $::env(MIN_ROUTING_LAYER)]
  set last [lsearch $order $::env(MAX_ROUTING_LAYER)]
  if {$first < 0 || $last < $first} {
    error "route_layers: no layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
  return [lrange $order $first $last]
}

# Where the move's files go: a folder that the script names, or one of the session's own
proc held_dir {} {
  if {![info exists ::held_dir]} {
    set tmp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
    set ::held_dir [file join $tmp held_routes_[pid]]
  }
  file mkdir $::held_dir
  return $::held_dir
}

# The physical tracks of each gcell edge: a global route with every layer adjustment at zero,
# whose saved usage less its own wires is what macros and the power grid block. Run before the
# adjustments are set; the next global route replaces its routes.
proc measure_route_tracks {} {
  set dir [held_dir]
  foreach layer [route_layers] {
    set_global_routing_layer_adjustment $layer 0
  }
  global_route
  write_route_grid [file join $dir tracks_grid.tsv]
  write_global_route_segments [file join $dir tracks_routes.txt]
  exec $::env(PYTHON) [file join $::flow_dir held_routes.py] tracks --grid [file join $dir tracks_grid.tsv] \
    --routes [file join $dir tracks_routes.txt] --out [file join $dir tracks.tsv] >@ stdout 2>@ stderr
  file delete [file join $dir tracks_grid.tsv] [file join $dir tracks_routes.txt]
  set ::route_tracks [file join $dir tracks.tsv]
}

proc hold_route_layers {} {
  if {![info exists ::held_calls]} {
    set ::held_calls 0
  }
  set tag "call[incr ::held_calls]"
  set dir [held_dir]
  set routes [file join $dir ${tag}_routed.txt]
  set moved [file join $dir ${tag}_held.txt]
  set held [file join $dir ${tag}_nets.txt]
  set grid [file join $dir ${tag}_grid.tsv]
  write_global_route_segments $routes
  set out [open $held w]
  puts $out [join [long_nets $::env(LONG_NET_LENGTH)] "\n"]
  close $out
  write_route_grid $grid
  set tracks [expr {[info exists ::route_tracks] ? $::route_tracks : [file join $dir no_tracks.tsv]}]
  set common [list --grid $grid --routes $routes --tracks $tracks --order [join [route_layers] ,] \
    --dbu [[ord::get_db_tech] getDbUnitsPerMicron] --tag $tag --report [file join $dir usage.tsv] \
    --moves [file join $dir moves.tsv] --usage [file join $dir ${tag}_usage.tsv]]
  switch $::env(HELD_ROUTE_BOUND) {
    tracks {
      exec $::env(PYTHON) [file join $::flow_dir held_routes.py] move {*}$common --held $held \
        --layers $::env(LONG_NET_LAYERS) --out $moved >@ stdout 2>@ stderr
    }
    none {
      if {[move_held_segments $routes $held $moved] > 0} {
        exec $::env(PYTHON) [file join $::flow_dir held_routes.py] measure {*}$common --moved $moved \
          >@ stdout 2>@ stderr
      }
    }
    default {
      error "hold_route_layers: HELD_ROUTE_BOUND is '$::env(HELD_ROUTE_BOUND)', not tracks or none"
    }
  }
  read_global_route_segments $moved
  file delete $routes $moved $held $grid
}

# Release 1.2's move, without bound: every held segment below the layers goes up
proc move_held_segments {file held_file moved_file} {
  set in [open $held_file]
  set held [split [string trim [read $in]] "\n"]
  close $in
  lassign [split $::env(LONG_NET_LAYERS) -] low high
  set tech [ord::get_db_tech]
  set order {}
  set target [dict create]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    lappend order [$layer getName]
  }
  set first [lsearch $order $low]
  set last [lsearch $order $high]
  if {$first < 0 || $last < $first} {
    error "hold_route_layers: no layer range $::env(LONG_NET_LAYERS)"
  }
  foreach name [lrange $order $first $last] {
    set direction [[$tech findLayer $name] getDirection]
    if {![dict exists $target $direction]} {
      dict set target $direction $name
    }
  }

  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set is_held [dict create]
  foreach net $held {
    dict set is_held $net 1
  }
  set out {}
  set moved 0
  set index 0
  set count [llength $lines]
  while {$index < $count} {
    set net [lindex $lines $index]
    if {$net eq ""} {
      incr index
      continue
    }
    if {[lindex $lines [expr {$index + 1}]] ne "("} {
      error "hold_route_layers: unparsed route of $net in $file"
    }
    lappend out $net "("
    incr index 2
    set ends {}
    while {[set line [lindex $lines $index]] ne ")"} {
      if {$index >= $count} {
        error "hold_route_layers: route of $net in $file has no end"
      }
      incr index
      lassign $line x0 y0 layer0 x1 y1 layer1
      set from [lsearch $order $layer0]
      if {[dict exists $is_held $net] && $layer0 eq $layer1 && $from < $first && ($x0 != $x1 || $y0 != $y1)} {
        set up [dict get $target [expr {$y0 == $y1 ? "HORIZONTAL" : "VERTICAL"}]]
        lappend out "$x0 $y0 $up $x1 $y1 $up"
        lappend ends [list $x0 $y0 $from [lsearch $order $up]] [list $x1 $y1 $from [lsearch $order $up]]
        incr moved
      } else {
        lappend out $line
      }
    }
    foreach end [lsort -unique $ends] {
      lassign $end x y from to
      for {set level $from} {$level < $to} {incr level} {
        lappend out "$x $y [lindex $order $level] $x $y [lindex $order [expr {$level + 1}]]"
      }
    }
    lappend out ")"
    incr index
  }
  set handle [open $moved_file w]
  puts $handle [join $out "\n"]
  close $handle
  puts "routing: $moved global-route segments of long nets moved up to $::env(LONG_NET_LAYERS)"
  return $moved
}

# One clock buffer at the root of a tree, at the root's first load, to balance clk against
# axil_clk
proc add_balance_buffer {clock name} {
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  lassign [[lindex [$root getITerms] 0] getAvgXY] ok x y
  insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
    -location [list [microns $x] [microns $y]] -buffer_name $name -net_name $name
}

# Macros by master and instance name, in the order of the patterns
proc find_macros {patterns} {
  set found {}
  foreach pattern $patterns {
    set match {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::sram_master
          && [string match $pattern [$inst getName]]} {
        lappend match $inst
      }
    }
    if {[llength $match] != 1} {
      error "macro pattern $pattern matches [llength $match] instances of $::sram_master"
    }
    lappend found [lindex $match 0]
  }
  return $found
}
