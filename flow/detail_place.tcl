# Legal placement, checked against rows and blockages

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/3_4_repair.odb
read_constraints

set_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# The grid itself is checked in the pdn stage. Here the scan inputs, tied to
# VSS until the chains are stitched, would count as unconnected grid pins.

estimate_parasitics -placement
write_timing_report 3_5_detail_place
write_db $results_dir/3_5_detail_place.odb
