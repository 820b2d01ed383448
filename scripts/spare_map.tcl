foreach name {LEVEL ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "spare_map: set LEVEL (rps_slice or rps_top) and ODB (a placed database)"
        exit 2
    }
}
set level $::env(LEVEL)
set odb_file $::env(ODB)
set output_dir build/spare_map
if {[info exists ::env(SPARE_MAP_DIR)]} {
    set output_dir $::env(SPARE_MAP_DIR)
}
if {$level ni {rps_slice rps_top}} {
    puts stderr "spare_map: unknown level $level"
    exit 2
}

set halo 1.08
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "spare_map: FAIL $message"
}

proc lookup {table key default} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : $default}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc centre {box} {
    return [list [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc box_distance {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# region boxes, in um, as a dict of name to boxes
# the slice's regions are its rows below the lowest macro and the bands of rows between the macro stacks,
# west to east. The top's are its fences and the register file strip, the part of the south strip below
# the two middle columns of slices
proc slice_regions {} {
    set core [core_box]
    lassign $core core_x0 core_y0 core_x1 core_y1
    set stacks {}
    set lowest $core_y1
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [inst_box $inst] x0 y0 x1 y1
            dict set stacks $x0 $x1
            set lowest [expr {min($lowest, $y0)}]
        }
    }
    if {[dict size $stacks] != 3} {
        error "the slice has [dict size $stacks] macro stacks, not 3"
    }
    set south [expr {$lowest - $::halo}]
    set regions [dict create "south rows" [list [list $core_x0 $core_y0 $core_x1 $south]]]
    set west $core_x0
    set names {"window channel" "lag channel" "east rows"}
    foreach x0 [lsort -real [dict keys $stacks]] {
        if {$x0 - $west > 2 * $::halo} {
            dict set regions [lindex $names 0] [list [list $west $south [expr {$x0 - $::halo}] $core_y1]]
            set names [lrange $names 1 end]
        }
        set west [expr {[dict get $stacks $x0] + $::halo}]
    }
    dict set regions [lindex $names 0] [list [list $west $south $core_x1 $core_y1]]
    if {[dict size $regions] != 4} {
        error "the slice's macro stacks leave [expr {[dict size $regions] - 1}] bands of rows, not 3"
    }
    return $regions
}

proc top_regions {} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set regions [dict create]
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            dict lappend regions [$group getName] \
                [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        }
    }
    set slices {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "rps_slice"} {
            lappend slices [inst_box $inst]
        }
    }
    if {[llength $slices] != 8} {
        error "the top has [llength $slices] slices, not 8"
    }
    set south [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 1}]]
    set south_row [lsort -real -index 0 [lmap box $slices {
        if {[lindex $box 1] != $south} {
            continue
        }
        set box
    }]]
    foreach name {dispatcher merge} {
        if {![dict exists $regions $name]} {
            error "the top has no fence $name"
        }
    }
    for {set index 0} {$index < 8} {incr index} {
        foreach name [list arrival_$index pull_$index] {
            if {![dict exists $regions $name]} {
                error "the top has no fence $name"
            }
        }
    }
    dict set regions "register file strip" [list [list [lindex $south_row 1 0] $core_y0 [lindex $south_row 2 2] \
        [expr {$south - $::halo}]]]
    return $regions
}

proc core_box {} {
    set core [$::block getCoreArea]
    return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
}

# the region that holds a point, else the nearest
proc region_at {point} {
    set nearest ""
    set nearest_distance inf
    dict for {name boxes} $::regions {
        foreach box $boxes {
            set distance [box_distance $point $box]
            if {$distance < $nearest_distance} {
                set nearest $name
                set nearest_distance $distance
            }
        }
    }
    return [list $nearest $nearest_distance]
}

# the region of a top cell: the fence it stands in, else the strip if it stands there, else none. The
# spares join no fence's group, so the fence is found by place
proc top_region_of {inst point} {
    dict for {name boxes} $::regions {
        if {$name eq "register file strip"} {
            continue
        }
        foreach box $boxes {
            if {[inside $point $box]} {
                return $name
            }
        }
    }
    foreach box [dict get $::regions "register file strip"] {
        if {[inside $point $box]} {
            return "register file strip"
        }
    }
    return ""
}

