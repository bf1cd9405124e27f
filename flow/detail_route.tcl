# Detailed route on M2 to M7 and the antenna check

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/5_1_global_route.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Each round takes 45 to 60 minutes at 12 threads on this block, and a stage
# has at most three hours, so the rounds are capped and the database is
# written with whatever markers remain; the routing check then reports them.
# One round is run until the markers of the first fall (runs/route.rst). The
# marker report is written after every round from the second on.
set droute_rounds 1
detailed_route \
    -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -output_maze $build_dir/logs/5_2_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter $droute_rounds \
    -verbose 1

# The kit has no antenna diode, so a violation is written down here and
# left to the sign-off antenna check.
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

write_db $results_dir/5_2_detail_route.odb
