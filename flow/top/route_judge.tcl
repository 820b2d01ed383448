source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set stage [file rootname [file tail $::env(STAGE_INPUT)]]
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)

if {![grt::have_routes]} {
    error "route judge: $::env(STAGE_INPUT) holds no global route"
}
estimate_parasitics -global_routing

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the
# scan enable is held at the flops' own enables instead, and each gate is left to its enable
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

set report $reports/${stage}_timing_${mode}_[join $corners _].rpt
sta::redirect_file_begin $report
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_corner_slacks

# negative setup slack, or hold slack below the floor, at any loaded corner stops the flow here
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < 0 || $hold < $::env(TOP_HOLD_FLOOR)} {
        error [format "route judge: %s at %s misses, setup %.1f ps, hold %.1f ps against a floor of %s ps, see %s" \
            $mode $corner $setup $hold $::env(TOP_HOLD_FLOOR) $report]
    }
}

set marker [open $::env(STAGE_OUTPUT) w]
puts $marker "global route of $stage judged in $report"
close $marker
