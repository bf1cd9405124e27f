# Post-route buffer ECO, first session: repair on extracted parasitics, and
# a detailed route of the touched nets with every other routed net held
#
# The stage follows the Vt swap stage and runs in up to three rounds of
# three OpenROAD sessions each (flow/flow.mk): flow/eco_extract.tcl
# extracts the round's input, this session repairs and routes, and
# flow/eco_route.tcl routes again where needed and judges the round on the
# extraction of its own route. Where no check fails on the extraction, this
# session repairs nothing and the database passes through. Otherwise it
# repairs, legalizes the new and changed cells, routes the nets that the
# repair touched and writes 5_4_eco_routed.odb with the lists that the
# second session needs. That session frees the held nets that a new router
# marker names, routes them again with the touched nets in a router of its
# own, checks the route, extracts it and keeps the round only if no judged
# figure got worse. A second route in the first session stopped with
# DRT-0218 (eco-4, runs/eco.rst).

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl

set report_file $build_dir/reports/5_4_eco_steps.rpt
file mkdir $build_dir/reports
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/eco_rounds.tcl
source $::env(PROJECT_ROOT)/flow/eco_wires.tcl

# The round and its input (flow/eco_rounds.tcl)
set state [eco_round_state]
set eco_round [dict get $state round]
set routed_db $results_dir/5_4_eco_routed.odb
set routed_lists $results_dir/5_4_eco_routed.tcl
file delete -force $routed_db $routed_lists
if {$eco_round == 1} {
    file delete -force $results_dir/5_4_eco.odb $results_dir/5_4_eco.spef $results_dir/5_4_eco_state.tcl \
        {*}[glob -nocomplain $results_dir/5_4_eco_r*.odb $results_dir/5_4_eco_r*.spef]
    close [open $report_file w]
}
if {[dict get $state done]} {
    eco_note "ECO round $eco_round: not needed"
    exit 0
}
set eco_input [dict get $state input]
eco_note "ECO round $eco_round from [file tail $eco_input]"
read_db $eco_input
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set spef_file $results_dir/5_4_eco_before.spef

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

# Extracted parasitics
# They come from flow/eco_extract.tcl, run on the same input just before,
# because extraction here would reorder the wires that this session writes.
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $eco_input]} {
    error "eco: no extraction of [file tail $eco_input] in $spef_file, run flow/eco_extract.tcl first"
}

# What fails on the extraction
read_parasitics
check_fast_corner
report_figures "func before"
set figures_before [judged_figures func]
read_mode shift
report_shift_figures "shift before"
set figures_before [dict merge $figures_before [judged_figures shift]]
set misses [figure_misses $figures_before]

if {[llength $misses] == 0} {
    eco_note "ECO: no check fails on the extraction of [file tail $eco_input], nothing to repair; the database passes through unchanged"
    set channel [open $routed_lists w]
    puts $channel "# Written by flow/eco.tcl: nothing to repair"
    puts $channel [list set eco_repair 0]
    puts $channel [list set eco_input $eco_input]
    puts $channel [list set figures_before $figures_before]
    close $channel
    exit 0
}
foreach miss $misses {
    eco_note "ECO miss: $miss"
}
read_mode func

# Nets that the estimate misjudges
# A net that the resizer changes loses its extraction and is timed on the
# placement estimate, which crosses the SRAMs that the router detours
# round: in route-13 a pin swap on u_allocator/_12743_, a net across bank
# 0's upper SRAM of 7.7 fF placed and 21.3 fF extracted, read +6.4 ps and
# routed to -18.5 ps. (The global route's estimate, 18.4 fF there, stopped
# repair_design with RSZ-0074 on a net whose route misses a pin.) So every
# signal net on a func setup path within 10 ps of failing at SS whose
# extraction exceeds its placement estimate by a fifth and 1 fF is held
# with its cells, and keeps its extraction.
set near_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max [expr {$eco_setup_margin + 5.0}]] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [catch {$db_pin getNet} db_net] || $db_net eq "NULL"
            || ![is_signal_net $db_net] || [$db_net getSigType] eq "CLOCK"} {
            continue
        }
        dict set near_nets [$db_net getName] $db_net
    }
}
estimate_parasitics -placement
set near_estimates [dict create]
dict for {name db_net} $near_nets {
    dict set near_estimates $name [net_wire_cap $name]
}
read_parasitics
set misjudged_nets {}
dict for {name db_net} $near_nets {
    set estimate [dict get $near_estimates $name]
    set extracted [net_wire_cap $name]
    if {$estimate ne "" && $extracted ne "" && $extracted > 1.2 * $estimate + 1.0} {
        lappend misjudged_nets [list $name $estimate $extracted]
    }
}
eco_note [format "ECO estimate: %d signal nets on setup paths within 10 ps of failing, %d read heavier extracted than estimated%s" \
    [dict size $near_nets] [llength $misjudged_nets] \
    [expr {[llength $misjudged_nets] ? " ([join [lmap item [lrange $misjudged_nets 0 9] {format {%s %.1f to %.1f fF} {*}$item}] {; }])" : ""}]]
