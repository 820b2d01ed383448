source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$flow(MAX_ROUTING_LAYER) 0.25
estimate_parasitics -placement

set db [ord::get_db]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_net [[$block findBTerm clk] getNet]

# the slices' own insertion delay at the slow and fast corners, midway between their earliest and latest
# register, from the clock pin's clock tree path arcs in the views of those corners
foreach {corner role} {WC slow BC fast} {
    set view_path [lsearch -inline $flow(${corner}_LIB_FILES) *rps_slice_${role}.lib]
    set view_file [open $view_path]
    set view [read $view_file]
    close $view_file
    foreach side {min max} {
        set pattern [format {pin\("clk"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
        if {![regexp $pattern $view -> insertion($side)]} {
            error "cts: $view_path gives the clock pin no $side clock tree path"
        }
    }
    dict set slice_insertion $corner [expr {($insertion(min) + $insertion(max)) / 2}]
    puts [format "cts: slice insertion delay %.1f to %.1f ps at %s, balanced at %.1f" $insertion(min) $insertion(max) \
        $corner [dict get $slice_insertion $corner]]
}

# the slices' clock pins stand apart while the tree of the top's registers is built
set slice_clock [odb::dbNet_create $block slice_clk]
$slice_clock setSigType CLOCK
foreach inst [slices] {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $slice_clock
}

# the divided and forwarded clocks stand aside until the tree is balanced, so that clk reaches every leaf:
# with several corners loaded, a generated clock takes the slow corner's latency up to its source at the
# others too, and the balance is measured at two. The constraints create them again below
delete_generated_clock [get_clocks axi_clk_out]
delete_generated_clock [get_clocks axi_clk]

# tree from clk through the register file's divider gate and the other clock gates to the top's flops
# the builder's own latency balancing, which it runs with insertion delays, chained up to 24 delay buffers
# ahead of single clock gates here and left a nanosecond between branches, so it is left off and the
# branches are balanced below. The tree takes the flops' flavour
# small clusters keep each leaf net short: the default ones spanned 50 um, and their wires made the west
# strip's gates 200 ps later than the middle's. The tree's nets keep the default spacing: with the doubled
# spacing of a non-default rule, the global router spent its iterations dropping the rule net by net in the
# channels between the slices
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
    -repair_clock_nets -no_insertion_delay -apply_ndr none

# the slices' branch from the clock port, so that their pins can be clocked ahead of the top's registers: a
# buffer at the port, and one below each slice's clock pin, with repeaters on the long wires between them
# the tree builder takes no part here, because an early view's clock pin load lies outside its tables
proc place_buffer {name net x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster BUFx12f_ASAP7_75t_L] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    [$inst findITerm A] connect $net
    return $inst
}
lassign [[$block findBTerm clk] getFirstPinLocation] - port_x port_y
set slice_root [place_buffer slice_clk_root $clock_net $port_x [[$block getCoreArea] yMin]]
[$slice_root findITerm Y] connect $slice_clock
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [slices] {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set buffer [place_buffer clk_buffer_[$inst getName] $slice_clock [$box xMin] \
        [expr {[[$inst getBBox] yMin] - 1.08 * [$block getDbUnitsPerMicron] - $row_height}]]
    set net [odb::dbNet_create $block slice_clk_[$inst getName]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
}
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the estimate takes clock wires on M5, where repeaters are rarely due, but the router puts the tree's
# upper nets lower, and one that spanned 165 by 136 um read 413 ps of slew at SS on global-route
# parasitics, so long clock nets are split
repair_clock_nets -max_wire_length 100

# a register or clock gate that the builder hung on an upper net far from its driver gets a buffer of its
# own beside it, since the routed wire to slice_rst_n[5], 86 um from its driver, read 75 ps of slew at
# its clock pin at TT against 43 ps on the estimate. The balancing below counts the buffer's delay
set clock_reach 40.0
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock]
            || !([$master isSequential] || [string match ICG* [$master getName]])} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $clock_reach} {
            lappend far_sinks [list $iterm $x $y]
        }
    }
}
set far_count 0
foreach sink $far_sinks {
    lassign $sink iterm x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list [microns $x] [microns $y]] \
        -buffer_name clk_near_$far_count -net_name clk_near_net_$far_count
    incr far_count
}
puts "cts: $far_count clock pins farther than $clock_reach um from their driver took a buffer beside them"
join_fences
detailed_placement -max_displacement {55 55}
estimate_parasitics -placement

