source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_LEVEL_DIR)
set sdc $folder/$level.$mode.$corner.sdc
set name [file tail $sdc]

# nothing of the sign-off script, which the chip's tools do not have
if {[catch {open $sdc} sdc_file]} {
    puts "FAIL: $name: $sdc_file"
    exit 1
}
set text [read $sdc_file]
close $sdc_file
foreach {pattern finding} {
    {^\s*source\M[^\n]*} "sources a file"
    {/opt/signoff[^\s\]\}]*} "names the sign-off script"
    {\m(at_mean_arrival|mean_clock_arrival|clock_arrival::)\w*} "calls the sign-off script"
} {
    if {[regexp -line $pattern $text match]} {
        puts "FAIL: $name $finding ($match)"
        exit 1
    }
}

# cells and macros of the one corner, and for the top the slice's view handed off beside it
suppress_msg 1212
set flow_corner [dict get {SS WC TT TC FF BC} $corner]
foreach lib $flow(${flow_corner}_LIB_FILES) {
    if {![string match *rps_slice_* [file tail $lib]]} {
        read_liberty $lib
    }
}
if {$level eq "rps_top"} {
    fail_on_messages "rps_slice.$corner.lib" {read_liberty $::env(HANDOFF_DIR)/rps_slice/rps_slice.$corner.lib}
}
fail_on_messages $level.v {
    read_verilog $folder/$level.v
    link_design $level
}

# a fresh session, without the tree flag, in which a name that matches nothing fails the file
fail_on_messages $name {read_sdc $sdc}
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
    puts "FAIL: $name brought the sign-off script's procedures into the session"
    exit 1
}
fail_on_messages $level.$corner.spef {read_spef $folder/$level.$corner.spef}

# the same figures as with the signed-off constraints
if {[catch {open $::env(HANDOFF_FIGURES)} figures_file]} {
    puts "FAIL: $name: no figures of the signed-off constraints, $figures_file"
    exit 1
}
set signed_off [read $figures_file]
close $figures_file
set figures [timing_figures]
set differences {}
set largest 0.0
dict for {figure slack} $signed_off {
    set own [dict get $figures $figure]
    if {$slack eq "none" || $own eq "none"} {
        if {$slack ne $own} {
            lappend differences "$figure slack $own against $slack"
        }
        continue
    }
    set difference [expr {abs($own - $slack)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.5} {
        lappend differences "$figure slack $own ps against $slack ps"
    }
}
if {[llength $differences]} {
    puts "FAIL: $name differs from $level.$mode.sdc at $corner: [join $differences {, }]"
    exit 1
}
puts [format "constraints: %s reads alone onto %s.v with every object found, and its slacks are those of %s.%s.sdc\
    within %.2f ps (setup %s, hold %s, from inputs %s / %s, to outputs %s / %s ps)" $name $level $level $mode $largest \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures {setup inputs}] [dict get $figures {hold inputs}] \
    [dict get $figures {setup outputs}] [dict get $figures {hold outputs}]]
