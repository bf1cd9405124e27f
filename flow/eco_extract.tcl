# Parasitics of the input of a buffer ECO round, in a session of its own
#
# Extraction reorders the wires of the database it runs on, and a database
# written after that loses the M2 end caps at V1 in its DEF and GDS (31,043
# V1.M2.EN.2 markers at sign-off in route-12). The ECO's first session
# writes its database, so it reads the SPEF written here instead.

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/eco_common.tcl
source $::env(PROJECT_ROOT)/flow/eco_rounds.tcl

# The round's input (flow/eco_rounds.tcl)
set state [eco_round_state]
if {[dict get $state done]} {
    puts "eco_extract: round [dict get $state round] is not needed"
    exit 0
}
set eco_input [dict get $state input]
set spef_file $results_dir/5_4_eco_before.spef
file delete -force $spef_file
read_db $eco_input

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
    error "eco_extract: $spef_file was not written"
}
