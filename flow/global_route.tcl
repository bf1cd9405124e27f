# Global route on M2 to M7 with the trees built

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl
read_db $results_dir/4_4_cts_repair.odb
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# With a quarter of each layer held back, the route still overflowed after
# 29 extra rounds (75 minutes); with 15% it routed clean in under 10, but
# the detailed route then met most of its markers as end-of-line keep-out
# on M2, where the cells' pin vias need the tracks that the global route
# counts as free. Holding back 60% of M2 and 40% of M3 moves almost half of
# the M2 demand to M4 and M5, still without overflow (runs/route.rst).
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.15

# Route
# An overflow is written down, not fatal, so the database and the
# congestion report can be read.
global_route \
    -congestion_report_file $build_dir/reports/5_1_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
write_clocked_report 5_1_global_route

# Repair on global-route parasitics
# Without it the routed design kept 417 slews over the limit and every long
# net that the placement estimate had called short (runs/route.rst). Each
# repair is followed by legalization and an incremental global route of the
# nets that it touched.
proc reroute_touched {report} {
    global build_dir
    global_route -start_incremental
    set_cell_padding
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build_dir/reports/$report
    estimate_parasitics -global_routing
}

# Slew and load with a margin for what detailed routing adds
repair_design -slew_margin 15 -cap_margin 15
reroute_touched 5_1_congestion_design.rpt
write_clocked_report 5_1_repair_design

# Setup, bounded: each pass takes a few seconds on this block, and a pass
# that cannot shorten a path of logic depth is not repeated without end.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 400

# Hold in both modes
# Func is repaired as sign-off reads it, then shift with its own test clock
# and port budgets (read_mode in flow/eco_common.tcl), and then func setup
# for what the new buffers cost. Buffer removal is left out of that setup
# repair, since it would take out the hold buffers just made.
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set report_file $build_dir/reports/5_1_hold_steps.rpt
close [open $report_file w]
proc read_parasitics {} {
    estimate_parasitics -global_routing
}

# Hold margin
# On sign-off's 18 worst hold endpoints of route-9 at FF, the global-route
# estimate read 8.0 to 18.5 ps more slack than sign-off's extraction, mostly
# clock wire capacitance that it overstates. A margin of 20 ps put 19,795
# endpoints under repair, most of them scan inputs, and the first round had
# not ended after ten minutes. 10 ps covers the mean of 12.4 ps with the
# Vt swap stage, whose RVT swaps gained 10.6 ps of hold on route-9's
# routed database. The setup margin stays at 5 ps against a mean of 3.1 ps
# more setup slack on sign-off's worst endpoints, whose spread (18.5 ps
# standard deviation) is left to the same stage (runs/closure.rst).
set ::hold_margin 10

proc repair_hold_modes {label} {
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10
    report_figures "$label func hold"
    read_mode shift
    report_shift_figures "$label shift before"
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10
    report_figures "$label shift hold"
    read_mode func
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 400 -skip_buffer_removal
    report_figures "$label func setup"
}

# Clock delays held for the first round
# On the global-route estimate every hold buffer reroutes the nets that it
# touches over the whole congestion map, and route-10's first round took
# 2 h 20 min for 1,104 buffers. The first round therefore times the clock
# network with the delays that the global-route estimate gives it, written
# as SDF and read back as annotations, and every other net on the placement
# estimate, so that a buffer costs no reroute; the repairs never touch a
# clock net. The incremental global route spans the round, and reroutes at
# its end every net that the round changed (runs/closure.rst, hold-3).
proc clock_names {} {
    set block [ord::get_db_block]
    set names {}
    set waiting {}
    foreach port {core_clk pclk0 pclk1 pclk2 pclk3} {
        lappend names $port
        lappend waiting [[$block findBTerm $port] getNet]
    }
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            lappend names [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $names]
}
file mkdir $build_dir/work
set names_file $build_dir/work/5_1_clock_names.txt
set out [open $names_file w]
puts $out [join [clock_names] \n]
close $out
foreach corner {slow fast} {
    write_sdf -corner $corner -digits 4 $build_dir/work/5_1_$corner.sdf
    puts [exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/clock_sdf.py \
        $build_dir/work/5_1_$corner.sdf $names_file $build_dir/work/5_1_clock_$corner.sdf]
    file delete $build_dir/work/5_1_$corner.sdf
}
proc read_parasitics {} {
    global build_dir
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_sdf -corner $corner $build_dir/work/5_1_clock_$corner.sdf
    }
}

# The repair places its buffers on top of other cells, and the legalization
# and reroute that follow move them and lengthen or shorten their wires. On
# route-8 that took hold from the repair's own +8.0 ps to +3.3 ps, so a
# second round repairs what the reroute cost, on the rerouted wires, with
# the global-route estimate throughout.
global_route -start_incremental
read_parasitics
report_figures "round 1 clock held"
repair_hold_modes "round 1"
set_cell_padding
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt
proc read_parasitics {} {
    estimate_parasitics -global_routing
}
read_mode func
report_figures "round 1 rerouted func"
repair_hold_modes "round 2"

# No electrical repair follows the timing repairs: in route-10 one at this
# point stopped the stage with ORD-2018 after 2 h 58 min, before the
# database was written (runs/closure.rst).
reroute_touched 5_1_congestion_hold.rpt
report_figures "func final"
read_mode shift
report_shift_figures "shift final"
read_mode func
global_connect
write_clocked_report 5_1_repair_timing

write_guides $results_dir/5_1_global_route.guide
write_db $results_dir/5_1_global_route.odb
write_def $results_dir/5_1_global_route.def