set held_inst_names [dict get $state held_insts]
set held_net_names [dict get $state held_nets]
foreach item $misjudged_nets {
    set db_net [dict get $near_nets [lindex $item 0]]
    lappend held_net_names [$db_net getName]
    foreach iterm [$db_net getITerms] {
        lappend held_inst_names [[$iterm getInst] getName]
    }
}

# Held cells and nets
# These, and in a round after one that left a check failing the cells and
# nets that its judgement named (flow/eco_route.tcl), are dont-touch for the
# repair, which so leaves them as routed and extracted. Names that a
# dropped round made are not in its input and are passed over.
set held_insts {}
set held_nets_dont_touch {}
set held_absent 0
foreach name [lsort -unique $held_inst_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr held_absent
        continue
    }
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
foreach name [lsort -unique $held_net_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr held_absent
        continue
    }
    $net setDoNotTouch 1
    lappend held_nets_dont_touch $net
}
if {[llength $held_insts] || [llength $held_nets_dont_touch] || $held_absent} {
    eco_note "ECO held: [llength $held_insts] cells, [llength $held_nets_dont_touch] nets; $held_absent names not in [file tail $eco_input]"
}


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

# Only what fails on the extraction is repaired: each repair touches nets
# that are then timed on the estimate, so a check that passes is left
# alone. In the first round on route-13's database the hold repair, with
# its margin of 8 ps, put 111 buffers on a hold of +3.09 ps at FF that
# passed.
proc input_fails {pattern} {
    global figures_before
    foreach miss [figure_misses $figures_before] {
        if {[string match $pattern $miss]} {
            return 1
        }
    }
    return 0
}
set repair_slews [expr {[input_fails "* slew *"] || [input_fails "* load *"]}]
set repair_setup [input_fails "func setup *"]
set repair_func_hold [input_fails "func hold *"]
set repair_shift_hold [input_fails "shift hold *"]
eco_note "ECO repairs: slews and loads [expr {$repair_slews ? "yes" : "no"}], setup [expr {$repair_setup ? "yes" : "no"}], func hold [expr {$repair_func_hold ? "yes" : "no"}], shift hold [expr {$repair_shift_hold ? "yes" : "no"}]"

if {$repair_slews} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    report_figures "func repair_design"
}

if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 400 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    report_figures "func setup, sizing"

    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 400 \
        -skip_buffer_removal
    report_figures "func setup, buffers"
}

if {$repair_func_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
    report_figures "func hold"
}

# Shift hold
if {$repair_shift_hold} {
    read_mode shift
    report_shift_figures "shift before"
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
    report_figures "shift hold"
}

# Func setup once more, after the shift-mode buffers. The nets that the
# repairs made have no parasitics here until the reroute.
read_mode func
report_figures "func after repair"

lassign [slack_figures max slow] setup_worst
if {$repair_setup && $setup_worst < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_passes 400 \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    report_figures "func setup, sizing again"
}

# Slews on the extraction
# Once it resizes a driver, the resizer times that net from placement, so a
# routed net that detours round an SRAM reads short. In route-12 it sized
# u_bank_arbiter/read_data[67] from SDFHx1 SLVT to SDFHx2 LVT for a net of
# 43 um between its pins and 200 um as routed round bank 2, which then read
# 353.5 ps at SS against 320. With the extraction read again above, the
# driver of each pin still over its limit takes the smallest cell of its
# function that meets the limit and leaves func hold at FF above zero.
proc slew_drivers {} {
    set drivers [dict create]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene slow
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
            set pin [sta::sta_to_db_pin $driver]
            if {$pin ne "NULL"} {
                dict set drivers [[$pin getInst] getName] [$pin getInst]
            }
        }
    }
    return [dict values $drivers]
}

