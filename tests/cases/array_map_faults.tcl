# deliberate bad input for scripts/array_map.py: ARRAY_MAP_FAULT breaks one macro connection in a copy of the slice
read_db $::env(ARRAY_MAP_GOOD)
set block [ord::get_db_block]
set db [ord::get_db]

proc pin {macro name} {
    set inst [$::block findInst $macro]
    if {$inst eq "NULL"} {
        error "no instance $macro"
    }
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "$macro has no pin $name"
    }
    return $iterm
}

proc swap_nets {macro first second} {
    set one [pin $macro $first]
    set two [pin $macro $second]
    set one_net [$one getNet]
    set two_net [$two getNet]
    $one disconnect
    $two disconnect
    $one connect $two_net
    $two connect $one_net
}

switch $::env(ARRAY_MAP_FAULT) {
    cut {
        set iterm [pin u_window.u_bitmap_1_0.u_macro raddr_in\[2\]]
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block cut_raddr_2]
    }
    missing {
        odb::dbInst_destroy [$block findInst u_picker.u_table_b.u_table.u_macro]
    }
    extra {
        odb::dbInst_create $block [$db findMaster fakeregfile_64x64] u_spare_table
    }
    swap {
        swap_nets u_window.u_bitmap_0_0.u_macro wdata_in\[0\] wdata_in\[1\]
        swap_nets u_window.u_bitmap_0_0.u_macro rdata_out\[0\] rdata_out\[1\]
    }
    default {
        error "unknown fault $::env(ARRAY_MAP_FAULT)"
    }
}

write_db $::env(ARRAY_MAP_BAD_ODB)
