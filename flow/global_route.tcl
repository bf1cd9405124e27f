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

# Hold, with scan_en free as in the tree stage, so the shift paths are
# repaired too
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]
reroute_touched 5_1_congestion_timing.rpt
global_connect
write_clocked_report 5_1_repair_timing

write_guides $results_dir/5_1_global_route.guide
write_db $results_dir/5_1_global_route.odb
write_def $results_dir/5_1_global_route.def