# clock arrival at a pin, late and rising, at each balanced corner
set balance_corners {WC BC}
proc clock_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} {
            continue
        }
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && $corner in $::balance_corners} {
                set time [sta::time_sta_ui [$path arrival]]
                if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
                    dict set found $corner $time
                }
            }
        }
        $paths finish
    }
    if {[dict size $found] != [llength $::balance_corners]} {
        error "cts: no clock arrival at [get_full_name $pin] at every corner"
    }
    return $found
}

# the clock tree below a net, as its leaves (register clock pins, slice clock pins and output ports, each
# with the delay at each corner by which it is to stand ahead of the registers) and its subtrees, each
# under the input pin that drives it
# the forwarded clock stands after the registers, because in shift mode its port is timed as data against
# their mean arrival, with no minimum delay outside. Its path reaches the port relatively later at the slow
# corner than at the fast one, so with 40 ps at the slow corner the room there allowed no delay cell, and
# with the spare cells' flops on the tree the port stood only 2.9 ps after the mean at the fast corner after
# the route stage's repair (hold -5.1 ps in shift mode). At 80 ps the chain goes in; the hold repair at the
# fast corner then delays the AXI4-Lite outputs, whose hold is timed against this port in functional mode
proc clock_subtree {net} {
    set leaves {}
    set children {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getName] eq [get_full_name $net]} {
            lappend leaves [sta::find_pin [$bterm getName]] {WC -80.0 BC -25.0}
        }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "rps_slice"} {
            lappend leaves $pin $::slice_insertion
        } elseif {[get_property $pin is_register_clock]} {
            lappend leaves $pin {WC 0.0 BC 0.0}
        } else {
            # the tree builder's dummy loads drive nothing
            set output [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $output] != 1} {
                error "cts: [get_full_name $cell] has [llength $output] outputs on the clock tree"
            }
            set output_net [get_nets -quiet -of_objects $output]
            if {$output_net ne "" && $output_net ne "NULL"} {
                lappend children $pin [clock_subtree $output_net]
            }
        }
    }
    return [list leaves $leaves children $children]
}

# arrivals at a corner of the registers, or of the other leaves with their offsets
proc leaf_times {tree corner others} {
    set times {}
    foreach {pin offsets} [dict get $tree leaves] {
        set offset [dict get $offsets $corner]
        if {($offset != 0.0) == $others} {
            lappend times [expr {[dict get [clock_arrivals $pin] $corner] + $offset}]
        }
    }
    foreach {pin subtree} [dict get $tree children] {
        lappend times {*}[leaf_times $subtree $corner $others]
    }
    return $times
}

# the delay at each corner that each leaf and each subtree can take before its earliest leaf reaches the
# target there
proc spare_delays {tree targets} {
    set spares {}
    set leaves {}
    foreach {pin offsets} [dict get $tree leaves] {
        set arrivals [clock_arrivals $pin]
        set spare {}
        foreach corner $::balance_corners {
            dict set spare $corner [expr {[dict get $targets $corner] - [dict get $arrivals $corner] - [dict get $offsets $corner]}]
        }
        lappend spares $spare
        lappend leaves $pin $spare
    }
    set children {}
    foreach {pin subtree} [dict get $tree children] {
        set annotated [spare_delays $subtree $targets]
        lappend spares [dict get $annotated spare]
        lappend children $pin $annotated
    }
    set least {}
    foreach corner $::balance_corners {
        dict set least $corner [tcl::mathfunc::min {*}[lmap spare $spares {dict get $spare $corner}]]
    }
    return [list spare $least leaves $leaves children $children]
}

# how many cells of a kind fit under the spare delay at every corner
proc cells_within {spare kind} {
    return [tcl::mathfunc::min {*}[lmap corner $::balance_corners {
        expr {int(floor([dict get $spare $corner] / $::delay_steps($kind,$corner)))}
    }]]
}

# a chain of delay cells ahead of a pin, as many slow cells as fit under the spare delay and fast ones for
# the rest, with the fast ones last, so that the pin sees a buffer's slew
proc insert_delay_chain {pin spare} {
    set slow [cells_within $spare slow]
    set rest {}
    foreach corner $::balance_corners {
        dict set rest $corner [expr {[dict get $spare $corner] - $slow * $::delay_steps(slow,$corner)}]
    }
    set fast [cells_within $rest fast]
    if {$slow && !$fast} {
        incr slow -1
        foreach corner $::balance_corners {
            dict set rest $corner [expr {[dict get $rest $corner] + $::delay_steps(slow,$corner)}]
        }
        set fast [cells_within $rest fast]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set core [$::block getCoreArea]
    lassign [$inst getLocation] x y
    set location [list [microns [expr {min(max($x, [$core xMin]), [$core xMax])}]] \
        [microns [expr {min(max($y, [$core yMin]), [$core yMax])}]]]
    foreach {kind count} [list slow $slow fast $fast] {
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $::delay_cells($kind) -load_pins $pin -location $location \
                -buffer_name clkdelay_$::delay_count -net_name clkdelay_net_$::delay_count
            incr ::delay_count
        }
    }
    return [expr {$slow + $fast}]
}

