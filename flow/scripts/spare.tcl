# spare cells for metal-only fixes
# a cluster is placed as fixed cells before global placement. Global placement, detailed placement and the
# resizer all take FIRM and LOCKED alike as fixed (odb's isFixed), so the cells get FIRM like the macros.
# Every instance and net made here is named spare_, and the clusters are numbered across the level

# one cluster, beside its tie cell
set spare_mix {SDFHx1 2 XOR2x1 1 AOI22x1 1 OAI22x1 1 NAND2x1 2 NOR2x1 2 BUFx2 1 INVx2 2}
set spare_flavour L
set spare_share 0.02
set spare_rows 2
set spare_count 0

proc spare_master {cell} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour]
    if {$master eq "NULL"} {
        error "spare: no cell ${cell}_ASAP7_75t_$::spare_flavour"
    }
    return $master
}

# the cluster's cells in rows of about equal width, each row as a list of {name master}
# the widest cells go first, each into the row that is narrowest so far
proc spare_layout {} {
    set cells {}
    foreach {cell count} $::spare_mix {
        set kind [string tolower [regsub {x\d+$} $cell {}]]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index [spare_master $cell]]
        }
    }
    lappend cells [list tielo [spare_master TIELOx1]]
    set cells [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
    }}} $cells]

    set rows [lrepeat $::spare_rows {}]
    set widths [lrepeat $::spare_rows 0]
    foreach cell $cells {
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset rows $row [concat [lindex $rows $row] [list $cell]]
        lset widths $row [expr {[lindex $widths $row] + [[lindex $cell 1] getWidth]}]
    }
    return [list [tcl::mathfunc::max {*}$widths] $rows]
}

