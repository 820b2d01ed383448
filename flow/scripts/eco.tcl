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
# has taken from its hold. The repair aims 25% under the slew limit, since a new route of every net moved
# extracted slews by up to a fifth: on the release build's slice a BUFx2 net read 273 ps before the ECO's
# route and 328 ps after it
set slew_limit 320
set slew_margin 25
set hold_margin 6
proc count_misses {hold_margin} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %d slew or capacitance misses, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $electrical $setup $hold]
    return [expr {$electrical > 0 || $setup < 0 || $hold < $hold_margin}]
}

# the loads of a net with more than $split_loads loads whose extracted slew at a load lies above the repair's
# aim, in groups of at most $split_loads by halving the group along its longer side, each group behind a
# buffer at its middle. The resizer cannot judge these nets: on the release build's routed slice a BUFx16f
# with 86 loads read 385 ps at its far loads once extracted, and 100 ps on the placement estimate that the
# resizer gives the nets it changes
set split_loads 24
proc split_groups {loads} {
    if {[llength $loads] <= $::split_loads} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}
proc split_slow_nets {} {
    set aim [expr {$::slew_limit * (100 - $::slew_margin) / 100.0}]
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::split_loads + 1} {
            continue
        }
        set loads {}
        set worst 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                # a tie cell's net holds a constant (the macros' write masks), whose slew times nothing
                set tied [expr {$tied || [string match TIE* [[[$iterm getInst] getMaster] getName]]}]
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $name $x $y]
        }
        if {$tied || [llength $loads] <= $::split_loads || $worst <= $aim} {
            continue
        }
        set groups [split_groups $loads]
        foreach group $groups {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
            set y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
                -load_pins [get_pins [lmap load $group {lindex $load 0}]] -location [list $x $y] \
                -buffer_name eco_split_$count -net_name eco_split_net_$count
            incr count
        }
        puts [format "eco: %d loads of %s, up to %.1f ps, split in %d groups" [llength $loads] [$net getName] \
            $worst [llength $groups]]
    }
    return $count
}

# one round: repair in place on the extracted wires, a new route of every net, fill, extraction
proc eco_round {round} {
    global block flow reports slew_margin hold_margin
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
    # the nets that the repair changes get the placement estimate, the others keep their extracted
    # parasitics; without an estimate the resizer took a changed net's wire as none (EST-0027)
    estimate_parasitics -placement
    foreach corner $::corners {
        read_spef -corner $corner $::stem.spef
    }
    puts "eco: round $round, [split_slow_nets] buffers split slow nets"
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
    puts "eco: round $round, $resized cells resized"
    # an overlap stops the stage here rather than after routing
    check_placement -verbose
    puts "eco: round $round, [expr {[llength [$block getInsts]] - $cells_before}] cells added"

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
    puts "eco: round $round, $violations violations after detailed routing"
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
    sta::redirect_file_begin $reports/5_eco_after_$round.rpt
    report_corner_slacks
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
}

sta::redirect_file_begin $reports/5_eco_before.rpt
report_corner_slacks
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

# the database is written only ahead of extraction, which drops the router's patches. A second round runs
# only for a miss of a limit itself, since each round routes every net again (about 50 minutes on 8 threads)
set max_rounds 2
if {![count_misses $hold_margin]} {
    puts "eco: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
} else {
    set round 1
    eco_round $round
    while {[count_misses 0]} {
        if {$round == $max_rounds} {
            puts "eco: misses remain after $round rounds, in $reports/5_eco_after_$round.rpt"
            break
        }
        incr round
        eco_round $round
    }
}
file delete $stem.spef
