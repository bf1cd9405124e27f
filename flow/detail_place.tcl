# Legal placement, checked against rows, blockages and the power rails

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/3_3_repair.odb
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
write_timing_report 3_4_detail_place
write_db $results_dir/3_4_detail_place.odb
