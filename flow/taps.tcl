# Well taps and end caps

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/2_3_pins.odb
read_constraints

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Taps under the blockages
# cut_rows leaves the rows through a bank's band whole, since no SRAM is
# there, so tapcell also fills the blocked stretches, where no instance may
# stand. Those taps and end caps are removed again.
set block [ord::get_db_block]
set areas {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend areas [$blockage getBBox]
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    set box [$inst getBBox]
    foreach area $areas {
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "Taps: $removed taps and end caps removed from blocked areas"

write_db $results_dir/2_4_taps.odb
