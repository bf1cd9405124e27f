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
set_clock_wire_rc
estimate_parasitics -placement
write_clocked_report 4_3_scan_reorder

# Setup
repair_timing -setup -setup_margin 5 -repair_tns 100

# Hold in both modes
# Func as sign-off reads it, then shift with its own test clock and port
# budgets (read_mode in flow/eco_common.tcl), then func setup for what the
# buffers cost, without buffer removal, which would undo the hold buffers
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
set report_file $build_dir/reports/4_4_hold_steps.rpt
close [open $report_file w]
proc read_parasitics {} {
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
report_figures "func hold"
read_mode shift
report_shift_figures "shift before"
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
report_figures "shift hold"
read_mode func
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
report_figures "func setup"

set_cell_padding
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_clocked_report 4_4_cts_repair
write_db $results_dir/4_4_cts_repair.odb
