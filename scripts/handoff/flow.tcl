# settings that ORFS resolved for the level, with paths from the repository's root
set vars_file [open $::env(HANDOFF_VARS)]
foreach line [split [read $vars_file] \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
        set flow($name) [string trim $value]
    }
}
close $vars_file

# a view that the tools read with a warning is not handed off
proc fail_on_messages {context script} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $script} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$status} {
        puts "FAIL: $context: $result"
        exit 1
    }
    if {[regexp -line -nocase {^\[?(warning|error).*$} $messages message]} {
        puts "FAIL: $context: $message"
        exit 1
    }
}

# worst setup and hold slack in ps, over every path and over the port paths alone
proc timing_figures {} {
    set figures {}
    foreach {check side} {setup max hold min} {
        dict set figures $check [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
        foreach {ports paths} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
            set worst none
            foreach path [find_timing_paths -path_delay $side {*}$paths] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst [format %.2f $slack]
                }
            }
            dict set figures "$check $ports" $worst
        }
    }
    return $figures
}
