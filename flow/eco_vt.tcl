# Post-route Vt swap: setup, slews and hold repaired on extracted parasitics
# by the same cell in the other Vt
#
# The kit draws each LVT cell and its SLVT twin with the same outline, pins
# and obstructions on every routing and cut layer; they differ only in their
# implant layers. A swap therefore leaves every wire, via and access point as
# routed, and nothing is routed again. The stage checks that sameness for
# every pair that it may use before it swaps anything.
#
# Setup and slews take SLVT on the cells of the failing paths, hold takes
# LVT on the cells of its failing paths where their setup allows, in both
# modes at both corners. Every swap is kept only if no check that it touches
# gets worse than its margin.

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl

# ECO_VT_DB names another input, for a trial of the stage
set vt_input $results_dir/5_2_detail_route.odb
if {[info exists ::env(ECO_VT_DB)]} {
    set vt_input $::env(ECO_VT_DB)
}
read_db $vt_input
set db [ord::get_db]
set block [ord::get_db_block]
set report_file $build_dir/reports/5_3_vt_swap_steps.rpt
set spef_file $results_dir/5_3_vt_swap.spef
file mkdir $build_dir/reports
close [open $report_file w]
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# Margins (ps), as in the post-route repair (flow/eco.tcl): port paths read a
# few ps apart from sign-off, which times one corner at a time.
set vt_setup_margin 5
set vt_hold_margin 3
# A swap for hold or slew must leave this much setup slack on every path
# through the cell
set vt_setup_keep 5
# Share of SLVT among the standard cells, the limit of the Vt mix check
set vt_slvt_limit 0.25
# Endpoints taken per check and pass
set vt_max_endpoints 2000
set vt_passes 4
# Timing figures before and after, which only a bad input leaves out
set vt_figures 1
# Parasitics: extracted, or for a trial the global-route or placement
# estimate (ECO_VT_PARASITICS)
set vt_parasitics extracted
if {[info exists ::env(ECO_VT_PARASITICS)]} {
    set vt_parasitics $::env(ECO_VT_PARASITICS)
}

# Twins
# Every LVT and SLVT master of the design with its twin
set vt_twins [dict create]
set used_masters [dict create]
foreach inst [$block getInsts] {
    dict set used_masters [[$inst getMaster] getName] 1
}
foreach name [dict keys $used_masters] {
    if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base vt]} {
        set twin_vt [expr {$vt eq "L" ? "SL" : "L"}]
        set twin ${base}_ASAP7_75t_$twin_vt
        if {[$db findMaster $twin] ne "NULL"} {
            dict set vt_twins $name $twin
            dict set vt_twins $twin $name
        }
    }
}

# Bad inputs from tests/cases (ECO_VT_CASE), laid over the twins
if {[info exists ::env(ECO_VT_CASE)]} {
    source $::env(ECO_VT_CASE)
}

