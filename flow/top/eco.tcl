source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set stem [file rootname $::env(STAGE_OUTPUT)]
set tag ${mode}_[join $corners _]
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$flow(MAX_ROUTING_LAYER) 0.25

# fillers out ahead of extraction, since the resizer refuses to work on parasitics that an edit of the
# database has made stale. The database is copied unchanged when nothing is repaired
proc remove_fillers {} {
    foreach inst [$::block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    estimate_parasitics -placement
}
remove_fillers

# parasitics extracted as in the final stage, in a session of its own, since extraction drops the router's
# patches from the database in memory and the repair routes only the nets it changes
proc extract {database} {
    set output $::stem.spef
    exec env STAGE_INPUT=$database STAGE_OUTPUT=$output openroad -exit -no_init -no_splash \
        -threads $::env(NUM_CORES) [file join $::script_dir extract.tcl] > $::stem.extract.log 2>@1
    read_spef $output
}
extract $::env(STAGE_INPUT)

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the
# scan enable is held at the flops' own enables instead
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

# paths from the slices are repaired with more margin, as in the hold stages
derate_slice_outputs_for_hold

# hold within 5 ps of zero is repaired, since flat timing with the slices' netlists reads a few ps less.
# Slew and capacitance misses start a round too: global routing's estimate of the long upper-layer wires
# that broadcast the configuration from the south strip was about 40% low (place4461/Y read 364.3 ps after
# extraction against the limit of 320, after the route stage's repair had read it under 256), and only
# the extracted wires show them
set hold_margin 5
set slew_limit 320
proc design_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc count_misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps, %d pins over slew, %d over capacitance" \
        $setup $hold $slews $caps]
    return [expr {$setup < 0 || $hold < $::hold_margin || $slews + $caps > 0}]
}

proc report_round {file} {
    sta::redirect_file_begin $file
    report_corner_slacks
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
}

# the loads of a net with more than $split_loads loads whose extracted slew at a load lies above the aim, in
# groups of at most $split_loads by halving the group along its longer side, each group behind a buffer at
# its middle. The resizer cannot mend these nets on the routed top: the 108 loads of the diagnostics
# select behind a BUFx24 repair buffer in the channel between the slice rows read up to 443 ps once
# extracted, and the resizer, which can size the driver no further, left them. The aim lies 15% under the
# limit, since only the changed nets are routed again
set split_loads 24
set split_margin 15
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
proc split_slow_nets {round} {
    set aim [expr {$::slew_limit * (100 - $::split_margin) / 100.0}]
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $::split_loads + 1} {
            continue
        }
        # a tie cell's net holds a constant, whose slew times nothing
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "eco: net [$net getName] is not found by the timer"
        }
        set loads {}
        set worst 0
        foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $pin $x $y]
        }
        if {$tied || [llength $loads] <= $::split_loads || $worst <= $aim} {
            continue
        }
        set groups [split_groups $loads]
        foreach group $groups {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
            set y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $sta_net \
                -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
                -buffer_name eco_split_${round}_$count -net_name eco_split_net_${round}_$count
            incr count
        }
        puts [format "eco: %d loads of %s, up to %.1f ps, split in %d groups" [llength $loads] [$net getName] \
            $worst [llength $groups]]
    }
    return $count
}

# the endpoints under the hold margin on the extracted wires, each with the net at its pin
proc hold_endpoints {} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 200 \
        -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            puts [format "eco: hold %.1f ps at the port %s is left to the resizer" [get_property $path slack] \
                [get_full_name $pin]]
            continue
        }
        lappend endpoints [list $pin [$iterm getNet] [get_property $path slack]]
    }
    return $endpoints
}

