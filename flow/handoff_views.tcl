# Hand-off abstract and netlists from the final database

set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

# Abstract
# Every layer that holds a shape is obstructed over the whole block, M8 and
# M9 included, and the M9 straps are the VDD and VSS pins.
write_abstract_lef -bloat_occupied_layers $out_dir/baikal_rpb.lef

# Netlists
# The logic netlist leaves out taps, decaps and fillers as the flow's own
# does. The supply netlist keeps them because LVS needs them.
set physical_masters TAPCELL_ASAP7_75t_L
foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_masters ${master}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical_masters $out_dir/baikal_rpb.v
write_verilog -include_pwr_gnd $out_dir/baikal_rpb_pg.v
