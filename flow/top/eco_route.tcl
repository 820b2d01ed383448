source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)

# wires removed ahead of the route: the signal nets of the named instances, or of every cell, clock nets
# aside, since the tree's latencies rest on their wires
proc unroute {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        return 1
    }
    return 0
}
set removed 0
if {$::env(ECO_UNROUTE) eq "all"} {
    foreach net [$block getNets] {
        incr removed [unroute $net]
    }
} else {
    foreach name $::env(ECO_UNROUTE) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco route: $name is not in the database"
        }
        foreach iterm [$inst getITerms] {
            incr removed [unroute [$iterm getNet]]
        }
    }
}
puts "eco route: $removed more signal nets lose their wires ($::env(ECO_UNROUTE))"

set drc_report $::env(ECO_DRC_REPORT)
pin_access
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set drc_file [open $drc_report]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "eco route: $violations violations after detailed routing"
if {$violations} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    error "eco route: $violations violations remain, in $drc_report"
}

# fill and supplies
set fillers {}
foreach master $flow(FILL_CELLS) {
    if {[string match FILLER* $master]} {
        lappend fillers $master
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $::env(STAGE_OUTPUT)
