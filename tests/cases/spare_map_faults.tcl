# deliberate bad input for scripts/spare_map.tcl: SPARE_MAP_FAULT breaks the spare cells in a copy of a database
read_db $::env(SPARE_MAP_GOOD)
set block [ord::get_db_block]

proc spares {} {
    lmap inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set inst
    }
}

switch $::env(LEVEL)/$::env(SPARE_MAP_FAULT) {
    rps_slice/region {
        # every spare east of the path table stack, whose band of rows is then left without one
        set east 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
                set east [expr {max($east, [[$inst getBBox] xMax])}]
            }
        }
        foreach inst [spares] {
            if {[[$inst getBBox] xMin] > $east} {
                odb::dbInst_destroy $inst
            }
        }
    }
    rps_top/region {
        # every spare that stands in the merge fence, found by place, since the spares join no fence's group
        set boxes {}
        foreach group [$block getGroups] {
            if {[$group getName] eq "merge" && [$group getRegion] ne "NULL"} {
                set boxes [[$group getRegion] getBoundaries]
            }
        }
        if {![llength $boxes]} {
            error "the database has no merge fence"
        }
        set removed 0
        foreach inst [spares] {
            set bbox [$inst getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    odb::dbInst_destroy $inst
                    incr removed
                    break
                }
            }
        }
        if {!$removed} {
            error "no spare stands in the merge fence"
        }
    }
    rps_slice/untied -
    rps_top/untied {
        set iterm [[$block findInst spare_c3_nand2_0] findITerm B]
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block spare_c3_open]
    }
    default {
        error "unknown fault $::env(LEVEL)/$::env(SPARE_MAP_FAULT)"
    }
}

write_db $::env(SPARE_MAP_BAD_ODB)
