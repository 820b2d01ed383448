# a routed wire that the detailed router split at a worker's edge keeps a truncated end there. Where that
# end lies on a pin of its own net, beside the pin's access points, a later incremental route's worker with
# its edge on the same line takes the pin into its net through that end, finds none of the pin's access
# points inside its box, and stops with DRT-1231. Such an end takes the default extension here: the wire
# that continues beyond the split already covers the extension, so the metal stays as it was

# the ops of a wire, each with its arguments, or an error on ops that the copy does not rebuild. The
# decoder gives a patch's offsets only through reference arguments, which Tcl cannot pass, so they are
# read from the wire's raw data, where each patch is an op 14 and three operands
proc wire_ops {wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } $::odb::dbWireDecoder_PATH {
                lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
            } $::odb::dbWireDecoder_POINT {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } $::odb::dbWireDecoder_RECT {
                set rects [lassign $rects rect]
                lappend ops [list rect {*}$rect]
            } $::odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } $::odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } default {
                $decoder -delete
                error "wire op $op"
            }
    }
    $decoder -delete
    return $ops
}

# the wire rebuilt from its ops, junctions renumbered as the encoder gives them
proc write_wire_ops {wire ops} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach op $ops {
        set args [lassign $op kind]
        switch -- $kind {
            path {
                lassign $args layer type
                $encoder newPath $layer $type
            }
            junction {
                lassign $args old layer type
                $encoder newPath [dict get $junctions $old] $type
            }
            point {
                lassign $args old x y
                dict set junctions $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args old x y ext
                dict set junctions $old [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $args old via
                dict set junctions $old [$encoder addVia $via]
            }
            tech_via {
                lassign $args old via
                dict set junctions $old [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                $encoder addITerm [lindex $args 0]
            }
            bterm {
                $encoder addBTerm [lindex $args 0]
            }
        }
    }
    $encoder end
    $encoder -delete
}

# straight segments of a wire: op index of each end, layer, and the points
proc wire_segments {ops} {
    set segments {}
    set layer ""
    set last ""
    set index 0
    foreach op $ops {
        set kind [lindex $op 0]
        if {$kind in {path junction}} {
            set layer [expr {$kind eq "path" ? [lindex $op 1] : [lindex $op 2]}]
            set last ""
            if {$kind eq "junction"} {
                set last [list junction [lindex $op 1]]
            }
        } elseif {$kind in {point point_ext}} {
            set here [list $index [lindex $op 2] [lindex $op 3]]
            if {$layer ne "" && $last ne "" && [lindex $last 0] ne "junction"} {
                lappend segments [list $layer $last $here]
            }
            set last $here
        } elseif {$kind in {via tech_via}} {
            set layer ""
            set last ""
        }
        incr index
    }
    return $segments
}

# truncated ends that a collinear segment of the same layer continues, lying on a pin of the net
proc split_ends_on_pins {net ops} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    set segments [wire_segments $ops]
    set found {}
    foreach segment $segments {
        lassign $segment layer first second
        foreach {end other} [list $first $second $second $first] {
            lassign $end index x y
            set op [lindex $ops $index]
            if {[lindex $op 0] ne "point_ext" || [lindex $op 4] != 0} {
                continue
            }
            set on_pin 0
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set on_pin 1
                }
            }
            if {!$on_pin} {
                continue
            }
            # the continuation: a segment on the same layer and line, from this point away from the other end
            lassign $other - ox oy
            set half [expr {[$layer getWidth] / 2}]
            foreach candidate $segments {
                lassign $candidate clayer cfirst csecond
                if {$clayer ne $layer || $candidate eq $segment} {
                    continue
                }
                foreach {cend cother} [list $cfirst $csecond $csecond $cfirst] {
                    lassign $cend - cx cy
                    lassign $cother - fx fy
                    set length [expr {abs($fx - $cx) + abs($fy - $cy)}]
                    if {$cx == $x && $cy == $y && $length >= $half
                        && (($ox == $x && $fx == $x && ($oy - $y) * ($fy - $y) < 0)
                            || ($oy == $y && $fy == $y && ($ox - $x) * ($fx - $x) < 0))} {
                        lappend found $index
                    }
                }
            }
        }
    }
    return [lsort -unique -integer $found]
}

# every signal and clock wire of the block, with its split ends on pins given the default extension. The
# decoder cannot tell a path without a non-default rule from one with it, so the copy takes blocks without
# such rules only, as the tree is built here
proc extend_split_ends {block} {
    if {[llength [$block getNonDefaultRules]]} {
        error "wire ends: the block has non-default rules, which the wire copy does not keep"
    }
    set ends 0
    set nets 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set ops [wire_ops $wire]
        set found [split_ends_on_pins $net $ops]
        if {![llength $found]} {
            continue
        }
        foreach index $found {
            lassign [lindex $ops $index] - old x y
            lset ops $index [list point $old $x $y]
        }
        write_wire_ops $wire $ops
        incr ends [llength $found]
        incr nets
    }
    return [list $ends $nets]
}
