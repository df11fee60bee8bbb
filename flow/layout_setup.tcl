# Libraries and settings shared by the layout stages

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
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
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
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
