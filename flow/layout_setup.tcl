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
