# Clock insertion delay and skew of the routed block at one corner, from its extracted
# parasitics, by the functional constraints. Writes reports/clocks_CORNER.txt with the timer's
# latency and skew reports of each clock; flow/clock_report.py reads them.

set lib_corners [list $::env(REPORT_CORNER)]
source [file join [file dirname [info script]] layout_setup.tcl]

set corner $::env(REPORT_CORNER)
set reports [file join $results reports]
file mkdir $reports
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

set out [file join $reports clocks_$corner.txt]
sta::redirect_file_begin $out
foreach clock {clk axil_clk} {
  puts "clock $clock"
  report_clock_latency -clock $clock -digits 4
  report_clock_skew -clock $clock -digits 4
}
sta::redirect_file_end
puts "clock_report: $corner written to $out"
