read_db $::env(SLICE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the top's M8 straps cross the slice every 10.8 um, VDD at 2.7 um and VSS at 8.1 um from its south edge,
# and each lands on the slice's M5 straps of its own net
set first_line {VDD 2.7 VSS 8.1}
set pitch 10.8
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

puts "# the workload is the line-rate window of the one_slice run: slice 0 takes one in-order arrival per cycle, all"
puts "# in bank 0, with pull_ready high, so both path table macros and both macros of the bank read and write in"
puts "# every cycle (specification, Memories). Feed points where the top's M8 straps cross the slice's M5 straps,"
puts "# written by flow/scripts/feed_points.tcl from [file tail $::env(SLICE_DATABASE)]"
puts "\[power\]"
puts "workload = \"test=one_slice\""
puts "from_ns = \"line_rate_from_ns\""
puts "to_ns = \"line_rate_to_ns\""
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "feed_points: no net $net_name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} {
                continue
            }
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} {
        error "feed_points: $net_name has no M5 straps"
    }

    set rows {}
    foreach strap [lsort -real -index 0 -unique $straps] {
        lassign $strap x bottom top
        set points {}
        for {set y [dict get $first_line $net_name]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            if {$y >= $bottom && $y <= $top} {
                lappend points [format {["M5", %.3f, %.1f]} $x $y]
            }
        }
        lappend rows "    [join $points {, }]"
    }
    puts "sources.$net_name = \["
    puts [join $rows ",\n"]
    puts "\]"
}
