# Cells, nets, held wires and router markers of the post-route buffer ECO
# (flow/eco.tcl and flow/eco_route.tcl)

# Cells and their connections
proc instance_signatures {} {
    set signatures [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set signatures [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $signatures
}

proc is_signal_net {net} {
    return [expr {$net ne "NULL" && ![$net isSpecial]
                  && [$net getSigType] ni {POWER GROUND}
                  && [$net getTermCount] > 1}]
}

# Wire decoding
# The router reads a special net from its special wiring only, so a routed
# net that must stay as it is gets a copy of its wire as special boxes. The
# walk follows odb's dbWireShapeItr, which Tcl cannot reach, over the raw
# opcodes (odb/dbWireCodec.h). Extraction orders the wires, so they hold
# junctions and terminal marks too.
proc wire_point {wire index} {
    set block [$wire getBlock]
    set tech [$block getTech]
    set look_x 1
    set look_y 1
    set look_layer 1
    set x 0
    set y 0
    set layer NULL
    while 1 {
        set opcode [$wire getOpcode $index]
        set operand [$wire getData $index]
        switch [expr {$opcode & 0x1F}] {
            0 - 1 {
                if {$look_layer} {
                    set layer [odb::dbTechLayer_getTechLayer $tech $operand]
                    if {!$look_x && !$look_y} {
                        return [list $x $y $layer]
                    }
                    set look_layer 0
                }
                incr index -1
            }
            2 {
                set index $operand
            }
            4 {
                if {$look_x} {
                    set look_x 0
                    set x $operand
                    if {!$look_y && !$look_layer} {
                        return [list $x $y $layer]
                    }
                }
                incr index -1
            }
            5 {
                if {$look_y} {
                    set look_y 0
                    set y $operand
                    if {!$look_x && !$look_layer} {
                        return [list $x $y $layer]
                    }
                }
                incr index -1
            }
            7 - 8 {
                if {$look_layer} {
                    set via [wire_via $wire $opcode $operand]
                    if {$opcode & 0x80} {
                        set layer [$via getTopLayer]
                    } else {
                        set layer [$via getBottomLayer]
                    }
                    if {!$look_x && !$look_y} {
                        return [list $x $y $layer]
                    }
                    set look_layer 0
                }
                incr index -1
            }
            default {
                incr index -1
            }
        }
    }
}

proc wire_via {wire opcode operand} {
    set block [$wire getBlock]
    if {($opcode & 0x1F) == 7} {
        return [odb::dbVia_getVia $block $operand]
    }
    return [odb::dbTechVia_getTechVia [$block getTech] $operand]
}

# Special boxes for every segment, via and patch of a net's wire. The router
# reads a special box as a centre line and a width, so a box is laid along
# an even side, and a box odd both ways is laid as two.
proc hold_wire {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set length [$wire length]
    set layer NULL
    set half_width 0
    set rule_width 0
    set points 0
    set x 0
    set y 0
    set extension 0
    set has_extension 0
    set boxes 0
    set index 0
    while {$index < $length} {
        set opcode [$wire getOpcode $index]
        set operand [$wire getData $index]
        incr index
        set segment 0
        switch [expr {$opcode & 0x1F}] {
            0 - 1 - 13 {
                set layer [odb::dbTechLayer_getTechLayer [[$wire getBlock] getTech] $operand]
                set points 0
                set half_width [expr {[$layer getWidth] >> 1}]
            }
            2 {
                lassign [wire_point $wire $operand] x y layer
                set extension 0
                set has_extension 0
                set points 0
                set half_width [expr {[$layer getWidth] >> 1}]
            }
            3 {
                set rule [[$net getNonDefaultRule] getLayerRule $layer]
                set half_width [expr {[$rule getWidth] >> 1}]
                set rule_width 1
            }
            4 - 5 {
                if {($opcode & 0x1F) == 4} {
                    set next_x $operand
                    if {$points == 0} {
                        set opcode [$wire getOpcode $index]
                        set next_y [$wire getData $index]
                        incr index
                    } else {
                        set next_y $y
                    }
                    set across VERTICAL
                } else {
                    set next_x $x
                    set next_y $operand
                    set across HORIZONTAL
                }
                set next_extension 0
                set next_has_extension 0
                if {$opcode & 0x80} {
                    set next_extension [$wire getData $index]
                    set next_has_extension 1
                    incr index
                }
                if {[incr points] > 1} {
                    set width $half_width
                    if {!$rule_width && [$layer getDirection] eq $across} {
                        set width [expr {[$layer getWrongWayWidth] / 2}]
                    }
                    $shape setSegment $x $y $extension $has_extension $next_x $next_y \
                        $next_extension $next_has_extension $width $half_width $layer
                    set segment 1
                }
                set x $next_x
                set y $next_y
                set extension $next_extension
                set has_extension $next_has_extension
            }
            6 {
                incr points
                if {$opcode & 0x80} {
                    set extension $operand
                    set has_extension 1
                } elseif {$has_extension} {
                    set extension 0
                    set has_extension 0
                } elseif {$points > 1} {
                    $shape setSegment $x $y $extension 0 $x $y 0 0 $half_width $half_width $layer
                    set segment 1
                }
            }
            7 - 8 {
                set via [wire_via $wire $opcode $operand]
                if {$opcode & 0x80} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                if {!$rule_width} {
                    set half_width [expr {[$layer getWidth] >> 1}]
                }
                set extension 0
                set has_extension 0
                odb::dbSBox_create $swire $via $x $y COREWIRE
                incr boxes
            }
            14 {
                set offsets [list $operand]
                for {set i 0} {$i < 3} {incr i} {
                    lappend offsets [$wire getData $index]
                    incr index
                }
                lassign $offsets left bottom right top
                $shape setSegmentFromRect [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}] $layer
                set segment 1
            }
        }
        if {!$segment} {
            continue
        }
        set box_layer [$shape getTechLayer]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        if {$dy % 2 == 0 && ($dy <= $dx || $dx % 2)} {
            odb::dbSBox_create $swire $box_layer $x0 $y0 $x1 $y1 COREWIRE 1
        } elseif {$dx % 2 == 0} {
            odb::dbSBox_create $swire $box_layer $x0 $y0 $x1 $y1 COREWIRE 2
        } else {
            odb::dbSBox_create $swire $box_layer $x0 $y0 [expr {$x1 - 1}] $y1 COREWIRE 2
            odb::dbSBox_create $swire $box_layer [expr {$x0 + 1}] $y0 $x1 $y1 COREWIRE 2
        }
        incr boxes
    }
    return $boxes
}

# Router markers by kind, layer and box in database units
proc marker_keys_from_db {} {
    set keys [dict create]
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return $keys
    }
    foreach kind [$category getMarkerCategories] {
        foreach marker [$kind getMarkers] {
            set box [$marker getBBox]
            set layer [$marker getTechLayer]
            set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
            dict set keys [list [$kind getName] $layer_name [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]] ""
        }
    }
    return $keys
}

