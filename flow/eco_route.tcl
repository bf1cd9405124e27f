# Post-route buffer ECO, second session: the route checked and, where the
# first route left new router markers, a second route of the nets that
# they name, in a router of its own
#
# The first session (flow/eco.tcl) wrote 5_4_eco_routed.tcl, and
# 5_4_eco_routed.odb when it repaired. With nothing repaired, the input
# database is copied to 5_4_eco.odb as it is. Otherwise every held net that
# a new marker names is freed: the touched nets and those nets lose their
# wires, keep their guides and are routed again, while every other routed
# net is held as in the first route. The checks then hold the route against
# the markers of the ECO's input: no new marker, no held net rewritten and
# no touched net left without wires.

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl

set report_file $build_dir/reports/5_4_eco_steps.rpt
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/eco_rounds.tcl
source $::env(PROJECT_ROOT)/flow/eco_wires.tcl

# The round (flow/eco_rounds.tcl)
set state [eco_round_state]
set eco_round [dict get $state round]
set eco_rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
    set eco_rounds $::env(ECO_ROUNDS)
}
if {[dict get $state done]} {
    exit 0
}

set routed_lists $results_dir/5_4_eco_routed.tcl
if {![file exists $routed_lists]} {
    error "eco: $routed_lists is missing, the first session did not end"
}
source $routed_lists
if {!$eco_repair} {
    file copy -force $eco_input $results_dir/5_4_eco.odb
    file copy -force $results_dir/5_4_eco_before.spef $results_dir/5_4_eco.spef
    eco_note "ECO round $eco_round: nothing was repaired, 5_4_eco.odb is a copy of [file tail $eco_input]"
    dict set state done 1
    write_round_state $state
    exit 0
}

set eco_route_rounds 5
read_db $results_dir/5_4_eco_routed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Nets of the first route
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
set route_report $build_dir/reports/5_4_route1_drc.rpt
set markers_route [marker_keys_from_report $route_report]
eco_note "ECO second session from 5_4_eco_routed.odb: [llength $held] held nets, [llength $touched] touched nets, [dict size $markers_route] markers after the first route"

proc new_marker_list {markers} {
    global markers_before
    set new {}
    dict for {key sources} $markers {
        if {![dict exists $markers_before $key]} {
            lappend new [list {*}$key $sources]
        }
    }
    return $new
}

# A held net whose wire changed or vanished counts as rewritten, against
# its length when it was held
proc rewritten_nets {nets lengths} {
    set rewritten {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire length] != [dict get $lengths [$net getName]]} {
            lappend rewritten [$net getName]
        }
    }
    return $rewritten
}

# Held nets of the first route that it rewrote
set rewritten [rewritten_nets $held $held_lengths]

# Second route
# Bad inputs from tests/cases (ECO_PATCH) are laid over the first route, and
# the checks then judge that route as it stands.
set new_markers [new_marker_list $markers_route]
set freed {}
if {[llength $new_markers] && ![info exists ::env(ECO_PATCH)]} {
    set freed_names [dict create]
    set unnamed 0
    foreach marker $new_markers {
        set names [marker_net_names [lindex $marker 6]]
        if {[llength $names] == 0} {
            incr unnamed
        }
        foreach name $names {
            if {[dict exists $held_lengths $name]} {
                dict set freed_names $name 1
            }
        }
    }
    set still_held {}
    foreach net $held {
        if {[dict exists $freed_names [$net getName]]} {
            lappend freed $net
        } else {
            lappend still_held $net
        }
    }
    eco_note [format "ECO route 2: %d new markers after the first route (%d naming no net), %d held nets freed: %s" \
        [llength $new_markers] $unnamed [llength $freed] [lrange [lmap net $freed {$net getName}] 0 19]]

    # The touched and freed nets lose their wires and keep their guides
    set to_route [concat $touched $freed]
    check_guides $to_route "touched or freed"
    foreach net $to_route {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set still_lengths [hold_nets $still_held]
    set route_report $build_dir/reports/5_4_route2_drc.rpt
    set minutes [route_free_nets $route_report $build_dir/logs/5_4_route2_maze.log $eco_route_rounds]
    eco_note [format "ECO route 2: %d nets in %.1f min" [llength $to_route] $minutes]
    set route_minutes [expr {$route_minutes + $minutes}]
    release_nets $still_held
    lappend rewritten {*}[rewritten_nets $still_held $still_lengths]
    set held $still_held
    set touched $to_route
}

# Bad inputs from tests/cases (ECO_PATCH), laid over the routed database
if {[info exists ::env(ECO_PATCH)]} {
    foreach patch $::env(ECO_PATCH) {
        source $patch
    }
    set rewritten [lsort -unique [concat $rewritten [rewritten_nets $held $held_lengths]]]
}

# Checks of the route
set unrouted {}
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set markers_after [marker_keys_from_report $route_report]
set new_markers [new_marker_list $markers_after]
eco_note [format "ECO route: %d nets routed in %.1f min; %d markers before, %d after, %d new; %d held wires rewritten, %d touched nets unrouted" \
    [llength $touched] $route_minutes [dict size $markers_before] [dict size $markers_after] \
    [llength $new_markers] [llength $rewritten] [llength $unrouted]]
foreach marker [lrange $new_markers 0 19] {
    eco_note "ECO new marker: $marker"
}

check_antennas -report_file $build_dir/reports/5_4_antennas.rpt

set failures {}
if {[llength $new_markers]} {
    lappend failures eco_markers "the reroute left [llength $new_markers] new router markers"
}
if {[llength $rewritten]} {
    lappend failures eco_held "[llength $rewritten] held nets were rewritten: [lrange $rewritten 0 9]"
}
if {[llength $unrouted]} {
    lappend failures eco_touched "[llength $unrouted] touched nets have no wires: [lrange $unrouted 0 9]"
}
if {[llength $failures]} {
    foreach {check failure} $failures {
        eco_note "FAIL $check: $failure"
    }
    # A patched database is not worth timing
    if {[info exists ::env(ECO_PATCH)]} {
        error "eco: [join [dict values $failures] {; }]"
    }
    write_db $results_dir/5_4_eco_failed.odb
    set spef_file $results_dir/5_4_eco_failed.spef
} else {
    set round_db $results_dir/5_4_eco_r$eco_round.odb
    write_db $round_db
    set spef_file $results_dir/5_4_eco_r$eco_round.spef
}

# Extracted timing after the reroute, of a failed route too
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_mode func
check_fast_corner
report_figures "func after reroute"
set figures_after [judged_figures func]
write_clocked_report 5_4_eco_r$eco_round

# What the route read worse than the repair took it to be
# A touched net whose extracted wire capacitance exceeds the repair's
# estimate by a fifth and 1 fF is misjudged. The next round holds it and
# its cells, so that it keeps its extraction, and holds the cells that this
# round changed on a path that fails after the reroute.
set misjudged {}
dict for {name estimate} $touched_estimates {
    set extracted [net_wire_cap $name]
    if {$extracted ne "" && $extracted > 1.2 * $estimate + 1.0} {
        lappend misjudged [list $name $estimate $extracted [expr {$extracted - $estimate}]]
    }
}
set misjudged [lsort -real -decreasing -index 3 $misjudged]
eco_note [format "ECO round %d: %d of %d touched nets read heavier than estimated%s" $eco_round \
    [llength $misjudged] [dict size $touched_estimates] \
    [expr {[llength $misjudged] ? ", worst [join [lmap item [lrange $misjudged 0 4] {format {%s %.1f to %.1f fF} {*}[lrange $item 0 2]}] {; }]" : ""}]]

set changed_set [dict create]
foreach name $changed_names {
    dict set changed_set $name 1
}
set hold_insts [dict create]
set hold_nets [dict create]
foreach item $misjudged {
    set name [lindex $item 0]
    dict set hold_nets $name 1
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            dict set hold_insts [[$iterm getInst] getName] 1
        }
    }
}

