source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)

# truncated wire ends on pins, which stop the incremental route with DRT-1231
source [file join $script_dir wire_ends.tcl]
lassign [extend_split_ends $block] ends nets
puts "eco route: $ends split wire ends on pins of $nets nets take the default extension"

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
