# Post-route Vt swap: setup, slews and hold repaired on extracted parasitics
# by the same cell in the other Vt
#
# The kit draws each cell in RVT, LVT and SLVT with the same outline, pins
# and obstructions on every routing and cut layer; the three differ only in
# their implant layers. A swap therefore leaves every wire, via and access
# point as routed, and nothing is routed again. The stage checks that
# sameness for every pair that it may use before it swaps anything.
#
# Setup and slews take the cells of the failing paths one Vt faster (RVT to
# LVT, LVT to SLVT), setup the capture register last, and hold takes the
# cells of its failing paths one Vt slower (SLVT to LVT, LVT to RVT) where
# their setup and slews allow, in both modes at both corners. Every swap is kept only if no check that it touches gets
# worse than its margin.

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
# Every master of the design and its twins in the other Vts, each kept as
# a list of twins. The flavours go by name suffix, the slowest first.
set vt_order {R L SL}
# The kit's RVT FF library of SIMPLE cells (dated 250407) gives XOR2, XNOR2
# and HAxp5 a non-unate arc that its SS library lacks (STA-1111), so these
# cells never go to RVT.
set vt_rvt_left_out {XOR2* XNOR2* HAxp5}
proc left_out_of_rvt {base} {
    global vt_rvt_left_out
    foreach pattern $vt_rvt_left_out {
        if {[string match $pattern $base]} {
            return 1
        }
    }
    return 0
}
set vt_twins [dict create]
set used_masters [dict create]
foreach inst [$block getInsts] {
    dict set used_masters [[$inst getMaster] getName] 1
}
foreach name [dict keys $used_masters] {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base]} {
        continue
    }
    set family {}
    foreach vt $vt_order {
        if {$vt eq "R" && [left_out_of_rvt $base]} {
            continue
        }
        if {[$db findMaster ${base}_ASAP7_75t_$vt] ne "NULL"} {
            lappend family ${base}_ASAP7_75t_$vt
        }
    }
    foreach member $family {
        dict set vt_twins $member [lsearch -all -inline -exact -not $family $member]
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
set pairs 0
dict for {name twins} $vt_twins {
    foreach twin $twins {
        incr pairs
        if {[drawn_shapes [$db findMaster $name]] ne [drawn_shapes [$db findMaster $twin]]} {
            lappend unlike "$name/$twin"
        }
    }
}
if {[llength $unlike]} {
    eco_note "FAIL twin: [llength $unlike] pairs differ in outline, pins or obstructions: [lrange $unlike 0 9]"
    error "eco_vt: twins that differ in their drawing"
}
set rvt_masters [llength [lsearch -all [dict keys $vt_twins] *_75t_R]]
eco_note "VT twins: [expr {$pairs / 2}] pairs among [dict size $vt_twins] masters ($rvt_masters RVT), every one with the same outline, pins and routing and cut obstructions"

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

# Clock network cells are left alone, as are cells without a twin.
# Registers may be swapped, and a swap keeps their own checks (below).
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

# Standard cells by Vt
# Taps, decaps and fillers are left out, as the Vt mix check leaves them
# out, so that the SLVT limit is held against the same count.
proc vt_mix {} {
    set mix [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
            dict incr mix $vt
        }
    }
    return $mix
}

proc vt_mix_line {mix} {
    set total [tcl::mathop::+ {*}[dict values $mix]]
    set parts {}
    foreach vt {L R SL} name {LVT RVT SLVT} {
        lappend parts [format "%s %d (%.1f%%)" $name [dict get $mix $vt] [expr {100.0 * [dict get $mix $vt] / $total}]]
    }
    return "[join $parts {, }] of $total standard cells"
}

set mix_before [vt_mix]
set cell_count [tcl::mathop::+ {*}[dict values $mix_before]]
set slvt_count [dict get $mix_before SL]
eco_note "VT mix before: [vt_mix_line $mix_before]"

