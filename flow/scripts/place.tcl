source [file join [file dirname [info script]] load.tcl]
source [file join $script_dir scan.tcl]

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# global placement
# the channels between macro stacks fill with logic first, and their mouths then crowd with the pins' wires,
# so the first 2 um in front of each pin edge take cells at half density. The detailed placer reads these
# partial blockages as full ones, so they go again after global placement
set mouth [expr {2 * [$block getDbUnitsPerMicron]}]
set blockages {}
foreach master {fakeregfile_128x64 fakeregfile_64x64} {
    foreach inst [insts_of $master] {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x0 [$box xMax]
            set x1 [expr {$x0 + $mouth}]
        } else {
            set x1 [$box xMin]
            set x0 [expr {$x1 - $mouth}]
        }
        set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
        $blockage setMaxDensity 50
        lappend blockages $blockage
    }
}

# spare cells on a grid over the rows, clear of the macros, their halos and the pin mouths
source [file join $script_dir spare.tcl]
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set mouths {}
foreach blockage $blockages {
    set box [$blockage getBBox]
    lappend mouths [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set forbidden $mouths
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend forbidden [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
spare_begin $mouths
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set cell_area [logic_area [$block getInsts]]
set clock_net [[$block findBTerm clk] getNet]
set enable_net [port_net $block scan_en]
set points [spare_grid $core_box [spare_clusters_for $cell_area] $forbidden]
foreach point $points {
    insert_spare_cluster {*}$point $core_box NULL $clock_net $enable_net
}
puts [format "place: %d spare clusters of %.2f um2 beside %.1f um2 of cells, %.2f%%" [llength $points] \
    [spare_cluster_area] $cell_area [expr {100.0 * [llength $points] * [spare_cluster_area] / $cell_area}]]

# the padded cells fill about 60% of the free rows, so a target density just above it spreads them
# evenly and leaves room near every macro pin for the tree and hold buffers
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

# clock gate clones
# a gate's registers follow their bit slices across the slice, up to 54 x 71 um for one gate, and the tree
# builder gives a net of 200 sinks or fewer no leaf clusters, so its leaf wires would span that spread
# and detour around the macros. The registers of each gate are split at every macro's west and east edge,
# since no horizontal layer crosses a macro, and then halved across their longer side until each group
# lies within 20 um. Every group after the first gets a clone of the gate at its centre
proc location_groups {sinks limit edges} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set width [expr {$east - $west}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach edge $edges {
        if {$west < $edge && $edge <= $east} {
            set west_side {}
            set east_side {}
            foreach sink $sinks {
                if {[lindex $sink 1] < $edge} {
                    lappend west_side $sink
                } else {
                    lappend east_side $sink
                }
            }
            return [concat [location_groups $west_side $limit $edges] [location_groups $east_side $limit $edges]]
        }
    }
    if {$width <= $limit && $height <= $limit} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $edges] \
        [location_groups [lrange $sorted $half end] $limit $edges]]
}

set macro_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set macro_edges [lsort -integer -unique $macro_edges]
set spread_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set clones 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [insts_of ICGx1_ASAP7_75t_R]] {
    set clock_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm getInst] ne $gate} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [location_groups $sinks $spread_limit $macro_edges]
    foreach group [lrange $groups 1 end] {
        incr clones
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$clones"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "[$clock_net getName]_clone_$clones"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        set x_sum 0
        set y_sum 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $clone_net
            incr x_sum $x
            incr y_sum $y
        }
        $clone setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $clone setPlacementStatus PLACED
    }
}
puts "place: $clones clock gate clones"

# scan chains by clock gate, two of equal length
# the registers behind one gate share their clock arrival within a few picoseconds, while the gates'
# branches of the tree differ by up to 60, so a chain takes one gate's registers before the next gate's
# and needs hold buffers only at the steps between gates. Gates and the registers of each gate follow
# in a greedy shortest tour from the first scan input
proc nearest_tour {points x y} {
    set tour {}
    while {[llength $points]} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set point [lindex $points $best]
        lappend tour $point
        set points [lreplace $points $best $best]
        lassign $point -> x y
    }
    return $tour
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set gate clk
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [[$iterm getInst] getName]
        }
    }
    lassign [$inst getLocation] x y
    dict lappend domains $gate [list $inst $x $y]
}

set centres {}
dict for {gate flops} $domains {
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
        incr x_sum [lindex $flop 1]
        incr y_sum [lindex $flop 2]
    }
    lappend centres [list $gate [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}]]
}

set start [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set x [$start xMin]
set y [$start yMin]
set order {}
foreach centre [nearest_tour [lsort -index 0 $centres] $x $y] {
    set tour [nearest_tour [dict get $domains [lindex $centre 0]] $x $y]
    lassign [lindex $tour end] -> x y
    lappend order {*}[lmap flop $tour {lindex $flop 0}]
}

set chain_count 2
set chain_size [expr {double([llength $order]) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order [expr {round($chain * $chain_size)}] [expr {round(($chain + 1) * $chain_size) - 1}]]
    set previous_net [port_net $block "scan_in\[$chain\]"]
    foreach flop $members {
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }
    connect_scan_out $block "scan_out\[$chain\]" $previous_net [lindex $members end]
    puts "place: scan chain $chain of [llength $members] flops"
}
puts "place: [dict size $domains] clock domains on the chains"

# electrical repair
# the resizer leaves a net alone that case analysis holds constant, and the scan enable reaches every flop
# and clock gate, so its case analysis is lifted while ports and nets are buffered
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
check_placement -verbose

# supplies of the buffers added here
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(STAGE_OUTPUT)
