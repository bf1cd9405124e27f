# Fill, supply connections, final database, netlist and DEF, and extracted timing

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/clocked.tcl
read_db $results_dir/5_4_eco.odb

# Fill
# Decaps first, then fillers for the gaps, each in the Vt of its row
# neighbours, since an SLVT or RVT cell's gap needs a filler of its implant.
set fill_masters {}
foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_masters]

# Extracted timing
set ::clock_tree_built 1
read_constraints
# The extracted values reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
# Read once without a corner, the SPEF left hold at FF on the estimate.
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/final.spef
}
write_clocked_report 6_final
report_design_area
