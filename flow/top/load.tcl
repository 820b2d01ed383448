set script_dir [file dirname [file normalize [info script]]]

# settings that ORFS resolved at synthesis
set vars_file [open $::env(TOP_VARS)]
foreach line [split [read $vars_file] \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
        set flow($name) [string trim $value]
    }
}
close $vars_file

# libraries at the slow and fast corners, or at the one that the stage names, each with the slice's view
# of that corner
source $flow(PLATFORM_TCL)
set corners {WC BC}
if {[info exists ::env(TOP_CORNERS)]} {
    set corners $::env(TOP_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $flow(${corner}_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# design
if {[file extension $::env(STAGE_INPUT)] eq ".v"} {
    read_lef $flow(TECH_LEF)
    foreach lef [concat $flow(SC_LEF) $flow(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design rps_top
} else {
    read_db $::env(STAGE_INPUT)
}
set block [ord::get_db_block]

# constraints of the mode, in which a name that matches nothing stops the stage
set mode $::env(TOP_MODE)
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(TOP_[string toupper $::mode]_SDC)
    set sdc_messages [sta::redirect_string_end]
    puts -nonewline $sdc_messages
    if {[regexp -line -nocase {^\[?(warning|error).*$} $sdc_messages warning]} {
        error "constraints: $warning"
    }
}

# once the tree is built, port budgets count from the registers' mean clock arrival, which the constraints
# measure as they are read. The caller estimates or reads parasitics again after this, because a set_load
# that follows them is timed wrongly until then
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    read_constraints
}

# a built tree leaves no register, clock gate or slice on the clock port's own net
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        set tree_built 0
    }
}

# parasitics estimate
# the long nets of the top cross the slices, where only M6 and M7 are free, and the clock tree is routed on M5
# and above. The platform gives M8 and M9 no resistance, so the straps there take the extraction rules' values
source $flow(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5

# signal layers fitted to the extraction of the routed top of ae01165 (make rc-correlation LEVEL=rps_top)
# they follow the wire estimates, which keep the platform's M5 to M7: the clock nets were not fitted, and the
# placement value is within 4% of the long nets that run on M6 and M7 in capacitance
set_layer_rc -layer M2 -resistance 2.974e-02 -capacitance 1.824e-01
set_layer_rc -layer M3 -resistance 3.131e-02 -capacitance 1.563e-01
set_layer_rc -layer M4 -resistance 1.803e-02 -capacitance 2.104e-01
set_layer_rc -layer M5 -resistance 1.899e-02 -capacitance 1.709e-01
set_layer_rc -layer M6 -resistance 1.188e-02 -capacitance 1.722e-01
set_layer_rc -layer M7 -resistance 1.251e-02 -capacitance 1.305e-01

if {$tree_built} {
    estimate_parasitics -placement
    read_constraints_with_tree
} else {
    read_constraints
}

set_dont_use $::env(TOP_DONT_USE)

proc microns {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# slices by query, in instance order
proc slices {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "rps_slice"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 8} {
        error "expected 8 rps_slice instances, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# distance in um from a cell's origin to the nearest box of a group's region, 0 inside it
proc fence_distance {inst group} {
    lassign [$inst getLocation] x y
    set nearest 1e12
    foreach box [[$group getRegion] getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return [microns $nearest]
}

# a new cell joins the fence of the cells that it drives, because the legalizer keeps a fence's area for
# its members and otherwise piles the tree's, the repair's and the hold buffers at the channel mouths beside
# the strips, where global routing then overflows. It joins only when it already stands within the reach
# of the fence: a long-wire repeater that the repair set far along its wire would otherwise be legalized
# into the fence at the wire's end, and leave the wire unbuffered
set fence_reach 10.0

# the tree builder's dummy loads drive nothing. They count as no load of their driver, since one of them
# outside a fence kept a leaf buffer of the merge skids out of it, 25 um from its registers, and they join
# the fence of the registers on their own input net
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return [string match clkload* [$inst getName]]
}

# the one fence that holds every load on a net, apart from the cell itself and dummy loads, or NULL
proc fence_of_loads {net inst} {
    if {[llength [$net getBTerms]]} {
        return NULL
    }
    set group ""
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst || [dummy_load [$load getInst]]} {
            continue
        }
        set load_group [[$load getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
            return NULL
        }
        set group $load_group
    }
    return [expr {$group eq "" ? "NULL" : $group}]
}

# the fence whose region holds the cell's origin, or NULL. A repair buffer that stands in a fence whose
# cells it does not drive alone joins that fence where it stands: left out, the legalizer moved such
# buffers up to 50 um out of the fence, and the slew that they had repaired came back
proc fence_at {inst} {
    lassign [$inst getLocation] x y
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

proc join_fences {} {
    set count 0
    set outside 0
    set far [dict create]
    set joined 1
    while {$joined} {
        set joined 0
        foreach inst [$::block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]
                || [dict exists $far $inst]} {
                continue
            }
            set dummy [dummy_load $inst]
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && (($dummy && [$iterm isInputSignal]) || (!$dummy && [$iterm isOutputSignal]))} {
                    lappend groups [fence_of_loads $net $inst]
                }
            }
            set groups [lsort -unique $groups]
            set group [lindex $groups 0]
            if {[llength $groups] != 1 || $group eq "NULL" || [fence_distance $inst $group] > $::fence_reach} {
                set group [fence_at $inst]
            }
            if {$group eq "NULL"} {
                if {[lindex $groups 0] ne "NULL" && [llength $groups] == 1} {
                    incr outside
                }
                dict set far $inst 1
                continue
            }
            $group addInst $inst
            incr count
            set joined 1
        }
    }
    puts "fences: $count new cells joined the fences of their loads or the one they stand in, $outside stay\
        outside the fence of their loads, farther than $::fence_reach um"
}

# hold repair takes the slices' clock-to-output arcs 3% faster than the constraints' early derate does,
# about 6 ps of margin on their 200 ps at FF. A view's arc is the slower of its flop's two edges, which on
# the early views read 2 to 3 ps above the netlist's fastest path, and flat timing with the slices'
# netlists has read paths from the slices a few ps earlier than the views did. Sign-off and flat timing
# keep the constraints' own derate, so this only adds margin
proc derate_slice_outputs_for_hold {} {
    set_timing_derate -early 0.92 -cell_delay [get_cells u_slice_*]
}

# worst and total negative slack, setup and hold, at each loaded corner
proc report_corner_slacks {} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            puts [format "%s %s %s: worst slack %.1f ps, total negative slack %.1f ps" $::mode $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}

# clock at the slices' pins, and the skew and latency of the top's registers with the slices' own
# insertion delay counted and without it
proc report_slice_clocks {} {
    foreach corner $::corners {
        puts "corner $corner, with the slices' insertion delay"
        report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
        report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
        report_clock_latency -scenes $corner -include_internal_latency -digits 1
        foreach pin [get_pins u_slice_*/clk] {
            puts "[get_full_name $pin] at $corner"
            report_arrival -scene $corner -digits 1 $pin
        }
    }
}

# worst clock pin slew at each loaded corner, over registers, clock gates and slices
proc report_clock_pin_slews {} {
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    set pins [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"] \
        [get_pins u_slice_*/clk]]
    foreach corner $::corners {
        set scenes [list [sta::find_scene $corner]]
        set worst 0.0
        set worst_pin ""
        foreach pin $pins {
            set vertex [lindex [$pin vertices] 0]
            foreach edge {rise fall} {
                set slew [sta::Vertex_slew_scenes_string $vertex $edge $scenes max 0 3]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        puts [format "%s: worst clock pin slew %.1f ps at %s" $corner $worst $worst_pin]
    }
}
