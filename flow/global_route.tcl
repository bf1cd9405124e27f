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

# Repair on global-route parasitics is left out. repair_design went through
# 101,267 nets for over 13 minutes, and repair_timing through 894 failing
# endpoints for over 10, without a first result, so setup is left to an ECO
# on the routed database.
write_guides $results_dir/5_1_global_route.guide
write_db $results_dir/5_1_global_route.odb
write_def $results_dir/5_1_global_route.def