# Cells that this round changed on a failing path
proc failing_path_cells {path_delay scene} {
    upvar changed_set changed_set hold_insts hold_insts
    foreach path_end [find_timing_paths -path_delay $path_delay -scene $scene \
                          -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL" || [catch {[$db_pin getInst] getName} name]} {
                continue
            }
            if {[dict exists $changed_set $name]} {
                dict set hold_insts $name 1
            }
        }
    }
}
failing_path_cells max slow
failing_path_cells min fast
failing_path_cells min slow

read_mode shift
report_shift_figures "shift after reroute"
set figures_after [dict merge $figures_after [judged_figures shift]]
failing_path_cells min fast
failing_path_cells min slow

if {[llength $failures]} {
    error "eco: [join [dict values $failures] {; }]"
}

# Judgement of the round
# The round is kept if no judged figure ends worse than on its input and
# one is better, or nothing fails; otherwise the input stands. A round that
# leaves a check failing passes its result, or its input, to the next
# round with the held cells and nets added, and the last round, or one
# that is dropped with nothing new to hold, ends the stage.
lassign [round_verdict $figures_before $figures_after] kept worse better misses
set new_insts [lsort [dict keys $hold_insts]]
set new_nets [lsort [dict keys $hold_nets]]
set old_insts [dict get $state held_insts]
set old_nets [dict get $state held_nets]
set all_insts [lsort -unique [concat $old_insts $new_insts]]
set all_nets [lsort -unique [concat $old_nets $new_nets]]
set added [expr {[llength $all_insts] - [llength $old_insts] + [llength $all_nets] - [llength $old_nets]}]

if {$kept} {
    file copy -force $round_db $results_dir/5_4_eco.odb
    file copy -force $spef_file $results_dir/5_4_eco.spef
    file copy -force $build_dir/reports/5_4_eco_r$eco_round.rpt $build_dir/reports/5_4_eco.rpt
    dict set state input $round_db
    dict lappend state kept $eco_round
    set verdict "kept"
} else {
    file copy -force $eco_input $results_dir/5_4_eco.odb
    file copy -force $results_dir/5_4_eco_before.spef $results_dir/5_4_eco.spef
    set verdict "dropped, [file tail $eco_input] stands"
}
dict set state held_insts $all_insts
dict set state held_nets $all_nets
set ended ""
if {![llength $misses]} {
    set ended "nothing fails"
} elseif {$eco_round >= $eco_rounds} {
    set ended "the last round"
} elseif {!$kept && $added == 0} {
    set ended "dropped with nothing new to hold"
}
dict set state done [expr {$ended ne ""}]
write_round_state $state
eco_note [format "ECO round %d %s: worse %s; better %s; %d cells and %d nets held for the next round%s" \
    $eco_round $verdict [expr {[llength $worse] ? [join $worse {, }] : "none"}] \
    [expr {[llength $better] ? [join $better {, }] : "none"}] [llength $all_insts] [llength $all_nets] \
    [expr {$ended eq "" ? "" : "; the stage ends: $ended"}]]