proc net_slew_slack {inst} {
    set slack 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        sta::redirect_string_begin
        report_check_types -max_slew -net [get_nets [[$iterm getNet] getName]] -scene slow -max_count 1
        foreach line [split [sta::redirect_string_end] "\n"] {
            if {[regexp {^\s*\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> limit slew pin_slack]} {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
    }
    return $slack
}

set slew_swaps {}
foreach inst [slew_drivers] {
    if {[$inst isDoNotTouch]} {
        lappend slew_swaps "[$inst getName] held"
        continue
    }
    set master [$inst getMaster]
    if {![regexp {^(.*?)x[0-9p]+_(ASAP7_75t)_[A-Z]+$} [$master getName] -> function kit]} {
        continue
    }
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x\[0-9p\]+_${kit}_\[A-Z\]+\$" $name]
                || ![llength [get_lib_cells -quiet $name]]} {
                continue
            }
            set usable 1
            foreach pattern $dont_use_cells {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                lappend candidates [list [$candidate getWidth] $name]
            }
        }
    }
    set original [$master getName]
    set before [net_slew_slack $inst]
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        set name [lindex $candidate 1]
        replace_cell [$inst getName] $name
        lassign [slack_figures min fast] hold_worst
        if {[net_slew_slack $inst] >= 0 && $hold_worst > 0} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell [$inst getName] $original
        lappend slew_swaps [format "%s %s kept at a slack of %.1f ps, no cell of its function meets the limit" [$inst getName] $original $before]
    } else {
        lappend slew_swaps [format "%s %s to %s, slack %.1f to %.1f ps" [$inst getName] $original $chosen \
            $before [net_slew_slack $inst]]
    }
}
eco_note "ECO slew drivers: [llength $slew_swaps][expr {[llength $slew_swaps] ? " ([join $slew_swaps {; }])" : ""}]"
report_figures "func slew drivers"

# Held cells and nets are free again for the route and later stages
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets_dont_touch {
    $net setDoNotTouch 0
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
    -congestion_report_file $build_dir/reports/5_4_congestion.rpt
global_connect

# Touched nets
# Every net on a new, removed, moved or resized cell, the old and new nets
# of each reconnected pin, and every net that the incremental global route
# left without wires.
set signatures_after [instance_signatures]
set changed_cells 0
set reconnected_cells 0
set touched_names [dict create]
set changed_names {}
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
            lappend changed_names $name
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
    lappend changed_names $name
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

set rerouted_percent [expr {100.0 * [llength $touched] / $routable}]
eco_note [format "ECO reroute: %d cells added, removed, moved or resized, %d reconnected; %d of %d signal nets to route (%.2f%%), %d wires destroyed" \
    $changed_cells $reconnected_cells [llength $touched] $routable $rerouted_percent $wires_destroyed]
check_guides $touched touched
if {$rerouted_percent > $eco_max_rerouted_percent} {
    error "eco: [llength $touched] nets to route, over $eco_max_rerouted_percent% of the design"
}

# What the repair took each touched net to be, for the judgement of the
# round: its wire capacitance at SS on the placement estimate
estimate_parasitics -placement
set touched_estimates [dict create]
foreach net $touched {
    set wire_cap [net_wire_cap [$net getName]]
    if {$wire_cap ne ""} {
        dict set touched_estimates [$net getName] $wire_cap
    }
}

set held_lengths [hold_nets $held]

# The timer is cleared for the route to keep the peak under 20 GB. The
# second session reads the constraints and parasitics again.
sta::clear_sta

set route_minutes [route_free_nets $build_dir/reports/5_4_route1_drc.rpt \
    $build_dir/logs/5_4_route1_maze.log $eco_route_rounds]
eco_note [format "ECO route 1: %d nets in %.1f min" [llength $touched] $route_minutes]
release_nets $held

# Routed database and the lists of the second session
write_db $routed_db
set channel [open $routed_lists w]
puts $channel "# Written by flow/eco.tcl with 5_4_eco_routed.odb"
puts $channel [list set eco_repair 1]
puts $channel [list set eco_input $eco_input]
puts $channel [list set routable $routable]
puts $channel [list set route_minutes $route_minutes]
puts $channel [list set markers_before $markers_before]
puts $channel [list set held_lengths $held_lengths]
puts $channel [list set touched_names [lmap net $touched {$net getName}]]
puts $channel [list set touched_estimates $touched_estimates]
puts $channel [list set changed_names $changed_names]
puts $channel [list set figures_before $figures_before]
close $channel
