# Detailed route on M2 to M7 and the antenna check

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/5_1_global_route.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# A round takes 40 to 55 minutes at 12 threads on this block, so the rounds
# are capped and the database is written with whatever markers remain; the
# routing check then reports them. The cap counts the rounds after the
# first (runs/route.rst).
set droute_rounds 2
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
