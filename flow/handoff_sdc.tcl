# Hand-off SDC of one mode at one corner, with the port budgets' references written out

source [file join [file dirname [info script]] handoff_sdc_session.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc [file normalize $::env(HANDOFF_SDC_SOURCE)]
set source_name [string range $source_sdc [string length $project_dir/] end]
read_block $corner
set gate_pins [hold_clock_gates $mode]

# Recorded commands
# Every SDC command that the file runs is recorded with the line it comes
# from and its arguments as evaluated, so the helper's references arrive
# here as register pins. Calls that one SDC command makes to another are
# not recorded.
namespace eval ::recorder {
    variable file ""
    variable depth 0
    variable calls {}
}

proc ::recorder::line {} {
    variable file
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] eq $file} {
            return [dict get $frame line]
        }
    }
    error "handoff_sdc: a command outside $file"
}

proc ::recorder::call {command args} {
    variable depth
    variable calls
    if {$depth == 0} {
        lappend calls [list [line] $command $args]
    }
    # OpenSTA reads each frame's command as a list to find the SDC line, so
    # the call below must be one.
    set real [list ::recorder::real_$command {*}$args]
    incr depth
    set code [catch {uplevel 1 $real} result options]
    incr depth -1
    return -options $options $result
}

set sdc_commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_clock_sense set_sense set_clock_gating_check
    set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing set_timing_derate
    set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_max_transition set_max_capacitance set_max_fanout set_max_area
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    group_path set_max_time_borrow set_min_pulse_width set_data_check set_ideal_network
    set_ideal_latency set_ideal_transition set_operating_conditions set_wire_load_model set_wire_load_mode
}
foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::recorder::real_$command
    interp alias {} ::$command {} ::recorder::call $command
}

# Constraints with the helper
# The trees are built, so the helper's references are register pins, each
# the one nearest its domain's mean arrival at this corner.
set ::clock_tree_built 1
set ::recorder::file $source_sdc
set messages [read_constraints [list source $source_sdc] $gate_pins]
if {[llength $messages]} {
    puts [join $messages \n]
    error "handoff_sdc: warnings or errors while reading $source_name"
}
foreach command $sdc_commands {
    if {[info commands ::recorder::real_$command] ne ""} {
        rename ::$command {}
        rename ::recorder::real_$command ::$command
    }
}

# Object lists
# A port list that equals all inputs or all outputs keeps that name, and a
# library cell is named in any library, as the source file names it.
proc sorted_names {objects} {
    lsort [lmap object $objects {get_full_name $object}]
}

set port_sets [list \
    [sorted_names [all_inputs]] {[all_inputs]} \
    [sorted_names [all_inputs -no_clocks]] {[all_inputs -no_clocks]} \
    [sorted_names [all_outputs]] {[all_outputs]}]

proc object_type {value} {
    if {[catch {llength $value} count] || $count == 0} {
        return ""
    }
    set types {}
    foreach word $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
            return ""
        }
        dict set types $type 1
    }
    if {[dict size $types] != 1} {
        error "handoff_sdc: a list of mixed objects ([join [dict keys $types] {, }])"
    }
    return [dict keys $types]
}