# Outline, pins and routing and cut obstructions of a master
proc drawn_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
                lappend shapes [list [$mterm getName] $layer_name \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list OBS [$layer getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

set unlike {}
dict for {name twin} $vt_twins {
    if {[drawn_shapes [$db findMaster $name]] ne [drawn_shapes [$db findMaster $twin]]} {
        lappend unlike "$name/$twin"
    }
}
if {[llength $unlike]} {
    eco_note "FAIL twin: [llength $unlike] pairs differ in outline, pins or obstructions: [lrange $unlike 0 9]"
    error "eco_vt: twins that differ in their drawing"
}
eco_note "VT twins: [expr {[dict size $vt_twins] / 2}] pairs, every one with the same outline, pins and routing and cut obstructions"

set ::clock_tree_built 1
read_constraints
# Clocks without a common period are asynchronous, and every path search
# would say so again
suppress_message STA 1010

# Wires and places of a block, to be held against the routed database
proc routed_state {block} {
    set state [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set state net:[$net getName] [$wire length]
        }
    }
    foreach inst [$block getInsts] {
        dict set state inst:[$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Clock network cells are left alone, as are cells without a twin
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
}

proc standard_cell_count {} {
    set count 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
            incr count
            if {$vt eq "SL"} {
                incr slvt
            }
        }
    }
    return [list $count $slvt]
}
lassign [standard_cell_count] cell_count slvt_count

# Swaps
set swaps [dict create]
set hold_swapped {}
proc swap_vt {inst to} {
    global vt_twins swaps db slvt_count cell_count vt_slvt_limit clock_cells
    set name [[$inst getMaster] getName]
    if {[dict exists $clock_cells [$inst getName]] || ![dict exists $vt_twins $name]
        || ![string match "*_75t_$to" [dict get $vt_twins $name]]} {
        return 0
    }
    if {$to eq "SL" && $slvt_count + 1 > $vt_slvt_limit * $cell_count} {
        return 0
    }
    $inst swapMaster [$db findMaster [dict get $vt_twins $name]]
    incr slvt_count [expr {$to eq "SL" ? 1 : -1}]
    set inst_name [$inst getName]
    if {[dict exists $swaps $inst_name]} {
        # Back to the drawn Vt
        dict unset swaps $inst_name
    } else {
        dict set swaps $inst_name [list $name [dict get $vt_twins $name]]
    }
    return 1
}

proc undo_swap {inst} {
    set name [[$inst getMaster] getName]
    swap_vt $inst [expr {[string match "*_75t_SL" $name] ? "L" : "SL"}]
}

# Cells on the data path of a path end, with the delay of their arc and the
# arc's output pin, the slowest first
proc path_cells {path_end} {
    set cells {}
    set previous ""
    set previous_arrival 0
    foreach point [get_property $path_end points] {
        set sta_pin [get_property $point pin]
        set pin [sta::sta_to_db_pin $sta_pin]
        set arrival [get_property $point arrival]
        if {$pin ne "NULL" && $pin ne ""} {
            set inst [$pin getInst]
            if {$previous ne "" && [$previous getInst] eq $inst} {
                lappend cells [list $inst [expr {$arrival - $previous_arrival}] $sta_pin]
            }
            set previous $pin
        } else {
            set previous ""
        }
        set previous_arrival $arrival
    }
    return [lsort -real -decreasing -index 1 $cells]
}

# Worst path to an endpoint, found afresh, since a swap invalidates the
# paths found before it
proc endpoint_path {endpoint path_delay scene} {
    return [lindex [find_timing_paths -path_delay $path_delay -scene $scene -to $endpoint] 0]
}

proc endpoint_slack {endpoint path_delay scene} {
    set path_end [endpoint_path $endpoint $path_delay $scene]
    if {$path_end eq ""} {
        return 1e30
    }
    return [get_property $path_end slack]
}

# Failing endpoints of one check, the worst first
proc failing_endpoints {path_delay scene margin} {
    global vt_max_endpoints
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay $path_delay -scene $scene -slack_max $margin \
                          -group_path_count $vt_max_endpoints -endpoint_path_count 1] {
        lappend endpoints [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    return [lmap item [lsort -real -index 1 $endpoints] {lindex $item 0}]
}

# Worst slack of every path through a cell's output pin
proc pin_slack {pin path_delay scene} {
    set path_end [lindex [find_timing_paths -path_delay $path_delay -scene $scene -through $pin] 0]
    if {$path_end eq ""} {
        return 1e30
    }
    return [get_property $path_end slack]
}

proc worst_hold {pin} {
    return [expr {min([pin_slack $pin min fast], [pin_slack $pin min slow])}]
}

# Setup: the slowest cells of each failing path to SLVT, one at a time,
# each kept only if the path gains and hold through the cell stays above
# its margin (or where it stood, if that was less)
proc repair_setup {label} {
    global vt_setup_margin vt_hold_margin
    set kept 0
    set tried 0
    set endpoints [failing_endpoints max slow $vt_setup_margin]
    foreach endpoint $endpoints {
        set path_end [endpoint_path $endpoint max slow]
        if {$path_end eq ""} {
            continue
        }
        set slack [get_property $path_end slack]
        foreach cell [path_cells $path_end] {
            if {$slack >= $vt_setup_margin} {
                break
            }
            lassign $cell inst delay pin
            set hold_before [worst_hold $pin]
            if {![swap_vt $inst SL]} {
                continue
            }
            incr tried
            set new_slack [endpoint_slack $endpoint max slow]
            set hold_after [worst_hold $pin]
            if {$new_slack <= $slack || ($hold_after < $vt_hold_margin && $hold_after < $hold_before)} {
                undo_swap $inst
            } else {
                set slack $new_slack
                incr kept
            }
        }
    }
    eco_note "VT $label setup: [llength $endpoints] endpoints under the margin, $kept of $tried swaps to SLVT kept"
}

# Hold: the fastest cells of each failing path back to LVT, each kept only
# if the path gains and setup through the cell keeps its margin
proc repair_hold {label scene} {
    global vt_hold_margin vt_setup_keep hold_swapped
    set kept 0
    set tried 0
    set endpoints [failing_endpoints min $scene $vt_hold_margin]
    foreach endpoint $endpoints {
        set path_end [endpoint_path $endpoint min $scene]
        if {$path_end eq ""} {
            continue
        }
        set slack [get_property $path_end slack]
        foreach cell [path_cells $path_end] {
            if {$slack >= $vt_hold_margin} {
                break
            }
            lassign $cell inst delay pin
            set setup_before [pin_slack $pin max slow]
            if {![swap_vt $inst L]} {
                continue
            }
            incr tried
            set new_slack [endpoint_slack $endpoint min $scene]
            set setup_after [pin_slack $pin max slow]
            if {$new_slack <= $slack || ($setup_after < $vt_setup_keep && $setup_after < $setup_before)} {
                undo_swap $inst
            } else {
                set slack $new_slack
                incr kept
                lappend hold_swapped [list $inst $pin]
            }
        }
    }
    eco_note "VT $label hold $scene: [llength $endpoints] endpoints under the margin, $kept of $tried swaps to LVT kept"
}

# Slews: the driver of each pin over its limit to SLVT
proc repair_slew {label} {
    set kept 0
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scene slow
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
            set pin [sta::sta_to_db_pin $driver]
            if {$pin ne "NULL" && [swap_vt [$pin getInst] SL]} {
                incr kept
            }
        }
    }
    eco_note "VT $label slew: $kept drivers to SLVT"
}

