# Scan chains stitched by location: chains 0 to 6 on clk, chain 7 on axil_clk

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 5_place

set block [ord::get_db_block]

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *__sdf* $master] && ![string match *__sedf* $master]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    error "[$inst getName] ($master) is not clocked on a rising edge"
  }
  set port [clock_port $clock]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
foreach port [dict keys $domains] {
  if {$port ni {clk axil_clk}} {
    error "[llength [dict get $domains $port]] scan flops are clocked from '$port'"
  }
}

# Strips of equal count from west to east, each walked in rows that turn at its ends
set band [dbu 30]
proc order_strip {flops} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $::band}] $flop
  }
  set ordered {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {$turn} {
      set line [lreverse $line]
    }
    set ordered [concat $ordered $line]
    set turn [expr {!$turn}]
  }
  return $ordered
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  lappend chains [order_strip [lrange $core_flops $first $last]]
}
lappend chains [order_strip [dict get $domains axil_clk]]

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

for {set i 0} {$i < $scan_chains} {incr i} {
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port of chain $i missing"
  }
  set from [$scan_in getNet]
  if {$from eq "NULL"} {
    set from [odb::dbNet_create $block "scan_in\[$i\]"]
    $scan_in connect $from
  }
  foreach flop [lindex $chains $i] {
    set inst [lindex $flop 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $from
    set from [output_net [$inst findITerm Q]]
  }

  # The port leaves its tie-off, which goes if nothing else uses it
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbNet_destroy $old
      if {$driver ne "NULL" && [string match *__conb_* [[$driver getMaster] getName]]} {
        set used 0
        foreach term [$driver getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  $scan_out connect $from
  puts "scan: chain $i holds [llength [lindex $chains $i]] flops"
}

save_stage 6_stitch 1
