# Legal placement of the globally placed cells, the database CI holds to the tap and keep-out rules

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/3_1_global_place.odb
read_constraints

# Global placement leaves some cells over the blocked bands, where no tap
# stands, so the placement is made legal before it is judged.
set_cell_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_report 3_2_legalize
write_db $results_dir/3_2_legalize.odb
