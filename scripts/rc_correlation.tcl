set level $::env(RC_LEVEL)
set output $::env(RC_NETS)
set spef $::env(RC_SPEF)
set root [file dirname [file dirname [file normalize [info script]]]]

file delete -force $output $output.estimate $output.spef

# status 2 is an input that cannot be read, as with the project's other checks
foreach input [list $::env(STAGE_INPUT) {*}[expr {$spef eq "extract" ? {} : [list $spef]}]] {
    if {![file isfile $input] || ![file readable $input]} {
        puts "rc_correlation: FAIL cannot run: $input is missing or unreadable"
        exit 2
    }
}

# the level's own estimate settings, read with the routed database
switch $level {
    rps_slice { source $root/flow/scripts/load.tcl }
    rps_top { source $root/flow/top/load.tcl }
    default {
        puts "rc_correlation: FAIL cannot run: no level $level"
        exit 2
    }
}
set tech [ord::get_db_tech]
set scene [sta::find_scene [lindex $corners 0]]

# estimate values in ohm/um and fF/um, and via resistance in ohm
set estimate [open $output.estimate w]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        puts $estimate [format "layer %s %s %.6g %.6g" [$layer getName] [string tolower [$layer getDirection]] \
            [expr {[est::layer_resistance $layer $scene] * 1e-6}] [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
    } elseif {[$layer getType] eq "CUT"} {
        puts $estimate [format "via %s %.6g" [$layer getName] [est::layer_resistance $layer $scene]]
    }
}
puts $estimate [format "wire signal %.6g %.6g" [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
    [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
close $estimate

# clock network nets, which the fit leaves out with supply nets
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

# routed length per layer from each signal net's wire, and vias per cut layer
# a path restarts at PATH, JUNCTION and SHORT, whose first point draws nothing. Patches (RECT) are left
# out, because extraction drops them too
set decoder [odb::dbWireDecoder]
set stream [open $output w]
set counted 0
set skipped_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $name]} {
        incr skipped_clock
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set lengths [dict create]
    set vias [dict create]
    set layer ""
    set point {}
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [[$decoder getLayer] getName]
                set point {}
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set next [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {$point ne {}} {
                    set step [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
                    dict incr lengths $layer $step
                }
                set point $next
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
                set layer [[$decoder getLayer] getName]
            }
    }
    set fields [list $name [llength [$net getITerms]] [llength [$net getBTerms]]]
    dict for {layer step} $lengths {
        lappend fields $layer=[format %.4f [microns $step]]
    }
    dict for {cut count} $vias {
        lappend fields $cut=$count
    }
    puts $stream [join $fields \t]
    incr counted
}
close $stream
puts "rc_correlation: $counted routed signal nets, $skipped_clock clock nets left out"

# extraction with the final stage's rules, when no SPEF is given
if {$spef eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $flow(RCX_RULES)
    write_spef $output.spef
}