# A long list starts on a line of its own and goes on over continued lines
proc wrapped {command names} {
    foreach name $names {
        if {[regexp {[\s{}]} $name]} {
            error "handoff_sdc: the name '$name' can't be written in braces"
        }
    }
    if {[string length [join $names]] <= 60} {
        return "\[$command {[join $names]}\]"
    }
    set lines [list "\[$command \{\\"]
    set line ""
    foreach name $names {
        if {$line ne "" && [string length $line] + [string length $name] > 92} {
            lappend lines "    $line \\"
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines "    $line\}\]"
    return [join $lines \n]
}

proc argument {value} {
    global port_sets
    set type [object_type $value]
    switch $type {
        "" {
            return [list $value]
        }
        Port {
            set names [lmap object $value {get_full_name $object}]
            foreach {set expression} $port_sets {
                if {[lsort $names] eq $set} {
                    return $expression
                }
            }
            return [wrapped get_ports $names]
        }
        Pin {
            return [wrapped get_pins [lmap object $value {get_full_name $object}]]
        }
        Clock {
            return [wrapped get_clocks [lmap object $value {get_full_name $object}]]
        }
        Instance {
            return [wrapped get_cells [lmap object $value {get_full_name $object}]]
        }
        Net {
            return [wrapped get_nets [lmap object $value {get_full_name $object}]]
        }
        LibertyCell {
            return [wrapped get_lib_cells [lmap object $value {string cat */ [$object name]}]]
        }
        default {
            error "handoff_sdc: no SDC name for a $type"
        }
    }
}

# References behind the port budgets
set references {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set keys [array names ::clock_arrival::chosen $name,*]
    if {[llength $keys] > 1} {
        error "handoff_sdc: the helper picked [llength $keys] references for $name"
    }
    set mean [mean_clock_arrival $name]
    if {[llength $keys] == 0} {
        dict set references $name [list $mean - 0.0]
        continue
    }
    set pin $::clock_arrival::chosen([lindex $keys 0])
    set latency [lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name] 1]
    dict set references $name [list $mean [get_full_name $pin] [sta::time_sta_ui $latency]]
}

set arrival [open $::env(HANDOFF_ARRIVAL) w]
dict for {name values} $references {
    lassign $values mean pin
    puts $arrival [format "%-5s %-3s %-9s %8.1f  %s" $mode $corner $name $mean $pin]
}
close $arrival

# Delivered file
# The source's comments are kept above the commands that follow them, the
# line that sources the helper becomes the propagated clocks, and each
# recorded call is written once with its objects by name.
set channel [open $source_sdc]
set source_lines [split [read $channel] \n]
close $channel

set text {}
lappend text "# Generated by flow/handoff_sdc.tcl from $source_name for the $corner corner. Do not edit."
lappend text "# The port budgets count from the register clock pins that the sign-off SDC helper picks"
lappend text "# at $corner on baikal_rpb.v with baikal_rpb_$corner.spef, and the helper is not needed to read"
lappend text "# this file. The pick differs by corner, so this file serves $corner alone and every other"
lappend text "# corner has its own, ${mode}_CORNER.sdc."
lappend text "#"
lappend text "# clock      mean arrival (ps)  reference pin (arrival, ps)"
dict for {name values} $references {
    lassign $values mean pin latency
    lappend text [format "# %-9s  %17.1f  %s (%.1f)" $name $mean $pin $latency]
}
lappend text ""

set clocks [lmap clock [all_clocks] {
    if {![$clock is_propagated]} continue
    get_full_name $clock
}]

set written 0
proc write_through {last} {
    global source_lines written text clocks
    while {$written < $last - 1} {
        set line [string trim [lindex $source_lines $written]]
        incr written
        if {$line eq ""} {
            if {[lindex $text end] ne ""} {
                lappend text ""
            }
        } elseif {[string index $line 0] eq "#"} {
            lappend text $line
        } elseif {[regexp {^source\s} $line] && [llength $clocks]} {
            lappend text "# Built clock trees, which the port budgets' reference pins need"
            lappend text "set_propagated_clock [wrapped get_clocks $clocks]"
        }
    }
    set written [expr {max($written, $last)}]
}

foreach call $::recorder::calls {
    lassign $call line command arguments
    write_through $line
    lappend text [join [list $command {*}[lmap value $arguments {argument $value}]]]
}
write_through [expr {[llength $source_lines] + 1}]
while {[lindex $text end] eq ""} {
    set text [lrange $text 0 end-1]
}

set channel [open $::env(HANDOFF_SDC_OUT) w]
puts $channel [join $text \n]
close $channel
puts "handoff_sdc: [llength $::recorder::calls] commands from $source_name written to $::env(HANDOFF_SDC_OUT)"
