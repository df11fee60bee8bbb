# vdisp synthesis: gatesyn tools/synth.tcl OUT_DIR TECH_DIR SDC RTL_FILES..

lassign $argv out_dir tech_dir sdc_file
set rtl_files [lrange $argv 3 end]
if {$out_dir eq "" || $sdc_file eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR TECH_DIR SDC RTL_FILES.."
}
file mkdir $out_dir

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count 8

# Libraries
# The slow corner comes first and sets the units; the SRAM's typical view comes last.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $tech_dir/${sram}_TT_1p8V_25C.lib

# Wire estimate
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $tech_dir/$sram.lef

# Cell choice
set barred {}
set list [open $tech_dir/dont_use.txt]
while {[gets $list line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend barred [lindex $line 0]
}
close $list
if {[llength $barred] < 36} {
    error "dont_use.txt holds [llength $barred] cells, fewer than the platform's own set"
}
set_dont_use $barred
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4

# Registers stay as written, in their own polarity, so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register groups, with the test-enable gate of the kit
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# Units stay as modules for the count; logic is still optimised across them
set_keep_hierarchy -all -across

# Design and constraints
read_rtl -top vdisp $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# Netlist
write_netlist -flat -paths $out_dir/vdisp.v
write_register_record -flat $out_dir/registers.tsv

# Reports
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

# Cells by unit, from the flat netlist's instance paths
set cell_area {}
foreach cell [get_lib_cells *] { dict set cell_area [get_name $cell] [get_property $cell area] }
set columns {cells registers gates logic area}
set units {}
set netlist [open $out_dir/vdisp.v]
set in_top 0
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+vdisp\M} $line]} { set in_top 1; continue }
    if {!$in_top} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(\S+)\s+\\?(\S+)\s*\(} $line -> type name]} continue
    if {![dict exists $cell_area $type]} continue

    set path [split $name .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {[string match "u_*hist" $unit] && [string match "u_bank*" [lindex $path 1]]} {
        set unit $unit.[lindex $path 1]
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach key $columns { set count($unit,$key) 0 }
    }
    set kind [expr {[string match "*df*" $type] ? "registers" : [string match "*dlclkp*" $type] ? "gates" : "logic"}]
    incr count($unit,cells)
    incr count($unit,$kind)
    set count($unit,area) [expr {$count($unit,area) + [dict get $cell_area $type]}]
}
close $netlist
if {![llength $units]} { error "no library cells found in $out_dir/vdisp.v" }

set report [open $out_dir/cells_by_unit.txt w]
set layout "%-20s %8s %10s %6s %8s %12s"
puts $report [format $layout unit {*}[lrange $columns 0 3] area_um2]
foreach key $columns { set count(total,$key) 0 }
foreach unit [concat [lsort $units] total] {
    if {$unit ne "total"} {
        foreach key $columns { set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}] }
    }
    puts $report [format $layout $unit {*}[lmap key [lrange $columns 0 3] { set count($unit,$key) }] \
        [format %.1f $count($unit,area)]]
}
close $report
