source [file join [file dirname [info script]] flow.tcl]

set level $::env(HANDOFF_LEVEL)

foreach corner {SS TT FF} {
    set lib $::env(HANDOFF_DIR)/$level/$level.$corner.lib
    fail_on_messages [file tail $lib] {read_liberty $lib}
    set pins [get_lib_pins -quiet ${level}_$corner/$level/*]
    if {[llength $pins] == 0} {
        puts "FAIL: [file tail $lib]: no cell $level with pins in library ${level}_$corner"
        exit 1
    }

    # mean clock to output at the smallest load, over every rising edge arc
    set lib_file [open $lib]
    set arcs [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.]+)} \
        [read $lib_file]]
    close $lib_file
    set delays [lmap {match delay} $arcs {set delay}]
    if {[llength $delays] == 0} {
        puts "FAIL: [file tail $lib]: $level has no clock to output arc"
        exit 1
    }
    set clock_to_output($corner) [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "liberty: %s reads, %s with %d pins, clock to output %.1f ps over %d arcs" [file tail $lib] \
        $level [llength $pins] $clock_to_output($corner) [llength $delays]]
}

# a view written with another corner loaded beside its own takes the slow corner's clock to output
foreach {slower faster} {SS TT TT FF} {
    if {$clock_to_output($faster) >= $clock_to_output($slower)} {
        puts [format "FAIL: %s.%s.lib: clock to output %.1f ps is not below %.1f ps at %s" $level $faster \
            $clock_to_output($faster) $clock_to_output($slower) $slower]
        exit 1
    }
}
