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

# The repair places its buffers on top of other cells, and the legalization
# and reroute that follow move them and lengthen or shorten their wires. On
# route-8 that took hold from the repair's own +8.0 ps to +3.3 ps, so a
# second round repairs what the reroute cost, on the rerouted wires.
repair_hold_modes "round 1"
reroute_touched 5_1_congestion_timing.rpt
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