proc spare_cluster_area {} {
    set area 0.0
    foreach row [lindex [spare_layout] 1] {
        foreach cell $row {
            set master [lindex $cell 1]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# standard cell area in um2, taps and the like left out
proc logic_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc spare_clusters_for {area} {
    return [expr {max(1, round($::spare_share * $area / [spare_cluster_area]))}]
}

# centres of the tiles of a near-square grid over a box (x0 y0 x1 y1, dbu), without those that lie in a
# forbidden box. The grid grows until it leaves at least count points
proc spare_grid {box count forbidden} {
    lassign $box x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    for {set tiles $count} {$tiles <= 50 * $count} {incr tiles} {
        set columns [expr {max(1, min($tiles, round(sqrt($tiles * $width / $height))))}]
        set rows [expr {max(1, round(double($tiles) / $columns))}]
        set points {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {round($x0 + ($column + 0.5) * $width / $columns)}]
                set y [expr {round($y0 + ($row + 0.5) * $height / $rows)}]
                set free 1
                foreach area $forbidden {
                    lassign $area a0 b0 a1 b1
                    if {$x >= $a0 && $x < $a1 && $y >= $b0 && $y < $b1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend points [list $x $y]
                }
            }
        }
        if {[llength $points] >= $count} {
            return $points
        }
    }
    error "spare: no grid over the box $box leaves $count points"
}

# rows by height, and what a cluster must stay clear of: fixed cells, macros and the keepouts given
proc spare_begin {keepouts} {
    set ::spare_spans [dict create]
    set ::spare_orients [dict create]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        dict lappend ::spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
        dict set ::spare_orients [$box yMin] [$row getOrient]
        set ::spare_row_height [$box dy]
        set ::spare_site [[$row getSite] getWidth]
    }
    set ::spare_grid_x [[$::block getCoreArea] xMin]
    foreach row [$::block getRows] {
        if {([lindex [$row getOrigin] 0] - $::spare_grid_x) % $::spare_site} {
            error "spare: [$row getName] starts off the site grid"
        }
    }
    set ::spare_obstacles $keepouts
    foreach inst [$::block getInsts] {
        if {[$inst isFixed]} {
            set box [$inst getBBox]
            lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# free stretches along x of the rows from y up, as wide as the cluster, inside the bounds
proc spare_free_spans {y x0 x1} {
    set top [expr {$y + $::spare_rows * $::spare_row_height}]
    set free [list [list $x0 $x1]]
    for {set row 0} {$row < $::spare_rows} {incr row} {
        set row_y [expr {$y + $row * $::spare_row_height}]
        if {![dict exists $::spare_spans $row_y]} {
            return {}
        }
        set kept {}
        foreach span $free {
            lassign $span a0 a1
            foreach row_span [dict get $::spare_spans $row_y] {
                lassign $row_span b0 b1
                if {max($a0, $b0) < min($a1, $b1)} {
                    lappend kept [list [expr {max($a0, $b0)}] [expr {min($a1, $b1)}]]
                }
            }
        }
        set free $kept
    }
    foreach box $::spare_obstacles {
        lassign $box b0 c0 b1 c1
        if {$c1 <= $y || $c0 >= $top} {
            continue
        }
        set kept {}
        foreach span $free {
            lassign $span a0 a1
            if {$b1 <= $a0 || $b0 >= $a1} {
                lappend kept $span
                continue
            }
            if {$b0 > $a0} {
                lappend kept [list $a0 $b0]
            }
            if {$b1 < $a1} {
                lappend kept [list $b1 $a1]
            }
        }
        set free $kept
    }
    return $free
}

# the legal place for a cluster of the given width nearest a point, inside the bounds
proc spare_site {x y width bounds} {
    lassign $bounds x0 y0 x1 y1
    set height [expr {$::spare_rows * $::spare_row_height}]
    set candidates {}
    foreach row_y [dict keys $::spare_spans] {
        if {$row_y >= $y0 && $row_y + $height <= $y1} {
            lappend candidates [list [expr {abs($row_y + $height / 2 - $y)}] $row_y]
        }
    }

    set best {}
    set best_distance inf
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dy row_y
        if {$dy >= $best_distance} {
            break
        }
        foreach span [spare_free_spans $row_y $x0 $x1] {
            lassign $span a0 a1
            set first [expr {$::spare_grid_x + int(ceil(double($a0 - $::spare_grid_x) / $::spare_site)) * $::spare_site}]
            set last [expr {$::spare_grid_x + int(floor(double($a1 - $width - $::spare_grid_x) / $::spare_site)) * $::spare_site}]
            if {$last < $first} {
                continue
            }
            set left [expr {$::spare_grid_x + round(double($x - $width / 2 - $::spare_grid_x) / $::spare_site) * $::spare_site}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {hypot($left + $width / 2 - $x, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $left $row_y]
            }
        }
    }
    if {$best eq {}} {
        error "spare: no place for a cluster near [microns $x] [microns $y]"
    }
    return $best
}

# a cluster near a point, inside the bounds and in the group if one is given. Every input is tied low by
# the cluster's tie cell, but the flops' clock, scan enable and scan input. The flops' outputs get nets for
# the scan chains, and the gates' outputs stay open
# the flops take the clock net before the tree is built, so that the tree balances them like any register:
# a metal-only change cannot rebalance the tree, and a flop hung on a leaf net later would undo its skew
proc insert_spare_cluster {x y bounds group clock_net enable_net} {
    lassign [spare_layout] width rows
    lassign [spare_site $x $y $width $bounds] left bottom
    set index $::spare_count
    incr ::spare_count

    set tie_net [odb::dbNet_create $::block spare_c${index}_tie]
    set row_y $bottom
    foreach row $rows {
        set cell_x $left
        foreach cell $row {
            lassign $cell name master
            set inst [odb::dbInst_create $::block $master spare_c${index}_$name]
            $inst setOrient [dict get $::spare_orients $row_y]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [$mterm getName]
                if {[$iterm isOutputSignal]} {
                    if {$name eq "tielo"} {
                        $iterm connect $tie_net
                    } elseif {$pin eq "QN"} {
                        $iterm connect [odb::dbNet_create $::block spare_c${index}_${name}_qn]
                    }
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$pin eq "SE"} {
                    $iterm connect $enable_net
                } elseif {$pin ne "SI"} {
                    $iterm connect $tie_net
                }
            }
            set cell_x [expr {$cell_x + [$master getWidth]}]
        }
        set row_y [expr {$row_y + $::spare_row_height}]
    }
    lappend ::spare_obstacles [list $left $bottom [expr {$left + $width}] $row_y]
    return [list $index $left $bottom]
}
