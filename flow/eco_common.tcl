# Figures, corners and modes of the post-route stages (flow/eco.tcl, flow/eco_vt.tcl)
# Each stage sets report_file and spef_file before it calls these.

# Figures
proc eco_note {line} {
    global report_file
    puts $line
    set channel [open $report_file a]
    puts $channel $line
    close $channel
}

# Worst slack, total negative slack and failing endpoints of one check at
# one corner, in ps
proc slack_figures {path_delay scene args} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $path_delay -scene $scene \
                          -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    set total 0.0
    set failing [find_timing_paths -path_delay $path_delay -scene $scene \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 {*}$args]
    foreach path_end $failing {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    return [list $worst $total [llength $failing]]
}

proc violation_count {check scene} {
    sta::redirect_string_begin
    report_check_types $check -violators -scene $scene
    return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc report_figures {label} {
    lassign [slack_figures max slow] setup_worst setup_total setup_failing
    lassign [slack_figures min fast] fast_worst fast_total fast_failing
    lassign [slack_figures min slow] slow_worst slow_total slow_failing
    eco_note [format "ECO %-24s setup %7.2f ps, TNS %8.2f ps, %3d failing; hold FF %7.2f ps, %3d failing; hold SS %7.2f ps, %3d failing; slew over %d SS, %d FF; load over %d SS" \
        $label $setup_worst $setup_total $setup_failing $fast_worst $fast_failing \
        $slow_worst $slow_failing [violation_count -max_slew slow] \
        [violation_count -max_slew fast] [violation_count -max_capacitance slow]]
}

# Both corners are timed in one session, so the worst fast hold path is
# timed at the slow corner too, and the fast corner must read it shorter.
proc check_fast_corner {} {
    set path_end [lindex [find_timing_paths -path_delay min -scene fast \
                              -group_path_count 1 -endpoint_path_count 1] 0]
    set endpoint [get_property $path_end endpoint]
    set fast [get_property [lindex [get_property $path_end points] end] arrival]
    set slow_end [lindex [find_timing_paths -path_delay min -scene slow -to $endpoint] 0]
    set slow [get_property [lindex [get_property $slow_end points] end] arrival]
    eco_note [format "ECO fast corner check: %s arrives at %.1f ps at FF, %.1f ps at SS" \
        [get_full_name $endpoint] $fast $slow]
    if {$fast >= $slow} {
        error "eco: the fast corner does not read fast delays"
    }
}

proc read_parasitics {} {
    global spef_file
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
}

# Constraints of one mode
# OpenSTA's modes cannot be used beside define_corners (a second mode
# replaces the first), so a mode change clears the timer and reads the
# other SDC and the parasitics again. The SDC helper remembers the ports
# that had input delays with a reference pin and refuses them a second
# time, so that record is cleared with the timer.
proc read_mode {mode} {
    global project_dir
    # The SPEF is the one extracted before the repair, so every net that
    # the repair reconnected warns and keeps stale parasitics until the
    # reroute.
    suppress_message STA 1651
    unsuppress_message STA 1521
    sta::clear_sta
    namespace eval ::clock_arrival {
        set referenced {}
    }
    if {$mode eq "func"} {
        read_constraints
        read_parasitics
        return
    }

    # Parasitics first, as sign-off reads them, so that the SDC picks the
    # same reference register for the port budgets
    read_parasitics
    set gate_pins [open_clock_gates]
    utl::teeStringBegin
    read_sdc $project_dir/constraints/$mode.sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING STA-(\d+)} $line -> number]
            && !($number == 1521 && [gate_pin_message $line $gate_pins])} {
            error "constraints: warnings while reading $mode.sdc"
        }
    }
    suppress_message STA 1521
    check_shift_endpoints
}

# Clock gates in shift mode
# The kit's ICG cells give CLK to GCLK an unconditional rise and fall arc
# and a fall-only arc under "(ENA) + (!ENA * SE)". With SE at 1 that
# condition holds whatever ENA is, and OpenSTA then disables the
# unconditional arc, so the rising test clock stops at every gate and the
# FIFO storage registers behind them go untimed (13,008 endpoints on
# route-9). Sign-off reads the cells with that condition taken off the arc.
# Holding the gates' SE pins at 0 leaves both conditions open, so the
# rising clock passes as under sign-off and the same endpoints are timed.
# The ENA checks then come from the arcs under "!SE", whose tables equal
# the unconditional ones that sign-off uses. The SE pins stay constant, as
# under sign-off, and every scan flop keeps SE at 1 from shift.sdc.
proc open_clock_gates {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        lappend pins [get_pins [get_full_name $cell]/SE]
    }
    if {[llength $pins]} {
        set_case_analysis 0 $pins
    }
    return $pins
}

# The propagated scan_en value differs from the value held on each gate's
# SE pin, which OpenSTA reports once per pin (STA-1521) and which is meant.
proc gate_pin_message {line gate_pins} {
    foreach pin $gate_pins {
        if {[string first "on pin [get_full_name $pin]." $line] >= 0} {
            return 1
        }
    }
    return 0
}

# Every endpoint that sign-off times must be timed here too, so a shift
# reading with an unconstrained endpoint stops the stage, as check_setup
# does for func in the placement stage.
proc check_shift_endpoints {} {
    sta::redirect_string_begin
    check_setup -verbose
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        set untimed 0
        regexp {(\d+) unconstrained endpoints} $report -> untimed
        puts $report
        puts "FAIL shift_endpoints: check_setup is not clean in shift mode, $untimed unconstrained endpoints"
        error "constraints: shift mode leaves endpoints untimed"
    }
}

# Shift-mode output hold is left to the clock trees, so it is counted apart
# and taken out of the repair.
proc report_shift_figures {label} {
    lassign [slack_figures min slow -to [all_outputs]] output_worst output_total output_failing
    eco_note [format "ECO %-24s output hold SS %7.2f ps, %3d of %d outputs failing" \
        $label $output_worst $output_failing [llength [all_outputs]]]
    set_false_path -hold -to [all_outputs]
    report_figures $label
}