# a buffer ahead of each endpoint that was under the hold margin on the extracted wires and whose pin the
# resizer's hold repair left on the same net. The resizer judges the nets it tries on the incremental global
# route: on the routed top it read the scan path pacer_rate[7] to cfg_readmit_interval[4]/SI, whose slower
# slew at SI there gave 2.3 ps less hold time, as met, and left it at -3.3 ps extracted in every round; a
# BUFx2 ahead of the pin read +20.8 ps. An endpoint within 50 ps of its setup limit at the loaded corner is
# left and reported
proc pad_hold {round endpoints} {
    set count 0
    foreach endpoint $endpoints {
        lassign $endpoint pin net hold
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] ne $net} {
            continue
        }
        # an endpoint without a setup check has no setup to lose
        set setup_paths [find_timing_paths -path_delay max -to $pin]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
        if {$setup < 50} {
            puts [format "eco: hold %.1f ps at %s left, since its setup slack is %.1f ps" $hold [get_full_name $pin] $setup]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_${round}_$count -net_name eco_hold_net_${round}_$count
        puts [format "eco: hold %.1f ps at %s, which the resizer left, gets a buffer ahead of it" $hold \
            [get_full_name $pin]]
        incr count
    }
    return $count
}

# the cells that drive clock nets: the tree's buffers, delay cells and clock gates
proc clock_cells {} {
    set cells [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set cells [$iterm getInst] 1
            }
        }
    }
    return $cells
}

# the changed nets are routed in a session of their own on the globally routed database, since a route in
# the repair's session ended with 535 shorts and spacing faults that no iteration mended
proc route_round {grt_odb routed_odb drc_report round} {
    set log $::stem.route$round.log
    set start [clock seconds]
    set status [catch {exec env STAGE_INPUT=$grt_odb STAGE_OUTPUT=$routed_odb ECO_DRC_REPORT=$drc_report \
        openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) [file join $::script_dir eco_route.tcl] \
        > $log 2>@1} message]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^eco route: .*$} $text] {
        puts $line
    }
    if {$status || ![file exists $routed_odb]} {
        foreach line [regexp -all -inline -line {^\[ERROR.*$} $text] {
            puts $line
        }
        error "detailed routing of round $round stopped, see $log"
    }
    puts [format "eco: round %d routed in %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]
}

# the fence rule of the other stages, for the round's new cells only: joining a locked cell of the route
# stage to the fence beside it left that cell outside its fence (DPL-0033, load_slew5138 beside the merge)
proc join_new_cells {insts} {
    set count 0
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                lappend groups [fence_of_loads $net $inst]
            }
        }
        set groups [lsort -unique $groups]
        set group [lindex $groups 0]
        if {[llength $groups] != 1 || $group eq "NULL" || [fence_distance $inst $group] > $::fence_reach} {
            set group [fence_at $inst]
        }
        if {$group ne "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    puts "fences: $count of [llength $insts] new cells joined a fence"
}

# one round of repair in place: the resizer's changed nets take their parasitics from an incremental global
# route, and only the changed nets are routed again. A full route again moved the clock tree's wires, and
# with them the latencies that the repair had counted on
proc repair_round {round} {
    global_route -start_incremental
    set before [dict create]
    foreach inst [$::block getInsts] {
        dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # slow nets of many loads split on the extracted wires, slew and capacitance where they miss, then setup,
    # then hold, and a buffer ahead of each endpoint that the hold repair left
    set hold_endpoints [hold_endpoints]
    puts "eco: round $round, [split_slow_nets $round] buffers split slow nets"
    if {[design_misses]} {
        repair_design -slew_margin 20 -cap_margin 10
    }
    repair_timing -setup -setup_margin 0 -max_utilization 85 -verbose
    repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 -max_utilization 85 -verbose
    puts "eco: round $round, [pad_hold $round $hold_endpoints] buffers ahead of hold endpoints"

    # the cells that the repair left alone are locked while the new and resized ones are legalized, since
    # a moved register takes its clock wire with it, and a moved clock cell its branch. Where that finds no
    # room, the clock tree's cells and the registers stay locked, and only then may every cell move
    # new cells keep a site from their neighbours, which leaves the router room to reach their pins
    set added {}
    set added_insts {}
    foreach inst [$::block getInsts] {
        if {![dict exists $before $inst]} {
            lappend added [$inst getName]
            lappend added_insts $inst
        }
    }
    if {[llength $added]} {
        join_new_cells $added_insts
        set_placement_padding -instances [get_cells $added] -left 1 -right 1
    }

    set clock [clock_cells]
    set tiers [list unchanged {clock tree and register} none]
    foreach tier $tiers {
        set locked {}
        foreach inst [$::block getInsts] {
            if {![dict exists $before $inst] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set unchanged [expr {[dict get $before $inst] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
            if {($tier eq "unchanged" && $unchanged)
                || ($tier ne "unchanged" && $tier ne "none" && ([dict exists $clock $inst] || [[$inst getMaster] isSequential]))} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        set placed [expr {![catch {detailed_placement -max_displacement {55 55}} message]}]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {$placed} {
            puts "eco: round $round legalized around [llength $locked] locked cells ($tier)"
            break
        }
        puts "eco: round $round could not legalize around the locked cells ($tier): $message"
    }
    if {!$placed} {
        error "eco: round $round found no legal placement"
    }
    check_placement -verbose
    global_connect

    # the nets of each new, resized or moved cell lose their wires and are routed again
    set changed 0
    set moved 0
    foreach inst [$::block getInsts] {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $inst]} {
            if {[dict get $before $inst] eq $now} {
                continue
            }
            incr moved
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr changed
            }
        }
    }

    puts "eco: round $round: [expr {[llength [$::block getInsts]] - [dict size $before]}] cells added,\
        $moved moved or resized, $changed wires removed"
    set drc_report $::reports/5_eco_${::tag}_${round}_drc.rpt
    global_route -end_incremental -congestion_report_file $::reports/5_eco_${::tag}_${round}_congestion.rpt

    write_db ${::stem}_round${round}_grt.odb
    route_round ${::stem}_round${round}_grt.odb ${::stem}_round$round.odb $drc_report $round
    file delete ${::stem}_round${round}_grt.odb
}

report_round $reports/5_eco_${tag}_before.rpt

# worst setup and hold slack, the lower of the two against its own target
proc score {} {
    return [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]],
        [sta::time_sta_ui [sta::worst_slack_cmd min]] - $::hold_margin)}]
}