# Extracted parasitics of the routed database, or an estimate for a trial
define_process_corner -ext_model_index 0 X
switch $vt_parasitics {
    extracted {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef_file
    }
    global_route {
        proc read_parasitics {} {
            estimate_parasitics -global_routing
        }
    }
    placement {
        proc read_parasitics {} {
            estimate_parasitics -placement
        }
    }
    default {
        error "eco_vt: no parasitics called $vt_parasitics"
    }
}
eco_note "VT parasitics: $vt_parasitics"
if {$vt_figures} {
    read_mode func
    check_fast_corner
    report_figures "func before"
    read_mode shift
    report_shift_figures "shift before"
}

for {set pass 1} {$pass <= $vt_passes} {incr pass} {
    set swaps_before [dict size $swaps]
    read_mode func
    repair_slew "func pass $pass"
    repair_setup "func pass $pass"
    repair_hold "func pass $pass" fast
    repair_hold "func pass $pass" slow
    report_figures "func pass $pass"
    read_mode shift
    set hold_swapped {}
    repair_hold "shift pass $pass" slow
    repair_hold "shift pass $pass" fast
    report_shift_figures "shift pass $pass"
    # Setup in shift is the test clock's, so the swaps for shift hold are
    # held against func setup
    read_mode func
    set undone 0
    foreach item $hold_swapped {
        lassign $item inst pin
        if {[pin_slack $pin max slow] < $vt_setup_keep} {
            undo_swap $inst
            incr undone
        }
    }
    eco_note "VT shift pass $pass: $undone of [llength $hold_swapped] swaps for shift hold undone for func setup"
    if {[dict size $swaps] == $swaps_before} {
        break
    }
}

# Figures after the swaps
if {$vt_figures} {
    read_mode func
    report_figures "func after"
    write_clocked_report 5_3_vt_swap
    read_mode shift
    report_shift_figures "shift after"
}
lassign [standard_cell_count] cell_count slvt_count
set to_slvt 0
dict for {name masters} $swaps {
    if {[string match "*_75t_SL" [lindex $masters 1]]} {
        incr to_slvt
    }
}
eco_note [format "VT swaps: %d cells, %d to SLVT and %d to LVT; SLVT %.1f%% of %d standard cells" \
    [dict size $swaps] $to_slvt [expr {[dict size $swaps] - $to_slvt}] \
    [expr {100.0 * $slvt_count / $cell_count}] $cell_count]
set channel [open $build_dir/reports/5_3_vt_swaps.txt w]
puts $channel "# Written by flow/eco_vt.tcl: instance, drawn master, master after the swap"
dict for {name masters} [lsort -stride 2 $swaps] {
    puts $channel "$name [join $masters { }]"
}
close $channel

# Output
# Extraction reorders the wires of this session's database, so the swaps are
# laid on a fresh copy of the routed database, which the stage writes. A
# swap changes no net and moves no cell, so every wire and every place of
# that copy must stay as routed.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $vt_input
set fresh_block [[$fresh getChip] getBlock]
set state_before [routed_state $fresh_block]
dict for {name masters} $swaps {
    set inst [$fresh_block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $masters 0]} {
        error "eco_vt: $name is not a [lindex $masters 0] in $vt_input"
    }
    $inst swapMaster [$fresh findMaster [lindex $masters 1]]
}
# Bad inputs from tests/cases lay their change here
if {[llength [info procs vt_patch]]} {
    vt_patch $fresh_block
}
set changed {}
set state_after [routed_state $fresh_block]
dict for {key value} $state_before {
    if {![dict exists $state_after $key] || [dict get $state_after $key] ne $value} {
        lappend changed $key
    }
}
if {[dict size $state_after] != [dict size $state_before] || [llength $changed]} {
    eco_note "FAIL wires: [llength $changed] wires or places changed: [lrange $changed 0 9]"
    error "eco_vt: the swaps changed wires or places"
}
eco_note "VT wires: [dict size $state_before] wires and places as routed"
# odb::write_db only prints a failure to open its file
set output $results_dir/5_3_vt_swap.odb
file mkdir $results_dir
file delete $output
odb::write_db $fresh $output
if {![file exists $output] || [file size $output] == 0} {
    error "eco_vt: $output was not written"
}
