source [file join [file dirname [info script]] load.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell rails and M5 straps, which are the slice's supply pins
# the top's M8 straps cross the slice about every 10 um. Each rail's straps stand 5.4 um apart, VDD and VSS
# by turns every 2.7 um, so a via stack from every M8 strap lands on each rail about every 5 um, and M6 and
# M7 stay free for the top. At 10.8 um, the slice's drop at the line-rate workload was 1.7% on VDD and 1.6%
# on VSS, most of it at the path table macros, which one strap of each rail crossed 2.6 um from the
# middle of their supply pins. Every macro's west edge stands on the 5.4 um strap step, so a VDD strap now
# crosses each macro 0.09 um from the middle of its pins and a VSS strap 2.7 um to each side of it
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing [expr {$strap_step / 2 - 0.216}] \
    -pitch $strap_step -offset [expr {$strap_offset - 0.108}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros, whose VDD and VSS are M4 stripes 0.096 um tall across their width, joined by one row of bar cuts
# where the M5 straps cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1

pdngen

# M4 of the vias on the macro pins
# pdngen stretches a via's M4 over the whole height of a macro pin. A 0.216 x 0.096 um pad breaks M4.W.3
# (no even multiple of the 24 nm minimum width) wherever the macro's own layout has no pin metal around it,
# so the M4 of each such via is cut back to its cut row, 24 nm tall and inside the pin
foreach via [$block getVias] {
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4" || [$params getYBottomEnclosure] == 0} {
        continue
    }
    if {[$params getNumCutRows] != 1} {
        error "pdn: [$via getName] has [$params getNumCutRows] cut rows on M4"
    }
    $params setYBottomEnclosure 0
    $via setViaParams $params
}

# every macro on both rails
foreach master {fakeregfile_128x64 fakeregfile_64x64} {
    foreach inst [insts_of $master] {
        foreach pin {VDD VSS} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "pdn: [$inst getName]/$pin is not connected"
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
