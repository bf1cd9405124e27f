# Global route on M2 to M7 to read congestion, with the M6 load over the bank columns

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/3_4_detail_place.odb
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Congestion is read, not repaired, at this stage, so an overflow does not
# stop the route. The clocks are still single nets of up to 6,800 pins before
# their trees are built, so nets over 1,000 pins are left out.
global_route \
    -congestion_report_file $build_dir/reports/4_congestion.rpt \
    -skip_large_fanout_nets 1000 \
    -allow_congestion \
    -verbose
write_guides $results_dir/4_global_route.guide

estimate_parasitics -global_routing
write_timing_report 4_global_route
write_db $results_dir/4_global_route.odb
write_def $results_dir/4_global_route.def
