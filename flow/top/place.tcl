source [file join [file dirname [info script]] load.tcl]
source [file join $script_dir .. scripts scan.tcl]

set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$flow(MAX_ROUTING_LAYER) 0.25

# spare cells in every region of logic: in each fence and in the register file strip, which has no fence.
# They join no fence's group, since fixed members of a group stopped the ECO's legalization (DPL-0017). The placer puts the register file and the configuration registers below the two middle
# columns of slices, beside the AXI4-Lite pins, so the strip's clusters stand there
source [file join $script_dir .. scripts spare.tcl]
spare_begin {}
set clock_net [[$block findBTerm clk] getNet]
set enable_net [port_net $block scan_en]
foreach group [$block getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    if {[llength $boxes] != 1} {
        error "place: the fence [$group getName] has [llength $boxes] boxes"
    }
    set box [lindex $boxes 0]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [logic_area [$group getInsts]]
    set points [spare_grid $bounds [spare_clusters_for $area] {}]
    foreach point $points {
        insert_spare_cluster {*}$point $bounds NULL $clock_net $enable_net
    }
    puts [format "place: %d spare clusters in the fence %s beside %.1f um2 of cells" [llength $points] \
        [$group getName] $area]
}

set core [$block getCoreArea]
set south [tcl::mathfunc::min {*}[lmap inst [slices] {[$inst getBBox] yMin}]]
set south_row [lsort -integer -index 0 [lmap inst [slices] {
    set box [$inst getBBox]
    if {[$box yMin] != $south} {
        continue
    }
    list [$box xMin] [$box xMax]
}]]
set strip_top [expr {$south - round(1.08 * [$block getDbUnitsPerMicron])}]
set strip [list [$core xMin] [$core yMin] [$core xMax] $strip_top]
set middle [list [lindex $south_row 1 0] [$core yMin] [lindex $south_row 2 1] $strip_top]
set area [logic_area [lmap inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    set inst
}]]
set points [spare_grid $middle [spare_clusters_for $area] {}]
foreach point $points {
    insert_spare_cluster {*}$point $strip NULL $clock_net $enable_net
}
puts [format "place: %d spare clusters in the register file strip beside %.1f um2 of cells outside the fences" \
    [llength $points] $area]
puts [format "place: %d spare clusters of %.2f um2 in all" $spare_count [spare_cluster_area]]

# global placement, with the skids and strips in their fences
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# hard blockages over the slices and their halos, for the placers and repairs from here on
# the global placer counts a blockage whole against the free area of every fence, so they come only now
set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach inst [slices] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# the top's own scan chains by location
# flops west of the middle go on chain 16, from its input at the west end to its output at the centre, and
# the rest on chain 17 from the centre to the east end. Each is a serpentine of an even number of columns
# of about 100 flops, so that it starts and ends at the south edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set half [expr {[llength $flops] / 2}]
set column_length 100
set lengths {}
foreach chain {16 17} members [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    set columns [expr {2 * max(1, round([llength $members] / (2.0 * $column_length)))}]
    set size [expr {double([llength $members]) / $columns}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set cells [lrange $members [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
        set cells [lsort -integer -index 2 $cells]
        if {$column % 2} {
            set cells [lreverse $cells]
        }
        lappend order {*}[lmap cell $cells {lindex $cell 0}]
    }

    set previous_net [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        [$flop findITerm SI] connect $previous_net
        set previous_net [[$flop findITerm QN] getNet]
    }
    connect_scan_out $block "scan_out\[$chain\]" $previous_net [lindex $order end]
    lappend lengths [llength $order]
}
puts "place: scan chains 16 and 17 of [join $lengths { and }] flops"

# electrical repair
# the resizer leaves a net alone that case analysis holds constant, and the scan enable reaches every flop
# and clock gate, so its case analysis is lifted while ports and nets are buffered
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# legal placement
# buffers on nets that cross a slice start out over it, up to half a slice from the nearest row
detailed_placement -max_displacement {55 55}
check_placement -verbose

# supplies of the buffers added here
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(STAGE_OUTPUT)
