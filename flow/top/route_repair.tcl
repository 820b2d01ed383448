source [file join [file dirname [info script]] load.tcl]

set reports $::env(TOP_REPORTS)
set stem [file rootname [file tail $::env(STAGE_OUTPUT)]]
set_routing_layers -signal M2-$flow(MAX_ROUTING_LAYER) -clock M4-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$flow(MAX_ROUTING_LAYER) 0.25

if {[llength $corners] != 1} {
    error "route repair: one corner a session, not $corners"
}

# a global route of the session's own, which stops on any overflow. A session that starts from the stored
# guides routes the changed nets as if no other net were there: the global router's congestion report then
# counted the changed nets' demand alone, and 0 with nothing changed
pin_access
global_route -congestion_report_file $reports/${stem}_congestion.rpt -verbose
estimate_parasitics -global_routing

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the
# scan enable is held at the flops' own enables instead. In functional mode it is left free, so that the
# resizer repairs the scan enable's tree and the shift paths along the chains with the rest
unset_case_analysis [get_ports scan_en]
if {$mode eq "shift"} {
    set_case_analysis 1 [get_pins -of_objects [get_cells * -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

proc report_step {file} {
    sta::redirect_file_begin $file
    report_corner_slacks
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}
report_step $reports/${stem}_before.rpt
report_corner_slacks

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

# the master of every cell, ahead of a repair
proc masters {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        dict set found $inst [[$inst getMaster] getName]
    }
    return $found
}

# each repair is followed by legal placement and a global route of the nets that it and the legalizer
# changed, which stops on any overflow. The clock tree's cells and the registers that the repair left as
# they were stay where they are while the rest is legalized, since a clock net that a moved sink makes
# dirty is routed again among the others' wires: one upper net of the tree went from M6 and M7 down to M4
# and M5 after a delay cell moved by a site, and the divider gate's clock came 31 ps later at FF, which
# undid the hold repair. A resized register moves, since its new size can overlap its neighbours
proc route_changes {label before} {
    join_fences
    set clock [clock_cells]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $clock $inst] || [[$inst getMaster] isSequential])
            && [dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set placed [expr {![catch {detailed_placement -max_displacement {55 55}} message]}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {!$placed} {
        puts "route repair: no legal placement around [llength $locked] locked cells after $label ($message), so every cell may move"
        detailed_placement -max_displacement {55 55}
    }
    global_route -end_incremental -congestion_report_file $::reports/${::stem}_congestion_$label.rpt -verbose
    estimate_parasitics -global_routing
}

# slew and capacitance, in passes while misses remain, because the legalizer moves the repeaters that the
# repair sets over the slices to the nearest rows, up to 50 um along their wires
foreach pass {1 2 3} {
    set before [masters]
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    route_changes design_$pass $before
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "route repair: $misses pins over slew or capacitance after design repair pass $pass"
    if {!$misses} {
        break
    }
}

# setup at the slow corner, with margin for the extraction's coupling, then hold at every corner, with
# margin on the paths from the slices
set before [masters]
global_route -start_incremental
if {$corners eq "WC"} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 85 -verbose
    unset_case_analysis [get_ports scan_en]
}
derate_slice_outputs_for_hold
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_utilization 85 -verbose
route_changes timing $before
check_placement -verbose
global_connect

report_step $reports/${stem}.rpt
report_corner_slacks
report_design_area

write_db $::env(STAGE_OUTPUT)
