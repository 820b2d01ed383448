read_db $::env(BUMPS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# supply bumps over the die, as the IR-drop analysis's source points
# The bump columns are 43.2 um apart and the rows a little under 27 um. Each row carries both rails: its
# columns take VDD and VSS by turns, VDD on one of the column's VDD straps and VSS on the VSS strap 8.1 um
# east of it, and the next row starts with the other rail. Each rail so keeps the bump density of a 48 um
# square grid, and bumps of the two rails stay at least 28 um apart. The M9 straps of each rail are 5.4 um
# apart, so a bump's 16 um pad lies over three of them and feeds each along the pad's length, one source
# point every 2 um
# With one rail to a row, the VDD rows crossed the middle of the slices, where the IR-drop analysis draws
# each slice's current, and the VSS rows passed 26 um from it: 2.3 mV of the 6.9 mV by which VSS dropped
# more than VDD
set column_pitch 43.2
set row_pitch 54.0
set pad 16.0
set point_step 2.0
set strap_pitch 5.4
set vss_east 8.1
set straps_under_pad 3

# M9 straps of each net, by their centre line, ends and half width
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                    [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]]
            }
        }
    }
    set straps($net) [lsort -real -index 0 $straps($net)]
    if {[llength $straps($net)] < 2} {
        error "bumps: $net has [llength $straps($net)] M9 straps"
    }
}

# the strap of a net nearest to x, which the whole pad must cover
proc strap_at {net x} {
    set best {}
    foreach strap $::straps($net) {
        if {![llength $best] || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $strap
        }
    }
    return $best
}

# columns and rows centred on the die, each pad whole on its strap
set half [expr {$pad / 2}]
set first_vdd [lindex $straps(VDD) 0 0]
set columns [expr {int(floor(($die_width - 2 * $half - $vss_east) / $column_pitch)) + 1}]
set span [expr {($columns - 1) * $column_pitch + $vss_east}]
set centre_shift [expr {round((($die_width - $span) / 2 - $first_vdd) / $strap_pitch)}]
set vdd_left [expr {$first_vdd + $centre_shift * $strap_pitch}]
while {$vdd_left < $half} {
    set vdd_left [expr {$vdd_left + $strap_pitch}]
}
# rows over the straps' whole length, at most half the row pitch apart
lassign [lindex $straps(VDD) 0] - strap_low strap_high
set rows [expr {int(ceil(($strap_high - $strap_low - 2 * $half) / ($row_pitch / 2) - 1e-6)) + 1}]
set row_step [expr {($strap_high - $strap_low - 2 * $half) / ($rows - 1)}]
set bottom [expr {($strap_low + $strap_high - ($rows - 1) * $row_step) / 2}]
puts [format "# %d rows %.2f um apart" $rows $row_step]

set count(VDD) 0
set count(VSS) 0
foreach net {VDD VSS} {
    set points($net) {}
}
for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bottom + $row * $row_step}]
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$vdd_left + $column * $column_pitch + ($net eq "VSS" ? $vss_east : 0.0)}]
        if {$x + $half > $die_width} {
            continue
        }
        lassign [strap_at $net $x] strap_x strap_low strap_high
        if {abs($strap_x - $x) > 0.01 || $strap_low > $y - $half + 1e-6 || $strap_high < $y + $half - 1e-6} {
            error [format "bumps: no %s strap on M9 under the pad at %.2f %.2f" $net $x $y]
        }
        # every strap of the rail that lies whole under the pad
        set fed 0
        foreach strap $::straps($net) {
            lassign $strap other_x other_low other_high other_half
            if {abs($other_x - $x) + $other_half > $half + 1e-6 \
                || $other_low > $y - $half + 1e-6 || $other_high < $y + $half - 1e-6} {
                continue
            }
            for {set offset [expr {-$half}]} {$offset <= $half + 1e-6} {set offset [expr {$offset + $point_step}]} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $other_x [expr {$y + $offset}]]
            }
            incr fed
        }
        if {$fed != $straps_under_pad} {
            error [format "bumps: %d %s straps under the pad at %.2f %.2f, not %d" $fed $net $x $y $straps_under_pad]
        }
        incr count($net)
    }
}

puts [format "# %d VDD and %d VSS bumps, %d straps and %d points each" $count(VDD) $count(VSS) \
    $straps_under_pad [expr {$straps_under_pad * (int(round($pad / $point_step)) + 1)}]]
foreach net {VDD VSS} {
    puts "sources.$net = \["
    foreach point $points($net) {
        puts "    $point,"
    }
    puts "\]"
}
