# Post-route ECO: repair on extracted parasitics, reroute only the touched nets

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl

# ECO_FROM_ROUTE starts at the checks, on the routed database that an
# earlier run of the stage saved
set from_route [info exists ::env(ECO_FROM_ROUTE)]
if {$from_route} {
    read_db $results_dir/5_3_eco_routed.odb
} else {
    read_db $results_dir/5_2_detail_route.odb
}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set report_file $build_dir/reports/5_3_eco_steps.rpt
set spef_file $results_dir/5_3_eco_before.spef
if {!$from_route} {
    close [open $report_file w]
}

# Limits of the stage
# Port paths read a few ps apart from sign-off, which times one corner at a
# time, because the SDC takes its reference register across both corners
# here. The hold margin covers that.
set eco_setup_margin 5
set eco_hold_margin 8
set eco_slew_margin 10
set eco_max_rerouted_percent 3.0
set eco_route_rounds 5

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

source $::env(PROJECT_ROOT)/flow/eco_common.tcl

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

define_process_corner -ext_model_index 0 X

if {$from_route} {
    source $results_dir/5_3_eco_routed.tcl
    set touched_set [dict create]
    foreach name $touched_names {
        dict set touched_set $name 1
    }
    set held {}
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $held_lengths $name]} {
            lappend held $net
        } elseif {[dict exists $touched_set $name]} {
            lappend touched $net
        }
    }
    eco_note "ECO checks from 5_3_eco_routed.odb: [llength $held] held nets, [llength $touched] touched nets"
} else {
    # Extracted parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_parasitics
    check_fast_corner
    report_figures "func before"

    set markers_before [marker_keys_from_db]
    set signatures_before [instance_signatures]
    set routable 0
    foreach net [$block getNets] {
        if {[is_signal_net $net]} {
            incr routable
        }
    }
    eco_note "ECO input: $routable signal nets, [dict size $markers_before] router markers"

    # Repair
    # Congestion is allowed from the start, since otherwise every incremental
    # reroute that meets an overflow also rips up the routed nets that cross it.
    global_route -start_incremental -allow_congestion

    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    report_figures "func repair_design"

    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 400 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    report_figures "func setup, sizing"

    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 400 \
        -skip_buffer_removal
    report_figures "func setup, buffers"

    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
    report_figures "func hold"

    # Shift hold
    read_mode shift
    report_shift_figures "shift before"
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
    report_figures "shift hold"

    # Func setup once more, after the shift-mode buffers. The nets that the
    # repairs made have no parasitics here until the reroute.
    read_mode func
    report_figures "func after repair"
    lassign [slack_figures max slow] setup_worst
    if {$setup_worst < 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_passes 400 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal
        report_figures "func setup, sizing again"
    }

    # Legalize new and changed cells
    # Unchanged cells are locked, so only the repair's own cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $signatures_before $name]} {
            continue
        }
        lassign [dict get $signatures_before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_cell_padding
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The padding check fails beside the locked neighbours of moved cells, even
    # with the padding set back to zero. Padding serves the router and is no
    # legality rule, so that one check is noted and any other stops the stage.
    utl::teeStringBegin
    set failed [catch {check_placement -verbose} message]
    set checks [regexp -all -inline {WARNING DPL-\d+\] [^(]+\(\d+\)} [utl::teeStringEnd]]
    if {$failed} {
        if {[llength $checks] != 1 || ![string match "*DPL-0011*" [lindex $checks 0]]} {
            error "eco: placement check failed: $message"
        }
        eco_note "ECO placement: [lindex $checks 0], other checks passed"
    }

    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $build_dir/reports/5_3_congestion.rpt
    global_connect

    # Touched nets
    # Every net on a new, removed, moved or resized cell, the old and new nets
    # of each reconnected pin, and every net that the incremental global route
    # left without wires.
    set signatures_after [instance_signatures]
    set changed_cells 0
    set reconnected_cells 0
    set touched_names [dict create]
    dict for {name signature} $signatures_after {
        set nets [lindex $signature 3]
        if {[dict exists $signatures_before $name]} {
            set old [dict get $signatures_before $name]
            if {$old eq $signature} {
                continue
            }
            set old_nets [lindex $old 3]
            if {[lrange $old 0 2] eq [lrange $signature 0 2]} {
                incr reconnected_cells
                foreach old_net $old_nets net $nets {
                    if {$old_net ne $net} {
                        dict set touched_names $old_net 1
                        dict set touched_names $net 1
                    }
                }
                continue
            }
            foreach net_name $old_nets {
                dict set touched_names $net_name 1
            }
        }
        incr changed_cells
        foreach net_name $nets {
            dict set touched_names $net_name 1
        }
    }
    dict for {name signature} $signatures_before {
        if {![dict exists $signatures_after $name]} {
            incr changed_cells
            foreach net_name [lindex $signature 3] {
                dict set touched_names $net_name 1
            }
        }
    }

    # Touched nets lose their wires, and every other routed net is held
    set touched {}
    set held {}
    set wires_destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[is_signal_net $net] && ([dict exists $touched_names $name] || [$net getWire] eq "NULL")} {
            lappend touched $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr wires_destroyed
            }
        } elseif {[$net getWire] ne "NULL"} {
            lappend held $net
        }
    }

    set unguided {}
    foreach net $touched {
        if {[llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    set rerouted_percent [expr {100.0 * [llength $touched] / $routable}]
    eco_note [format "ECO reroute: %d cells added, removed, moved or resized, %d reconnected; %d of %d signal nets to route (%.2f%%), %d wires destroyed" \
        $changed_cells $reconnected_cells [llength $touched] $routable $rerouted_percent $wires_destroyed]
    if {[llength $unguided]} {
        error "eco: [llength $unguided] touched nets have no guides: [lrange $unguided 0 9]"
    }
    if {$rerouted_percent > $eco_max_rerouted_percent} {
        error "eco: [llength $touched] nets to route, over $eco_max_rerouted_percent% of the design"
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

    # The timer is cleared for the route to keep the peak under 20 GB. The
    # figures after the reroute read the constraints and parasitics again.
    sta::clear_sta

    # Detailed route of the touched nets
    # The first two rounds, and every few rounds after them one that rips up
    # every net in its workers, visit the whole block however few nets are
    # routed, 3.5 to 6.5 min each on four threads here, so the rounds are
    # capped.
    set route_start [clock seconds]
    detailed_route \
        -output_drc $build_dir/reports/5_3_route_drc.rpt \
        -output_maze $build_dir/logs/5_3_maze.log \
        -droute_end_iter $eco_route_rounds \
        -verbose 1
    set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

    # Release the held nets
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

    # Routed database and what the checks need, so that they can be run again
    # from here (ECO_FROM_ROUTE)
    write_db $results_dir/5_3_eco_routed.odb
    set channel [open $results_dir/5_3_eco_routed.tcl w]
    puts $channel "# Written by flow/eco.tcl with 5_3_eco_routed.odb"
    puts $channel [list set routable $routable]
    puts $channel [list set route_minutes $route_minutes]
    puts $channel [list set markers_before $markers_before]
    puts $channel [list set held_lengths $held_lengths]
    puts $channel [list set touched_names [lmap net $touched {$net getName}]]
    close $channel
}

# Bad inputs from tests/cases (ECO_PATCH), laid over the routed database
if {[info exists ::env(ECO_PATCH)]} {
    foreach patch $::env(ECO_PATCH) {
        source $patch
    }
}

# Checks of the route
# A held net whose wire changed or vanished counts as rewritten.
set rewritten {}
foreach net $held {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire length] != [dict get $held_lengths [$net getName]]} {
        lappend rewritten [$net getName]
    }
}
set unrouted {}
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set markers_after [marker_keys_from_report $build_dir/reports/5_3_route_drc.rpt]
set new_markers {}
dict for {key sources} $markers_after {
    if {![dict exists $markers_before $key]} {
        lappend new_markers [list {*}$key $sources]
    }
}
eco_note [format "ECO route: %d nets routed in %.1f min; %d markers before, %d after, %d new; %d held wires rewritten, %d touched nets unrouted" \
    [llength $touched] $route_minutes [dict size $markers_before] [dict size $markers_after] \
    [llength $new_markers] [llength $rewritten] [llength $unrouted]]
foreach marker [lrange $new_markers 0 19] {
    eco_note "ECO new marker: $marker"
}

check_antennas -report_file $build_dir/reports/5_3_antennas.rpt

set failures {}
if {[llength $new_markers]} {
    lappend failures "the reroute left [llength $new_markers] new router markers"
}
if {[llength $rewritten]} {
    lappend failures "[llength $rewritten] held nets were rewritten: [lrange $rewritten 0 9]"
}
if {[llength $unrouted]} {
    lappend failures "[llength $unrouted] touched nets have no wires: [lrange $unrouted 0 9]"
}
if {[llength $failures]} {
    foreach failure $failures {
        eco_note "ECO failed: $failure"
    }
    # A patched database is not worth timing
    if {[info exists ::env(ECO_PATCH)]} {
        error "eco: [join $failures {; }]"
    }
    write_db $results_dir/5_3_eco_failed.odb
    set spef_file $results_dir/5_3_eco_failed.spef
} else {
    write_db $results_dir/5_3_eco.odb
    set spef_file $results_dir/5_3_eco.spef
}

# Extracted timing after the reroute, of a failed route too
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_mode func
report_figures "func after reroute"
write_clocked_report 5_3_eco
read_mode shift
report_shift_figures "shift after reroute"

if {[llength $failures]} {
    error "eco: [join $failures {; }]"
}
