source [file join [file dirname [info script]] load.tcl]

set reports $::env(SLICE_REPORTS)
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_with_tree
estimate_parasitics -placement

# global route, which stops on any overflow
pin_access
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

sta::redirect_file_begin $reports/5_route_global_before_repair.rpt
report_corner_slacks
sta::redirect_file_end

# repair with global route parasitics, each step followed by legal placement and a route of the moved nets
# the margins cover what extraction adds to the global route's estimate: without them a clock gate's enable
# came out 5 ps over the slow corner's slew limit and fast-corner hold lost 3 ps
# the incremental route starts ahead of each repair, as at the top, so that the repair's new nets are routed
# once their cells are legal. Design repair works on placement parasitics: on global-route parasitics, with
# straps of each rail every 5.4 um, the global router stopped inside repair_design with GRT-0183 (heap
# underflow in 3D maze routing) on the net of a long-wire buffer that the repair had just set west of the
# east bitmap stack, whose loads lie east of it
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_design.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70 -verbose
repair_timing -hold -hold_margin 12 -setup_margin 0 -max_utilization 70 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_timing.rpt
estimate_parasitics -global_routing

sta::redirect_file_begin $reports/5_route_global.rpt
report_corner_slacks
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# decap where the grid drops most, before detailed routing, so that the router sees it
# each cell's capacitance is counted in units of the smallest decap, which its name gives, and the
# cells take a quarter of the free rows
set decaps {DECAPx10_ASAP7_75t_L 10 DECAPx6_ASAP7_75t_L 6 DECAPx4_ASAP7_75t_L 4 DECAPx2_ASAP7_75t_L 2 DECAPx1_ASAP7_75t_L 1}
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $used_area}]
set largest [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set largest_area [expr {[microns [$largest getWidth]] * [microns [$largest getHeight]]}]
set target [expr {round(0.25 * $free_area / $largest_area) * 10}]
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $decaps
global_connect
check_placement -verbose

# detailed route, which must leave no violation
detailed_route -output_drc $reports/5_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1
set drc_file [open $reports/5_route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "route: $violations violations after detailed routing"
if {$violations} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    error "route: $violations violations remain, in $reports/5_route_drc.rpt"
}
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
