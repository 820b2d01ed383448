source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_LEVEL_DIR)
set output $folder/$level.$mode.$corner.sdc

# cells and macros of the one corner, with the slice's abstract and view of that corner for the top
source $flow(PLATFORM_TCL)
read_lef $flow(TECH_LEF)
foreach lef [concat $flow(SC_LEF) $flow(ADDITIONAL_LEFS)] {
    if {![string match rps_slice* [file tail $lef]]} {
        read_lef $lef
    }
}
set flow_corner [dict get {SS WC TT TC FF BC} $corner]
foreach lib $flow(${flow_corner}_LIB_FILES) {
    if {![string match *rps_slice_* [file tail $lib]]} {
        read_liberty $lib
    }
}
if {$level eq "rps_top"} {
    read_lef $::env(HANDOFF_SLICE_LEF)
    read_liberty $::env(HANDOFF_SLICE_LIB)
}

read_verilog $folder/$level.v
link_design $level
set spef $folder/$level.$corner.spef
read_spef $spef

# signed-off constraints, read with the tree built as sign-off reads them
# the session is openroad's, not sta's, because only there does the mean clock arrival leave the
# macros' clock pins out, as sign-off does
set ::clock_tree_built 1
fail_on_messages $level.$mode.sdc {read_sdc $folder/$level.$mode.sdc}

# a port load set after the parasitics is timed only once they are read again
read_spef $spef

write_sdc -no_timestamp $output

# figures for the read-back of the written file
set figures [timing_figures]
set figures_file [open $::env(HANDOFF_FIGURES) w]
puts $figures_file $figures
close $figures_file
puts "constraints: [file tail $output] written from $level.$mode.sdc at $corner, setup slack\
    [dict get $figures setup] ps, hold slack [dict get $figures hold] ps"
