# Scan flops for every flop, and scan_en on every clock gate's test enable

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The twin has the flop's own pins plus SCD and SCE, so the cell is made anew and rewired
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {__(e?df|dlclkp)} [$master getName]]} continue
  set twin [$db findMaster [regsub {__(e?df|dlclkp)} [$master getName] {__s\1}]]
  if {$twin eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {[string match *df* [$twin getName]]} {
    incr flops
  }
}

# Every clock gate opens in shift; gates tied off by synthesis lose their tie cells
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net ne $scan_en} {
    if {$net ne "NULL"} {
      $sce disconnect
      lappend ties $net
    }
    $sce connect $scan_en
  }
  incr gates
}
foreach inst [$block getInsts] {
  if {[string match *__sdf* [[$inst getMaster] getName]]
      || [string match *__sedf* [[$inst getMaster] getName]]} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_en} {
      $sce connect $scan_en
    }
  }
}
foreach net [lsort -unique $ties] {
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  odb::dbNet_destroy $net
  if {$driver eq "NULL" || ![string match *__conb_* [[$driver getMaster] getName]]} continue
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $driver
  }
}
global_connect

puts "scan: $flops flops swapped, $gates clock gates on scan_en"
save_stage 4_scan 1
