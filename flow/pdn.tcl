# Power grid: follow-pin rails, M5 to M7 straps by region, an M8 and M9 mesh with the block pins on M9

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/2_4_taps.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 over standard cells: one VDD and one VSS strap in every 8.1 um, spread
# evenly. Each strap takes a V2 to V4 stack on every rail of its net, and at
# route-6's 5.4 um pairs those stacks' M3 and M4 pads stood in 349 of the
# 2,548 markers of its third routing round, against 170 of 1,773 at the
# stock 10.8 um (runs/power_grid.rst).
set core_m5_pitch 8.1
set core_m5_step [expr {$core_m5_pitch / 2.0}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$core_m5_step - 0.12}] \
    -pitch $core_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

# Channel edges
# The clock trunk buffers and the SRAM pin logic crowd the rows beside each
# macro column, so every row segment that ends at one gets an M5 pair on its
# end sites. A pair that would come within spacing of a regular strap is
# moved past it, into the rows.
set edges {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row_end [expr {[$box xMin] / double($dbu) - $macro_halo - 0.7}]
    set row_start [expr {[$box xMax] / double($dbu) + $macro_halo + 0.3}]
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend edges $row_end -1 $row_start 1 }
        fakeregfile_128x64 { lappend edges $row_end -1 }
        fakeram7_256x32 { lappend edges $row_start 1 }
    }
}
foreach {x direction} [lsort -unique -stride 2 -real -index 0 $edges] {
    set regular [expr {$core_lx + 0.3 + $core_m5_step * round(($x - $core_lx - 0.3) / $core_m5_step)}]
    if {abs($x - $regular) < 0.45} {
        set x [expr {$regular + 0.45 * $direction}]
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset [expr {$x - $core_lx}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the kit's cut spacing (V6 and V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# The bank macros carry their supply on M4 bars across the macro. M5 straps
# pick the bars up, and M6 is kept at one pair in 10.8 um because it is the
# only layer on which the 512-bit buses cross the banks.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram7_256x256 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# Metadata and ring grid
# These macros draw 7 to 11 mA each through an 8.36 um width, so they get
# wide M5, M6 at twice the bank density and two M7 pairs each.
define_pdn_grid -name column -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeram7_256x32} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid column -layer M5 -width 0.216 -spacing 0.072 -pitch 2.4 -offset 0.3
add_pdn_stripe -grid column -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid column -layer M7 -width 0.544 -spacing 0.128 -pitch 4.2 -offset 1.0
add_pdn_connect -grid column -layers {M4 M5}
add_pdn_connect -grid column -layers {M5 M6}
add_pdn_connect -grid column -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8}

pdngen

# Connectivity
# check_power_grid stops the stage on any unconnected shape or instance.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results_dir/2_5_pdn.odb
