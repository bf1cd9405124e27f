# Setup and hold repair at both corners with the clock trees built

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl
read_db $results_dir/4_3_scan_reorder.odb

# The SDC is read again with the trees in, so the port budgets count from
# the registers' mean clock arrival and every clock is propagated.
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_clocked_report 4_3_scan_reorder

# Setup
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold
# The shift paths from each scan flop to the next SI pin are timed only
# while scan_en is free, so the case analysis is lifted for hold repair.
# scan_en itself is a constant in both sign-off modes, so its paths to the
# SE pins are not repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

set_cell_padding
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clocked_report 4_4_cts_repair
write_db $results_dir/4_4_cts_repair.odb
