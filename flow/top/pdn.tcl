source [file join [file dirname [info script]] load.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 straps, VDD and VSS alternating every 5.4 um, at the heights inside each slice where its IR-drop
# analysis takes its supply: 2.7 um above its south edge for VDD and 8.1 um for VSS, and every 10.8 um on
set south_row 1e9
foreach inst [slices] {
    set south_row [expr {min($south_row, [microns [[$inst getBBox] yMin]])}]
}
set core_bottom [microns [[$block getCoreArea] yMin]]
set strap_step 5.4
# the via stacks from the M8 straps down to the M5 straps leave M6 pads as tall as the M8 strap less
# 64 nm, and the kit allows M6 at most 640 nm across its direction, so the M8 straps are 640 nm wide
set strap_width 0.64
set m9_strap_width 1.6
set vdd_height 2.7
set strap_offset [expr {fmod($south_row + $vdd_height - $core_bottom, 2 * $strap_step)}]

# more M8 straps over each slice, at heights from its south edge. The IR-drop analysis draws a slice's
# current at the middle of its M5 straps, 44.01 um up, so most of it passes through the via stacks nearest
# to the middle: a second set of straps 2.7 um above the first (VDD at 5.4 um and every 10.8 um on, VSS at
# 10.8 um and on), leaving out the one at 43.2 um, and four narrower straps around the middle, VDD at
# 41.8 and 44.51 um and VSS at 43.51 and 47.2 um. pdngen leaves out, without a message, a 640 nm strap
# less than about 1 um from another one (0.86 um was dropped, 1.16 um kept), but keeps a 480 nm strap 0.52 um
# from another 480 nm one and 0.74 um from a 640 nm one, so the straps at the middle are 480 nm wide, and
# the check at the end looks for every strap of this list
set slice_bottoms [lsort -unique -real [lmap inst [slices] {microns [[$inst getBBox] yMin]}]]
set slice_height [microns [[[lindex [slices] 0] getBBox] getDY]]
set vss_height [expr {$vdd_height + $strap_step}]
set middle_width 0.48
set middle [expr {$slice_height / 2}]
set slice_straps {}
for {set y [expr {$vdd_height + $strap_step / 2}]} {$y < $slice_height - 0.5} {set y [expr {$y + 2 * $strap_step}]} {
    foreach {net height} [list VDD $y VSS [expr {$y + $strap_step}]] {
        if {$height < $slice_height - 0.5 && abs($height - $middle) > 2.2} {
            lappend slice_straps $net $height $strap_width
        }
    }
}
lappend slice_straps VDD [expr {$middle - 2.21}] $middle_width VSS [expr {$middle - 0.5}] $middle_width \
    VDD [expr {$middle + 0.5}] $middle_width VSS [expr {$middle + 3.19}] $middle_width
set core_height [microns [[$block getCoreArea] dy]]

# the top's own rails, with M5 straps close enough that each channel between slices has both supplies
set rail_step 2.7
set rail_width 0.216

# standard cell rails, M5 straps, and M8 and M9 straps over the whole die, whose M9 straps are the pins
# pdngen's default via arrays between M6 and M7 and between M8 and M9 break the kit's cut spacing, so
# each stack through them takes a wider cut pitch
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_width -spacing [expr {$rail_step - $rail_width}] \
    -pitch [expr {2 * $rail_step}] -offset [expr {$rail_step / 2}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
    -pitch [expr {2 * $strap_step}] -offset $strap_offset -starts_with POWER
foreach bottom $slice_bottoms {
    foreach {net height width} $slice_straps {
        add_pdn_stripe -grid core -layer M8 -width $width -nets $net -pitch $core_height \
            -offset [expr {$bottom + $height - $core_bottom}]
    }
}
# M9 straps, VDD and VSS by turns every 2.7 um, so that a bump's 16 um pad lies over three straps of its rail
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$strap_step / 2 - $m9_strap_width}] \
    -pitch $strap_step -offset $strap_step -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, whose supply pins are their M5 straps, joined by via stacks where the M8 straps cross them
# the halo keeps the top's M5 straps 1.08 um from a slice's sides but only 0.54 um from its lower and upper
# edges: the rows end 1.08 um from the slice, and with the same halo the straps stopped short of the rail
# on the rows' outer edge, which was then fed only from the channels, 100 um apart
define_pdn_grid -name slices -macro -cells rps_slice -halo {1.08 0.54}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# every slice on both rails
foreach inst [slices] {
    foreach pin {VDD VSS} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "pdn: [$inst getName]/$pin is not connected"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# M8 straps at the heights that each slice's IR-drop analysis assumes, and the slice's further straps
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
    set centres($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend centres($net) [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
foreach inst [slices] {
    set bottom [[$inst getBBox] yMin]
    set top [[$inst getBBox] yMax]
    foreach {net height} [list VDD $vdd_height VSS $vss_height] {
        for {set y [expr {$bottom + round($height * $dbu)}]} {$y < $top} {incr y [expr {round(2 * $strap_step * $dbu)}]} {
            if {$y ni $centres($net)} {
                error "pdn: no $net strap on M8 at [format %.3f [microns [expr {$y - $bottom}]]] um in [$inst getName]"
            }
        }
    }
    foreach {net height width} $slice_straps {
        set y [expr {$bottom + round($height * $dbu)}]
        if {$y ni $centres($net)} {
            error "pdn: no $net strap on M8 at [format %.3f $height] um in [$inst getName]"
        }
    }
}

write_db $::env(STAGE_OUTPUT)
