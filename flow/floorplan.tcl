# Core outline, rows and tracks

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl

# Netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design baikal_rpb
read_constraints

# Area after the scan swap
# Every flop is counted as the scan flop it becomes (SDFHx1, 0.3645 um2),
# synchronizer stages too, which overstates the cells by under 0.1%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set tap_master_db [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap_master_db getWidth] * [$tap_master_db getHeight] / double($dbu * $dbu)}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
        set cell_area [expr {$cell_area + $scan_flop_area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# The core is the frozen outline from the settings. The estimate below only
# reports the utilization that the netlist gives it. Taps follow the first
# placed run: one per 4 x tap_distance of row (they stand in a checkerboard)
# and nine end caps per row, since the SRAM columns cut most rows into four
# or five pieces.
set width $core_width
set height $core_height
set rows [expr {round($height / 0.27)}]
set taps [expr {$rows * ($width / (4.0 * $tap_distance) + 9)}]
set tap_estimate [expr {$taps * $tap_area}]
set utilization [expr {($cell_area + $tap_estimate + $macro_area) / ($width * $height)}]
puts [format "Floorplan: %d flops as scan flops, %d other cells, %.0f um2 of cells, %.0f um2 of macros, about %.0f um2 of taps" \
    $flops $cells $cell_area $macro_area $tap_estimate]
puts [format "Floorplan: core %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
    $width $height [expr {$width / $height}] [expr {100 * $utilization}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $width}]
set core_uy [expr {$core_margin + $height}]
initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

write_db $results_dir/2_1_floorplan.odb