proc marker_keys_from_report {file} {
    set keys [dict create]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set channel [open $file]
    set kind ""
    set sources ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            continue
        }
        if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            continue
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
            set box {}
            foreach value [list $x0 $y0 $x1 $y1] {
                lappend box [expr {round($value * $units)}]
            }
            dict set keys [list [string trim $kind] $layer {*}$box] $sources
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "eco: unread line in $file: $line"
        }
    }
    close $channel
    return $keys
}

# Net names in a marker's sources ("net:NAME", or a bare name that is a
# net); instances and obstructions are left out.
proc marker_net_names {sources} {
    set block [ord::get_db_block]
    set names {}
    foreach source [split [string trim $sources]] {
        if {$source eq ""} {
            continue
        }
        if {[string match "net:*" $source]} {
            set source [string range $source 4 end]
        } elseif {[regexp {^[a-z]+:} $source]} {
            continue
        }
        if {[$block findNet $source] ne "NULL"} {
            lappend names $source
        }
    }
    return [lsort -unique $names]
}

# Held nets
# The router rewrites every regular net that has a wire, and its first
# rounds then visit the whole block with every net (eco-2). A held net is
# made special for the route, with a copy of its wire as special boxes,
# which the router keeps as fixed shapes. Its own wire is detached, since
# the router destroys every wire that is not FIXED before it writes its
# nets back, and its guides are set aside, since the router reads guides
# of regular nets only. The preferred access points of its pins are
# cleared too, or the write-back of the new access points crashes on them.
# Returns the wire length of each held net by name.
proc hold_nets {held} {
    global held_wires kept_guides
    set hold_start [clock seconds]
    set held_wires [dict create]
    set held_lengths [dict create]
    set held_boxes 0
    foreach net $held {
        set name [$net getName]
        set wire [$net getWire]
        incr held_boxes [hold_wire $net]
        dict set held_wires $name $wire
        dict set held_lengths $name [$wire length]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        set kept_guides($name) $guides
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $wire detach
        $net setSpecial
    }
    eco_note [format "ECO hold: %d nets held as %d special boxes in %d s" \
        [llength $held] $held_boxes [expr {[clock seconds] - $hold_start}]]
    return $held_lengths
}

proc release_nets {held} {
    global held_wires kept_guides
    foreach net $held {
        set name [$net getName]
        $net destroySWires
        $net clearSpecial
        [dict get $held_wires $name] attach $net
        foreach guide $kept_guides($name) {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    array unset kept_guides
}

# Nets to route must have guides
proc check_guides {nets label} {
    set unguided {}
    foreach net $nets {
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "eco: [llength $unguided] $label nets have no guides: [lrange $unguided 0 9]"
    }
}

# Detailed route of the nets that are neither held nor special, in minutes.
# The first two rounds, and every few rounds after them one that rips up
# every net in its workers, visit the whole block however few nets are
# routed, 3.5 to 6.5 min each on four threads (eco-3), so the rounds are
# capped.
proc route_free_nets {drc_report maze_log rounds} {
    set route_start [clock seconds]
    detailed_route \
        -output_drc $drc_report \
        -output_maze $maze_log \
        -droute_end_iter $rounds \
        -verbose 1
    return [expr {([clock seconds] - $route_start) / 60.0}]
}