# worst setup and hold slack against zero
proc slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# a round stands when it leaves fewer slew and capacitance misses without losing met timing, or as many
# with no lower score. Met timing is setup and hold at zero or more, not the hold margin: the rebuilt top's
# first SS round took its slew misses from 31 to 2 and its setup from +37.0 to +45.9 ps, and left hold at
# +4.0 ps, which the margin's score had read as a loss, so the round was dropped with every miss
proc round_stands {slacks score misses best_slacks best_score best_misses} {
    if {$misses < $best_misses} {
        foreach slack $slacks best $best_slacks {
            if {$slack < min($best, 0)} {
                return 0
            }
        }
        return 1
    }
    return [expr {$misses == $best_misses && $score >= $best_score}]
}

# rounds until nothing misses: each round places its buffers on estimated wires, and the routed nets come
# out faster or slower than the estimate, so the next round starts from the extraction of the last. A round
# that leaves the worst slack lower than it found it is dropped, and the one before it stands
set max_rounds 2
if {![count_misses]} {
    puts "eco: nothing to repair"
    file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
} else {
    set best_score [score]
    set best_slacks [slacks]
    set best_misses [design_misses]
    set best $::env(STAGE_INPUT)
    for {set round 1} {$round <= $max_rounds} {incr round} {
        if {[catch {repair_round $round} message]} {
            puts "eco: round $round stopped ($message), and the one before it stands"
            break
        }
        extract ${stem}_round$round.odb
        report_round $reports/5_eco_${tag}_${round}_after.rpt
        set misses [count_misses]
        set round_score [score]
        set round_slacks [slacks]
        set round_misses [design_misses]
        if {![round_stands $round_slacks $round_score $round_misses $best_slacks $best_score $best_misses]} {
            puts [format "eco: round %d left %.1f ps and %d slew or capacitance misses against %.1f ps and %d before it, and is dropped" \
                $round $round_score $round_misses $best_score $best_misses]
            break
        }
        set best_score $round_score
        set best_slacks $round_slacks
        set best_misses $round_misses
        set best ${stem}_round$round.odb
        if {!$misses} {
            break
        }
    }
    puts "eco: [file tail $best] stands"
    file copy -force $best $::env(STAGE_OUTPUT)
    file mtime $::env(STAGE_OUTPUT) [clock seconds]
    foreach database [glob -nocomplain ${stem}_round*.odb] {
        file delete $database
    }
}
file delete $stem.spef $stem.extract.log
