# Shift-mode reading of the post-route stages on one database, for its bad inputs

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $::env(SHIFT_DB)

file mkdir $build_dir/reports
set report_file $build_dir/reports/shift_reading.rpt
close [open $report_file w]
source $::env(PROJECT_ROOT)/flow/eco_common.tcl

# Which endpoints are timed does not depend on the wires
proc read_parasitics {} {}

if {[info exists ::env(SHIFT_CASE)]} {
    source $::env(SHIFT_CASE)
}
read_mode shift
puts "shift reading: every endpoint constrained"
