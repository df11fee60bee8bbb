# Synthesis exactly as tools/synth.tcl runs it, keeping the inner stages and the hints that
# guide eqcheck. The netlist must come out byte for byte as build/synth/vdisp.v.
#   gatesyn tools/equiv/synth_stages.tcl STAGES_DIR HINTS_DIR OUT_DIR TECH_DIR SDC RTL_FILES..

lassign $argv stages_dir hints_dir
set argv [lrange $argv 2 end]
if {$stages_dir eq "" || $hints_dir eq "" || [llength $argv] < 4} {
    error "usage: gatesyn tools/equiv/synth_stages.tcl STAGES_DIR HINTS_DIR OUT_DIR TECH_DIR SDC RTL_FILES.."
}

# -stages only writes files and leaves the netlist as it is
rename synthesize synthesize_as_written
proc synthesize {args} {
    synthesize_as_written {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] .. synth.tcl]

write_hints $hints_dir
