set script_dir [file dirname [file normalize [info script]]]

# settings that ORFS resolved at synthesis
set vars_file [open $::env(SLICE_VARS)]
foreach line [split [read $vars_file] \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
        set flow($name) [string trim $value]
    }
}
close $vars_file

# libraries at the slow and fast corners, or at the corners that the stage names
source $flow(PLATFORM_TCL)
set corners {WC BC}
if {[info exists ::env(SLICE_CORNERS)]} {
    set corners $::env(SLICE_CORNERS)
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
    link_design rps_slice
} else {
    read_db $::env(STAGE_INPUT)
}
set block [ord::get_db_block]

# constraints of the mode, in which a name that matches nothing stops the stage
set mode $::env(SLICE_MODE)
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(SLICE_[string toupper $::mode]_SDC)
    set sdc_messages [sta::redirect_string_end]
    puts -nonewline $sdc_messages
    if {[regexp -line -nocase {^\[?(warning|error).*$} $sdc_messages warning]} {
        error "constraints: $warning"
    }
}
read_constraints

# once the tree is built, port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read. The caller estimates or reads parasitics again after this,
# because a set_load that follows them is timed wrongly until then
proc read_constraints_with_tree {} {
    set ::clock_tree_built 1
    read_constraints
}

# parasitics estimate
# the platform's clock wire estimate is that of a thin layer, while the tree is routed on M5
source $flow(SET_RC_TCL)
set_wire_rc -clock -layer M5

# signal layers fitted to the extraction of the routed slice of ae01165 (make rc-correlation LEVEL=rps_slice)
# they follow the clock wire estimate, which keeps the platform's M5 because no clock net was fitted
set_layer_rc -layer M2 -resistance 2.996e-02 -capacitance 1.760e-01
set_layer_rc -layer M3 -resistance 3.134e-02 -capacitance 1.653e-01
set_layer_rc -layer M4 -resistance 1.796e-02 -capacitance 1.819e-01
set_layer_rc -layer M5 -resistance 1.896e-02 -capacitance 1.537e-01

set_dont_use $::env(SLICE_DONT_USE)

# power straps on M5, a rail every 5.4 um from the core's west edge, VDD first
set strap_step 5.4
set strap_offset 1.5

proc microns {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# worst and total negative slack, setup and hold, at each loaded corner
proc report_corner_slacks {} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            puts [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}

# worst clock pin slew at each loaded corner, over registers, clock gates and macros
proc report_clock_pin_slews {} {
    set gates [get_cells -filter "ref_name =~ ICG*" *]
    set pins [concat [all_registers -clock_pins] [get_pins -of_objects $gates -filter "name == CLK"] [get_pins {*/rclk */wclk}]]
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

proc insts_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
