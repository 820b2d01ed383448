source [file join [file dirname [info script]] load.tcl]

set reports $::env(SLICE_REPORTS)
set stem [file rootname $::env(STAGE_OUTPUT)]
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# parasitics extracted as in the final stage, which gave the sign-off slack to the picosecond
define_process_corner -ext_model_index 0 X
proc extract {} {
    extract_parasitics -ext_model_file $::flow(RCX_RULES)
    write_spef $::stem.spef
    foreach corner $::corners {
        read_spef -corner $corner $::stem.spef
    }
}
extract
set_propagated_clock [all_clocks]
read_constraints_with_tree
extract

# misses against the limits, and hold within 6 ps of zero, the most that timing the slice flat in a top
# has taken from its hold
set slew_margin 10
set hold_margin 6
proc count_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %d slew or capacitance misses, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $electrical $setup $hold]
    return [expr {$electrical > 0 || $setup < 0 || $hold < $::hold_margin}]
}

sta::redirect_file_begin $reports/5_eco_before.rpt
report_corner_slacks
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# the database is written only ahead of extraction, which drops the router's patches
if {![count_misses]} {
    puts "eco: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
} else {
    # repair in place
    # every placed cell that the repair left as it was is locked while the new and resized ones are legalized,
    # so that only those move; a resized cell that stayed locked kept its wider outline over its neighbour
    # (DPL-0033). The filler cells go first, the decap cells stay
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set masters_before [$inst getName] [[$inst getMaster] getName]
        }
    }
    set cells_before [llength [$block getInsts]]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -setup_margin 0 -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    set locked {}
    set resized 0
    dict for {name master} $masters_before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr resized
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: $resized cells resized"
    # an overlap stops the stage here rather than after routing
    check_placement -verbose
    puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

    # a new route of every signal and clock net
    # detailed routing of a routed database in which only the changed nets had lost their wires stopped on a
    # connectivity break in an untouched net and crashed, so every wire goes and the slice is routed again
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    global_route -congestion_report_file $reports/5_eco_congestion.rpt -verbose
    detailed_route -output_drc $reports/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    set drc_file [open $reports/5_eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc_file]]
    close $drc_file
    puts "eco: $violations violations after detailed routing"
    if {$violations} {
        error "eco: $violations violations remain, in $reports/5_eco_drc.rpt"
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

    extract
    sta::redirect_file_begin $reports/5_eco_after.rpt
    report_corner_slacks
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    count_misses
}
file delete $stem.spef
