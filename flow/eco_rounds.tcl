# Rounds of the post-route buffer ECO (flow/eco_extract.tcl, flow/eco.tcl,
# flow/eco_route.tcl): the figures that judge a round, the round's state
# and the wire capacitance of a net. Sourced after flow/eco_common.tcl.

# Figures that the buffer ECO stage judges, in the mode that is read: the
# worst slack (ps) of func setup at SS and of hold at FF and SS, and the
# pins over their slew and load limits at each corner. In shift mode the
# outputs' hold is taken out first (report_shift_figures).
proc judged_figures {mode} {
    set figures [dict create]
    if {$mode eq "func"} {
        dict set figures "func setup SS" [lindex [slack_figures max slow] 0]
    }
    foreach scene {fast slow} corner {FF SS} {
        dict set figures "$mode hold $corner" [lindex [slack_figures min $scene] 0]
    }
    foreach {check name} {-max_slew slew -max_capacitance load} {
        foreach scene {slow fast} corner {SS FF} {
            dict set figures "$mode $name $corner" [violation_count $check $scene]
        }
    }
    return $figures
}

# What fails among judged figures: a slack below 0, a pin over its limit
proc figure_misses {figures} {
    set misses {}
    dict for {name value} $figures {
        if {[regexp { (setup|hold) } $name]} {
            if {$value < 0} {
                lappend misses [format "%s %.2f ps" $name $value]
            }
        } elseif {$value > 0} {
            lappend misses "$name over on $value pins"
        }
    }
    return $misses
}

# A round's result against its input, both on their own extraction: worse
# if a slack ends below both its input figure and 0 (by more than 0.05 ps,
# the figures' rounding) or more pins break a limit; better if a failing
# slack rises or fewer pins break a limit
proc figure_change {before after} {
    set worse {}
    set better {}
    dict for {name value} $after {
        set old [dict get $before $name]
        if {[regexp { (setup|hold) } $name]} {
            if {$value < min($old, 0) - 0.05} {
                lappend worse [format "%s %.2f to %.2f ps" $name $old $value]
            } elseif {$old < 0 && $value > $old + 0.05} {
                lappend better [format "%s %.2f to %.2f ps" $name $old $value]
            }
        } elseif {$value > $old} {
            lappend worse "$name $old to $value pins"
        } elseif {$value < $old} {
            lappend better "$name $old to $value pins"
        }
    }
    return [list $worse $better]
}

# The verdict on a round: kept if no judged figure ends worse than on the
# input and one is better, or nothing fails; otherwise the input stands.
# Returns the verdict (1 kept), the worse and the better figures and what
# still fails on what stands.
proc round_verdict {before after} {
    lassign [figure_change $before $after] worse better
    set misses_after [figure_misses $after]
    set kept [expr {![llength $worse] && ([llength $better] || ![llength $misses_after])}]
    set misses [expr {$kept ? $misses_after : [figure_misses $before]}]
    return [list $kept $worse $better $misses]
}

# Wire capacitance (fF) of one net at SS on the parasitics that are read,
# or "" when the timer does not find the net
proc net_wire_cap {name} {
    set nets [get_nets -quiet $name]
    if {[llength $nets] != 1} {
        return ""
    }
    # report_net takes a name, and gives a range where the corner's min and
    # max differ
    sta::redirect_string_begin
    report_net -scene slow -digits 4 [get_full_name $nets]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance:\s*([0-9.eE+]+)(?:-([0-9.eE+]+))?\s*\n} $report -> low high]} {
        error "eco: no wire capacitance in the report of net $name"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

# Rounds of the buffer ECO stage
# flow/flow.mk runs the stage's three sessions once per round, with
# ECO_ROUND set. Round 1 reads the Vt swap stage's database (ECO_DB names
# another, for a trial). Each round's second session judges the round on
# the extraction of its own route and writes 5_4_eco_state.tcl: done or
# not, the next round's input, and the cells and nets that the next round
# holds. A later round reads that file and does nothing once it says done.
proc eco_round_state {} {
    global results_dir
    set round 1
    if {[info exists ::env(ECO_ROUND)]} {
        set round $::env(ECO_ROUND)
    }
    set state [dict create round $round done 0 input $results_dir/5_3_vt_swap.odb \
                   held_insts {} held_nets {} kept {}]
    if {[info exists ::env(ECO_DB)]} {
        dict set state input $::env(ECO_DB)
    }
    if {$round > 1} {
        set file $results_dir/5_4_eco_state.tcl
        if {![file exists $file]} {
            error "eco: round $round has no [file tail $file], round [expr {$round - 1}] did not end"
        }
        set channel [open $file]
        set saved [read $channel]
        close $channel
        # A round that ends the stage writes the state once, and the rounds
        # after it read it as it stands
        set written [dict get $saved round]
        if {$written >= $round || (![dict get $saved done] && $written != $round - 1)} {
            error "eco: [file tail $file] was written by round $written, not round [expr {$round - 1}]"
        }
        set state [dict merge $state $saved]
        dict set state round $round
    }
    return $state
}

proc write_round_state {state} {
    global results_dir
    set channel [open $results_dir/5_4_eco_state.tcl w]
    puts $channel $state
    close $channel
}
