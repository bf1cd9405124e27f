# Post-route buffer ECO, first session: repair on extracted parasitics, and
# a detailed route of the touched nets with every other routed net held
#
# The stage follows the Vt swap stage and runs as two OpenROAD sessions
# (flow/flow.mk). This one reads 5_3_vt_swap.odb and extracts it. Where no
# check fails there, it repairs nothing and leaves the database to pass
# through. Otherwise it repairs, legalizes the new and changed cells, routes
# the nets that the repair touched and writes 5_4_eco_routed.odb with the
# lists that the second session (flow/eco_route.tcl) needs. That session
# frees the held nets that a new router marker names, routes them again
# with the touched nets in a router of its own, checks the route and writes
# 5_4_eco.odb. A second route in the first session stopped with DRT-0218
# (eco-4, runs/eco.rst).

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl

# ECO_DB names another input, for a trial of the stage
set eco_input $results_dir/5_3_vt_swap.odb
if {[info exists ::env(ECO_DB)]} {
    set eco_input $::env(ECO_DB)
}
set routed_db $results_dir/5_4_eco_routed.odb
set routed_lists $results_dir/5_4_eco_routed.tcl
file delete -force $routed_db $routed_lists $results_dir/5_4_eco.odb
read_db $eco_input
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
file mkdir $build_dir/reports
set report_file $build_dir/reports/5_4_eco_steps.rpt
set spef_file $results_dir/5_4_eco_before.spef
close [open $report_file w]

# Limits of the stage
# Port paths read a few ps apart from sign-off, which times one corner at a
# time, because the SDC takes its reference register across both corners
# here. The hold margin covers that.
set eco_setup_margin 5
set eco_hold_margin 8
set eco_slew_margin 10
set eco_max_rerouted_percent 3.0
set eco_route_rounds 5
# The stage repairs only when a check reads below these on its extraction
# (ps), or a slew or load limit is broken
set eco_trigger_setup 0
set eco_trigger_hold 0

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

source $::env(PROJECT_ROOT)/flow/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/eco_wires.tcl

# Extracted parasitics and what fails on them
# They come from flow/eco_extract.tcl, run on the same input just before,
# because extraction here would reorder the wires that this session writes.
if {![file exists $spef_file] || [file mtime $spef_file] < [file mtime $eco_input]} {
    error "eco: no extraction of [file tail $eco_input] in $spef_file, run flow/eco_extract.tcl first"
}
read_parasitics
check_fast_corner
report_figures "func before"

proc eco_misses {mode} {
    global eco_trigger_setup eco_trigger_hold
    set misses {}
    if {$mode eq "func"} {
        lassign [slack_figures max slow] worst
        if {$worst < $eco_trigger_setup} {
            lappend misses [format "func setup %.2f ps at SS" $worst]
        }
    }
    foreach scene {fast slow} corner {FF SS} {
        lassign [slack_figures min $scene] worst
        if {$worst < $eco_trigger_hold} {
            lappend misses [format "%s hold %.2f ps at %s" $mode $worst $corner]
        }
    }
    foreach {check scene} {-max_slew slow -max_slew fast -max_capacitance slow -max_capacitance fast} {
        set count [violation_count $check $scene]
        if {$count} {
            lappend misses "$mode [string range $check 1 end] over on $count pins at $scene"
        }
    }
    return $misses
}

set misses [eco_misses func]
read_mode shift
report_shift_figures "shift before"
lappend misses {*}[eco_misses shift]

if {[llength $misses] == 0} {
    eco_note "ECO: no check fails on the extraction of [file tail $eco_input], nothing to repair; the database passes through unchanged"
    set channel [open $routed_lists w]
    puts $channel "# Written by flow/eco.tcl: nothing to repair"
    puts $channel [list set eco_repair 0]
    puts $channel [list set eco_input $eco_input]
    close $channel
    exit 0
}
foreach miss $misses {
    eco_note "ECO miss: $miss"
}
read_mode func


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

set rerouted_percent [expr {100.0 * [llength $touched] / $routable}]
eco_note [format "ECO reroute: %d cells added, removed, moved or resized, %d reconnected; %d of %d signal nets to route (%.2f%%), %d wires destroyed" \
    $changed_cells $reconnected_cells [llength $touched] $routable $rerouted_percent $wires_destroyed]
check_guides $touched touched
if {$rerouted_percent > $eco_max_rerouted_percent} {
    error "eco: [llength $touched] nets to route, over $eco_max_rerouted_percent% of the design"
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
close $channel
