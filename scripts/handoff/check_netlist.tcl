source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set netlist $::env(HANDOFF_NETLIST)
set corners $::env(HANDOFF_CORNERS)

# cells and macros of each corner, and for the top the slice's view handed off beside it
# the platform's cells have timing groups from output ports, which its own script silences in openroad
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
    set flow_corner [dict get {SS WC TT TC FF BC} $corner]
    foreach lib $flow(${flow_corner}_LIB_FILES) {
        if {![string match *rps_slice_* [file tail $lib]]} {
            read_liberty -corner $corner $lib
        }
    }
    if {$level eq "rps_top"} {
        fail_on_messages "rps_slice.$corner.lib" {read_liberty -corner $corner $folder/rps_slice/rps_slice.$corner.lib}
    }
}

# netlist, every leaf of which must find its cell in the libraries
fail_on_messages [file tail $netlist] {
    read_verilog $netlist
    link_design $level
}
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    incr leaves
    if {[llength [get_lib_cells -quiet -of_objects $inst]] == 0} {
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
if {[llength $unlinked]} {
    puts "FAIL: [file tail $netlist]: [llength $unlinked] cells have no timing view, [lrange $unlinked 0 4]"
    exit 1
}
if {$leaves == 0} {
    puts "FAIL: [file tail $netlist]: $level has no cells"
    exit 1
}
puts "netlist: [file tail $netlist] links as $level at [join $corners {, }], $leaves cells"

# constraints of a mode, read as sign-off reads them once the tree is built, in which a name that
# matches nothing fails the view
if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
    set ::clock_tree_built 1
    fail_on_messages [file tail $sdc] {read_sdc $sdc}
    puts "constraints: [file tail $sdc] reads onto [file tail $netlist] with every object found"
    exit 0
}

# parasitics of each corner, every net of which must be found in the netlist
foreach corner $corners {
    set spef $folder/$level/$level.$corner.spef
    fail_on_messages [file tail $spef] {read_spef -corner $corner $spef}
    puts "parasitics: [file tail $spef] reads onto [file tail $netlist]"
}
