source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_LEVEL_DIR)/$level.$corner.lib

# cells and macros of the one corner, with the slice's view of that corner for the top
source $flow(PLATFORM_TCL)
set flow_corner [dict get {SS WC TT TC FF BC} $corner]
foreach lib $flow(${flow_corner}_LIB_FILES) {
    if {![string match *rps_slice_* [file tail $lib]]} {
        read_liberty $lib
    }
}
if {$level eq "rps_top"} {
    read_liberty $::env(HANDOFF_SLICE_LIB)
}

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_LEVEL_DIR)/$level.$corner.spef

# the view's constraints, read with the tree built as the flow reads them after clock tree synthesis
set ::clock_tree_built 1
fail_on_messages "constraints" {read_sdc $::env(HANDOFF_VIEWS_SDC)}

write_timing_model -library_name ${level}_$corner -cell_name $level $output
puts "liberty: $level.$corner.lib from [file tail $::env(HANDOFF_ODB)] and $level.$corner.spef"

# ports whose arcs pass an SRAM macro, which rest on its typical-only view
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
if {[llength $macros]} {
    set estimates {}
    foreach port [all_inputs -no_clocks] {
        if {[llength [find_timing_paths -path_delay min_max -from $port -to $macros]]} {
            lappend estimates [get_full_name $port]
        }
    }
    foreach port [all_outputs] {
        if {[llength [find_timing_paths -path_delay min_max -from $macros -to $port]]} {
            lappend estimates [get_full_name $port]
        }
    }
    if {[llength $estimates]} {
        puts "liberty: $level.$corner.lib has estimates, the arcs of [llength $estimates] ports through the\
            [llength $macros] SRAM macros: [lrange $estimates 0 9]"
    } else {
        puts "liberty: $level.$corner.lib has no arc through the [llength $macros] SRAM macros"
    }
}
