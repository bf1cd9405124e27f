# Clock trees for core_clk and pclk0..3, with the SRAM clock pins taken off

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/3_5_detail_place.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the trunks run, instead of the
# platform's mean clock RC of 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder would give the 18 SRAM clock pins a macro tree of their
# own and clock them far from the registers, so they are taken off now and
# hung on the register tree once it exists.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "core_clk"} {
                error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
            }
            $iterm disconnect
            lappend sram_pins $iterm
        }
    }
}
if {[llength $sram_pins] != 18} {
    error "cts: [llength $sram_pins] SRAM clock pins found, 18 planned"
}

# Trees
# SLVT buffers and clusters of up to 30 sinks took the mean core_clk latency
# at SS from 405 to 320 ps on the first trees (LVT, clusters of 20).
clock_tree_synthesis \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -apply_ndr none \
    -repair_clock_nets

set_cell_padding
detailed_placement
check_placement -verbose

write_db $results_dir/4_1_cts.odb
