source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)

# the global route and its repairs come from the stages before, and were judged there
if {![grt::have_routes]} {
    error "route: $::env(STAGE_INPUT) holds no global route"
}

# detailed route, which must leave no violation
detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set drc_file [open $reports/5_route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "route: $violations violations after detailed routing"
if {$violations} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    error "route: $violations violations remain, in $reports/5_route_drc.rpt"
}

# the kit's technology gives no antenna rules, so this check reports none, as at the slice
check_antennas -report_file $reports/5_route_antennas.rpt

# fill after routing takes filler cells alone, since decap cells placed beside routed wires can break spacing
set fillers {}
foreach master $flow(FILL_CELLS) {
    if {[string match FILLER* $master]} {
        lappend fillers $master
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

report_design_area
write_db $::env(STAGE_OUTPUT)