# Vt suffix of a standard cell, empty for a macro
proc vt_of {inst} {
    if {![regexp {_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
        return ""
    }
    return $vt
}

# The Vt one step slower (-1) or faster (+1), empty past either end
proc vt_step {inst step} {
    global vt_order
    set index [lsearch -exact $vt_order [vt_of $inst]]
    if {$index < 0 || $index + $step < 0} {
        return ""
    }
    return [lindex $vt_order [expr {$index + $step}]]
}

# Swaps, by instance: the drawn master and the master now
set swaps [dict create]
set hold_swapped {}
proc swap_vt {inst to} {
    global vt_twins swaps db slvt_count cell_count vt_slvt_limit clock_cells
    set name [[$inst getMaster] getName]
    if {$to eq "" || [dict exists $clock_cells [$inst getName]] || ![dict exists $vt_twins $name]} {
        return 0
    }
    set twin [lsearch -inline -glob [dict get $vt_twins $name] "*_75t_$to"]
    if {$twin eq ""} {
        return 0
    }
    set from [vt_of $inst]
    if {$to eq "SL" && $slvt_count + 1 > $vt_slvt_limit * $cell_count} {
        return 0
    }
    $inst swapMaster [$db findMaster $twin]
    incr slvt_count [expr {($to eq "SL") - ($from eq "SL")}]
    set inst_name [$inst getName]
    set drawn $name
    if {[dict exists $swaps $inst_name]} {
        set drawn [lindex [dict get $swaps $inst_name] 0]
    }
    if {$drawn eq $twin} {
        dict unset swaps $inst_name
    } else {
        dict set swaps $inst_name [list $drawn $twin]
    }
    return 1
}

# Cells on the data path of a path end, with the delay of their arc and the
# arc's output pin, the slowest first. With capture set, the capture
# register follows last with its data pin, since a faster Vt shortens its
# setup time: in route-13 the capture register of u_allocator/write_rows[1]
# in LVT left setup at -0.66 ps with every cell before it in SLVT, and in
# SLVT the path reads +3.43 ps with 86 ps of hold at FF.
proc path_cells {path_end {capture 0}} {
    set cells {}
    set points [get_property $path_end points]
    # The path starts at the launch register's output. The register is
    # tried last, because its Vt also moves its own setup and hold times.
    set start_pin [get_property [lindex $points 0] pin]
    set start [sta::sta_to_db_pin $start_pin]
    if {$start ne "NULL" && $start ne "" && [$start isOutputSignal]} {
        lappend cells [list [$start getInst] 0.0 $start_pin]
    }
    set previous ""
    set previous_arrival 0
    foreach point $points {
        set sta_pin [get_property $point pin]
        set pin [sta::sta_to_db_pin $sta_pin]
        set arrival [get_property $point arrival]
        if {$pin ne "NULL" && $pin ne ""} {
            set inst [$pin getInst]
            if {$previous ne "" && [$previous getInst] eq $inst && ![get_property $sta_pin is_clock]} {
                lappend cells [list $inst [expr {$arrival - $previous_arrival}] $sta_pin]
            }
            set previous $pin
        } else {
            set previous ""
        }
        set previous_arrival $arrival
    }
    set cells [lsort -real -decreasing -index 1 $cells]
    if {$capture} {
        set end_pin [get_property $path_end endpoint]
        set end [sta::sta_to_db_pin $end_pin]
        if {$end ne "NULL" && $end ne "" && ![catch {$end getInst} end_inst]
            && [[$end_inst getMaster] isSequential]} {
            lappend cells [list $end_inst -1.0 $end_pin]
        }
    }
    return $cells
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

# Worst max-slew slack at SS over the nets of a cell's pins
proc cell_slew_slack {inst} {
    set slack 1e30
    set nets [get_nets -quiet -of_objects [get_pins -of_objects [get_cells [$inst getName]]]]
    foreach net $nets {
        sta::redirect_string_begin
        report_check_types -max_slew -net $net -scene slow -max_count 1
        set report [sta::redirect_string_end]
        foreach line [split $report "\n"] {
            if {[regexp {^\s*\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> limit slew pin_slack]} {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
    }
    return $slack
}

# A register's own setup and hold at its data pins, since its Vt also sets
# its setup and hold times: the worst of each, or 1e30 for other cells
proc register_checks {inst} {
    set setup 1e30
    set hold 1e30
    if {![[$inst getMaster] isSequential]} {
        return [list $setup $hold]
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set setup [expr {min($setup, [endpoint_slack $pin max slow])}]
        set hold [expr {min($hold, [endpoint_slack $pin min fast], [endpoint_slack $pin min slow])}]
    }
    return [list $setup $hold]
}

# A check may end worse than before only while it keeps its margin
proc within_margin {before after margin} {
    return [expr {$after >= $margin || $after >= $before}]
}

# Setup: the slowest cells of each failing path one Vt faster, one at a
# time, each kept only if the path gains and hold through the cell stays
# above its margin (or where it stood, if that was less)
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
        foreach cell [path_cells $path_end 1] {
            if {$slack >= $vt_setup_margin} {
                break
            }
            lassign $cell inst delay pin
            set from [vt_of $inst]
            set to [vt_step $inst 1]
            if {$to eq ""} {
                continue
            }
            set hold_before [worst_hold $pin]
            lassign [register_checks $inst] own_setup_before own_hold_before
            if {![swap_vt $inst $to]} {
                continue
            }
            incr tried
            set new_slack [endpoint_slack $endpoint max slow]
            set hold_after [worst_hold $pin]
            lassign [register_checks $inst] own_setup_after own_hold_after
            if {$new_slack <= $slack || ![within_margin $hold_before $hold_after $vt_hold_margin]
                || ![within_margin $own_setup_before $own_setup_after $vt_setup_margin]
                || ![within_margin $own_hold_before $own_hold_after $vt_hold_margin]} {
                swap_vt $inst $from
            } else {
                set slack $new_slack
                incr kept
            }
        }
    }
    eco_note "VT $label setup: [llength $endpoints] endpoints under the margin, $kept of $tried faster swaps kept"
}

# Hold: the cells of each failing path one Vt slower, the slowest first,
# each kept only if the path gains, setup through the cell (func at SS)
# keeps its margin and no slew at the cell gets worse past its limit
proc repair_hold {label scene} {
    global vt_hold_margin vt_setup_keep hold_swapped
    set kept 0
    set tried 0
    set hold_kept [dict create]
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
            set from [vt_of $inst]
            set to [vt_step $inst -1]
            if {$to eq ""} {
                continue
            }
            set setup_before [pin_slack $pin max slow]
            set slew_before [cell_slew_slack $inst]
            lassign [register_checks $inst] own_setup_before own_hold_before
            if {![swap_vt $inst $to]} {
                continue
            }
            incr tried
            set new_slack [endpoint_slack $endpoint min $scene]
            set setup_after [pin_slack $pin max slow]
            set slew_after [cell_slew_slack $inst]
            lassign [register_checks $inst] own_setup_after own_hold_after
            if {$new_slack <= $slack || ![within_margin $setup_before $setup_after $vt_setup_keep]
                || ![within_margin $slew_before $slew_after 0]
                || ![within_margin $own_setup_before $own_setup_after $vt_setup_keep]
                || ![within_margin $own_hold_before $own_hold_after $vt_hold_margin]} {
                swap_vt $inst $from
            } else {
                set slack $new_slack
                incr kept
                dict incr hold_kept "$from to $to"
                lappend hold_swapped [list $inst $pin $from]
            }
        }
    }
    set directions [join [lmap {direction count} $hold_kept {format "%s %d" $direction $count}] ", "]
    eco_note "VT $label hold $scene: [llength $endpoints] endpoints under the margin, $kept of $tried slower swaps kept ([expr {$kept ? $directions : "none"}])"
}

# Slews: the driver of each pin over its limit one Vt faster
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
            if {$pin ne "NULL" && [swap_vt [$pin getInst] [vt_step [$pin getInst] 1]]} {
                incr kept
            }
        }
    }
    eco_note "VT $label slew: $kept drivers one Vt faster"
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
    # held against func setup, the latest undone first so that each goes
    # back to the Vt it had
    read_mode func
    set undone 0
    foreach item [lreverse $hold_swapped] {
        lassign $item inst pin from
        if {[pin_slack $pin max slow] < $vt_setup_keep
            || [lindex [register_checks $inst] 0] < $vt_setup_keep} {
            swap_vt $inst $from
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
set directions [dict create]
dict for {name masters} $swaps {
    lassign [lmap master $masters {regsub {.*_75t_} $master {}}] drawn now
    dict incr directions "$drawn to $now"
}
set direction_list [lmap {direction count} [lsort -stride 2 $directions] {format "%s %d" $direction $count}]
eco_note "VT swaps: [dict size $swaps] cells ([expr {[dict size $swaps] ? [join $direction_list {, }] : "none"}])"
eco_note "VT mix after: [vt_mix_line [vt_mix]]"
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
