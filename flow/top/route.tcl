source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$flow(MAX_ROUTING_LAYER) 0.25
estimate_parasitics -placement

# global route, which stops on any overflow
pin_access
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

sta::redirect_file_begin $reports/5_route_global_before_repair.rpt
report_corner_slacks
sta::redirect_file_end

# repair with global route parasitics, each step followed by legal placement and a route of the moved nets
# hold is left to the sessions of one corner after the tree, and to an ECO on the routed database
# the scan enable's case analysis is lifted here too, or the resizer leaves its tree as the placement's
# estimate left it. The margin covers the coupling that extraction adds to the router's estimate
# the repair runs again while misses remain, up to three passes, because the legalizer moves the repeaters
# that it sets over the slices to the nearest rows, up to 50 um along their wires (11 misses after the first
# pass, 1 after the second and none after the third on the tree stage's database of 5ca8f78)
foreach pass {1 2 3} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    join_fences
    detailed_placement -max_displacement {55 55}
    global_route -end_incremental -congestion_report_file $reports/5_route_congestion_design_$pass.rpt
    estimate_parasitics -global_routing
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "route: $misses pins over slew or capacitance after design repair pass $pass"
    if {!$misses} {
        break
    }
}

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 85 -verbose
global_route -start_incremental
join_fences
detailed_placement -max_displacement {55 55}
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_timing.rpt
estimate_parasitics -global_routing
global_connect

sta::redirect_file_begin $reports/5_route_global.rpt
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_corner_slacks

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