# delay chains at the input of each subtree whose leaves all have a fast cell's delay to spare at every
# corner, as long as the least of them allows, and nothing more below it in this pass. A leaf takes its
# own only when it is three fast cells early against its siblings, since a chain for each register costs
# more than the skew
proc insert_delays {tree} {
    set count 0
    foreach {pin spare} [dict get $tree leaves] {
        if {[cells_within $spare fast] >= 3} {
            incr count [insert_delay_chain $pin $spare]
        }
    }
    foreach {pin subtree} [dict get $tree children] {
        if {[cells_within [dict get $subtree spare] fast] >= 1} {
            incr count [insert_delay_chain $pin [dict get $subtree spare]]
        } else {
            incr count [insert_delays $subtree]
        }
    }
    return $count
}

# branches balanced at the slow and fast corners to the latest register of the built tree at each, and
# the other leaves by their offsets, in passes that each measure the legalized tree afresh. A chain takes
# no more than fits at both corners, since the tree's wires and clock gates make the corners' latencies
# differ branch by branch. The targets stay those of the first pass, since legalizing a chain can move a
# neighbour and make a leaf later, and a leaf later than a target stays as it is, which the report shows
# a BUFx2 adds at most 25 ps at the slow corner and 15 at the fast one, and the four-stage hold buffer 75
# and 42, so chains fall short rather than overshoot, and later passes make up the rest. The dont-use list
# bars the hold buffer as a weak driver, but in a chain it drives one delay cell, and it takes a third of
# the places that buffers would for the same delay, in channels that the top's routing needs
array set delay_cells {slow HB4xp67_ASAP7_75t_L fast BUFx2_ASAP7_75t_L}
array set delay_steps {slow,WC 75.0 slow,BC 42.0 fast,WC 25.0 fast,BC 15.0}
set delay_count 0
set root [get_nets [$clock_net getName]]
for {set pass 1} {$pass <= 8} {incr pass} {
    sta::worst_slack_cmd max
    set tree [clock_subtree $root]
    set spread_left 0
    foreach corner $balance_corners {
        set times [lsort -real [leaf_times $tree $corner 0]]
        set other_times [lsort -real [leaf_times $tree $corner 1]]
        if {$pass == 1} {
            dict set targets $corner [lindex $times end]
        }
        set target [dict get $targets $corner]
        puts [format "cts: pass %d at %s, %d registers from %.1f to %.1f ps, median %.1f, slices and port %.1f to %.1f, target %.1f" \
            $pass $corner [llength $times] [lindex $times 0] [lindex $times end] \
            [lindex $times [expr {[llength $times] / 2}]] [lindex $other_times 0] [lindex $other_times end] $target]
        if {$target - min([lindex $times 0], [lindex $other_times 0]) >= 2 * $delay_steps(fast,$corner)} {
            set spread_left 1
        }
    }
    if {!$spread_left} {
        break
    }
    set added [insert_delays [spare_delays $tree $targets]]
    puts "cts: $added delay cells"
    if {!$added} {
        break
    }

    # legal places before the next measure, since a chain that spreads along a crowded channel adds wire
    join_fences
    detailed_placement -max_displacement {55 55}
    estimate_parasitics -placement
}
puts "cts: $delay_count delay cells in all"
global_connect

# port budgets from the built tree
read_constraints_with_tree
estimate_parasitics -placement

sta::redirect_file_begin $reports/4_cts_before_repair.rpt
report_corner_slacks
report_slice_clocks
sta::redirect_file_end

# setup at the slow corner; hold follows in sessions with one corner each, since with several loaded the
# divided clock takes the slow corner's latency up to its gate at the fast one, and the repair here put
# 460 buffers on crossings into the register file that the fast corner alone does not need
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 85 -verbose

# legal placement and supplies of the new cells
join_fences
detailed_placement -max_displacement {55 55}
check_placement -verbose
global_connect
estimate_parasitics -placement

# clock tree figures
sta::redirect_file_begin $reports/4_cts_clock.rpt
foreach corner $corners {
    puts "corner $corner"
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}
report_slice_clocks
report_clock_pin_slews
sta::redirect_file_end

# timing after repair
sta::redirect_file_begin $reports/4_cts_timing.rpt
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

report_corner_slacks
report_design_area

write_db $::env(STAGE_OUTPUT)