proc tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc main {} {
    global level odb_file output_dir

    if {![file readable $odb_file] || [catch {read_db $odb_file} message]} {
        error "cannot read $odb_file"
    }
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    set ::regions [expr {$level eq "rps_slice" ? [slice_regions] : [top_regions]}]

    # spare cells by cluster, and the ties of their inputs
    # a flop's clock, scan enable and scan input are on the tree, the enable and the chain, and must be connected
    set clusters [dict create]
    set spare_count 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr spare_count
        if {![regexp {^spare_c(\d+)_(\w+)$} $name -> cluster kind]} {
            fail "$name does not name its cluster"
            continue
        }
        dict lappend clusters $cluster $inst
        set master [$inst getMaster]
        if {[regexp {^TIE(LO|HI)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$master isSequential] && $pin in {CLK SE SI}} {
                if {$net eq "NULL"} {
                    fail "$name/$pin is open"
                }
            } elseif {[tie_driver $net] eq ""} {
                fail "$name/$pin is not tied, it is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        }
    }
    if {$spare_count == 0} {
        fail "the database holds no spare cell"
    }

    # clusters: place, region and cells
    set lines {}
    set region_clusters [dict create]
    set region_cells [dict create]
    set region_area [dict create]
    set level_cells [dict create]
    set points {}
    set region_points [dict create]
    foreach cluster [lsort -integer [dict keys $clusters]] {
        set insts [dict get $clusters $cluster]
        set box {inf inf -inf -inf}
        set cells [dict create]
        set cluster_area 0.0
        set groups {}
        foreach inst $insts {
            lassign [inst_box $inst] x0 y0 x1 y1
            set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
                [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
            dict incr cells [[$inst getMaster] getName]
            dict incr level_cells [[$inst getMaster] getName]
            set cluster_area [expr {$cluster_area + [area [$inst getMaster]]}]
            lappend groups [$inst getGroup]
            if {![$inst isFixed]} {
                fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
            }
        }
        set point [centre $box]
        if {$level eq "rps_slice"} {
            set region [lindex [region_at $point] 0]
        } else {
            if {[llength [lsort -unique $groups]] != 1} {
                fail "cluster c$cluster stands in several fences"
            }
            set region [top_region_of [lindex $insts 0] $point]
            if {$region eq ""} {
                fail [format "cluster c%d at %.2f %.2f is in no region" $cluster {*}$point]
                set region "no region"
            } elseif {[lsearch -exact [lmap box [dict get $::regions $region] {inside $point $box}] 1] < 0} {
                fail [format "cluster c%d at %.2f %.2f lies outside its region %s" $cluster {*}$point $region]
            }
        }
        dict lappend region_clusters $region $cluster
        dict lappend region_points $region $point
        lappend points $point
        dict incr region_cells $region [llength $insts]
        dict set region_area $region [expr {[lookup $region_area $region 0.0] + $cluster_area}]
        set cell_text [join [lmap {cell count} [lsort -stride 2 -index 0 $cells] {
            format "%d %s" $count [regsub {_ASAP7_75t_} $cell _]}] ", "]
        lappend lines [format "%-6s %-20s %8.2f %8.2f  %s" c$cluster $region {*}$point $cell_text]
        lappend ::tsv [list c$cluster $region {*}[lmap value $point {format %.3f $value}] \
            {*}[lmap inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
                format "%s:%s" [$inst getName] [[$inst getMaster] getName]}]]
    }

    # logic of each region and its farthest cell from a cluster, any cluster in the slice and one of its
    # own region at the top
    set logic [dict create]
    set farthest [dict create]
    foreach inst [$::block getInsts] {
        if {![logic_cell $inst] || [string match spare_* [$inst getName]]} {
            continue
        }
        set point [centre [inst_box $inst]]
        if {$level eq "rps_slice"} {
            set region [lindex [region_at $point] 0]
        } else {
            set region [top_region_of $inst $point]
            if {$region eq ""} {
                set region "no region"
            }
        }
        dict set logic $region [expr {[lookup $logic $region 0.0] + [area [$inst getMaster]]}]
        set nearest inf
        foreach cluster_point [expr {$level eq "rps_slice" ? $points : [lookup $region_points $region {}]}] {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $cluster_point 0], \
                [lindex $point 1] - [lindex $cluster_point 1]))}]
        }
        if {$nearest > [lindex [lookup $farthest $region {0.0 {}}] 0]} {
            dict set farthest $region [list $nearest [$inst getName]]
        }
    }

    # every region holds a cluster
    foreach region [dict keys $::regions] {
        if {![dict exists $region_clusters $region]} {
            fail "region $region has no spare cluster"
        }
    }

    set report {}
    lappend report "spare map of $level from $odb_file"
    lappend report ""
    lappend report [format "%-6s %-20s %8s %8s  %s" cluster region "x (um)" "y (um)" cells]
    lappend report {*}$lines
    lappend report ""
    lappend report [format "%-20s %8s %6s %10s %10s %7s %14s" region clusters cells "spare um2" "logic um2" share "farthest (um)"]
    set total_area 0.0
    set total_logic 0.0
    set total_cells 0
    foreach region [concat [dict keys $::regions] [expr {[dict exists $logic "no region"] ? [list "no region"] : {}}]] {
        set spare_area [lookup $region_area $region 0.0]
        set logic_area [lookup $logic $region 0.0]
        set total_area [expr {$total_area + $spare_area}]
        set total_logic [expr {$total_logic + $logic_area}]
        incr total_cells [lookup $region_cells $region 0]
        set distance [lindex [lookup $farthest $region {0.0 {}}] 0]
        lappend report [format "%-20s %8d %6d %10.2f %10.1f %6.2f%% %14s" $region \
            [llength [lookup $region_clusters $region {}]] [lookup $region_cells $region 0] \
            $spare_area $logic_area [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}] \
            [expr {$distance == inf ? "-" : [format %.1f $distance]}]]
    }
    lappend report [format "%-20s %8d %6d %10.2f %10.1f %6.2f%%" $level [dict size $clusters] $total_cells \
        $total_area $total_logic [expr {100.0 * $total_area / $total_logic}]]
    lappend report ""
    lappend report "cells of $level: [join [lmap {cell count} [lsort -stride 2 -index 0 $level_cells] {format "%d %s" $count $cell}] {, }]"
    puts [join $report \n]

    if {[llength $::failures]} {
        return 1
    }
    file mkdir $output_dir
    set file [open [file join $output_dir $level.txt] w]
    puts $file [join $report \n]
    close $file
    set file [open [file join $output_dir $level.tsv] w]
    puts $file [join {cluster region x_um y_um cells} \t]
    foreach row $::tsv {
        puts $file [join $row \t]
    }
    close $file
    puts "spare_map: PASS $level, [dict size $clusters] clusters in [dict size $::regions] regions, written to [file join $output_dir $level.txt]"
    return 0
}

# a Tcl error in openroad ends with status 1, which is a rejection, so an error that stops the map is status 2
set tsv {}
if {[catch {main} status]} {
    puts stderr "spare_map: $status"
    exit 2
}
exit $status
