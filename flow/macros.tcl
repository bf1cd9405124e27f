# SRAM placement, keep-outs and placement blockages

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/2_1_floorplan.odb
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# SRAMs by role
# Wrapper instances are named u_bank<b>_<lo|hi>, u_meta_<a|b><n> and
# u_ring<port> somewhere in the hierarchy.
array set macro {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {$master eq "fakeram7_256x256" && [regexp {u_bank([0-2])_(lo|hi)[./]} $name -> bank half]} {
        set macro(bank$bank,$half) $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_meta_([ab])([01])[./]} $name -> copy index]} {
        set macro(meta,$copy$index) $inst
    } elseif {$master eq "fakeram7_256x32" && [regexp {u_ring([0-3])[./]} $name -> port]} {
        set macro(ring,$port) $inst
    } else {
        error "macros: $name ($master) has no place in the floorplan"
    }
}
if {[array size macro] != 14} {
    error "macros: found [array size macro] of the 14 SRAMs: [lsort [array names macro]]"
}

# Grid
# Origins sit on sites in x. In y they sit on the 2.16 um pitch that rows and
# M4 tracks share, except the high bank halves, which hang from the north edge
# on an M4 track. Either way every SRAM pin lies on an M4 track.
set site_width 0.054
set row_track_pitch 2.16
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$origin + $pitch * $steps}]
}
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Bank columns
# Low halves are flush with the south edge and high halves with the north
# edge. Pins face east into a channel of channel_width.
lassign [size_of $macro(bank0,lo)] bank_width bank_height
set x [snap [expr {$core_lx + $west_strip}] $core_lx $site_width up]
for {set bank 0} {$bank < 3} {incr bank} {
    put $macro(bank$bank,lo) $x $core_ly $bank_orientation
    put $macro(bank$bank,hi) $x [expr {$core_uy - $bank_height}] $bank_orientation
    set bank_x($bank) $x
    set x [snap [expr {$x + $bank_width + $channel_width}] $core_lx $site_width up]
}

# Metadata column
# Copy A in the north half, copy B in the south half beside the free walk.
# Pins face west into the channel east of bank 2.
lassign [size_of $macro(meta,a0)] meta_width meta_height
set meta_x $x
set meta_step [expr {[snap [expr {$core_ly + $meta_height}] $core_ly $row_track_pitch up] - $core_ly}]
set meta_top [snap [expr {$core_uy - $meta_height}] $core_ly $row_track_pitch down]
put $macro(meta,a0) $meta_x $meta_top $metadata_orientation
put $macro(meta,a1) $meta_x [expr {$meta_top - $meta_step}] $metadata_orientation
put $macro(meta,b0) $meta_x [expr {$core_ly + $meta_step}] $metadata_orientation
put $macro(meta,b1) $meta_x $core_ly $metadata_orientation

# Ring column
# Port 0 to the north, pins east towards the port slices. Rings 0 and 1
# hang from the north edge and rings 2 and 3 stand on the south edge.
lassign [size_of $macro(ring,0)] ring_width ring_height
set ring_x [snap [expr {$meta_x + $meta_width + $column_gap}] $core_lx $site_width up]
set ring_step [expr {[snap [expr {$core_ly + $ring_height}] $core_ly $row_track_pitch up] - $core_ly}]
set ring_top [snap [expr {$core_uy - $ring_height}] $core_ly $row_track_pitch down]
put $macro(ring,0) $ring_x $ring_top $ring_orientation
put $macro(ring,1) $ring_x [expr {$ring_top - $ring_step}] $ring_orientation
put $macro(ring,2) $ring_x [expr {$core_ly + $ring_step}] $ring_orientation
put $macro(ring,3) $ring_x $core_ly $ring_orientation
set east_x [expr {$ring_x + $ring_width}]

# Blockages
# Rows shorter than short_row between two SRAMs would get no taps, so nothing
# is placed there: the band between a bank's halves, the gap between the two
# SRAM columns and, when it is that short, the gap between rings 1 and 2.
for {set bank 0} {$bank < 3} {incr bank} {
    set band_lx [expr {$bank_x($bank) - $macro_halo}]
    set band_ux [expr {$bank_x($bank) + $bank_width + $macro_halo}]
    create_blockage -region [list $band_lx [expr {$core_ly + $bank_height}] $band_ux [expr {$core_uy - $bank_height}]]
}
create_blockage -region [list [expr {$meta_x + $meta_width}] $core_ly $ring_x $core_uy]
set ring_gap_ly [expr {$core_ly + $ring_step + $ring_height}]
set ring_gap_uy [expr {$ring_top - $ring_step}]
if {$ring_gap_uy - $ring_gap_ly < $short_row} {
    create_blockage -region [list [expr {$ring_x - $macro_halo}] $ring_gap_ly [expr {$east_x + $macro_halo}] $ring_gap_uy]
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach key [lsort [array names macro]] {
    set box [$macro($key) getBBox]
    lappend boxes [list $key [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros: $key is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $key lies outside the core"
    }
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first a ax0 ay0 ax1 ay1
        lassign $second b bx0 by0 bx1 by1
        if {$a ne $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "macros: $a overlaps $b"
        }
    }
}

set channels {}
for {set bank 0} {$bank < 2} {incr bank} {
    lappend channels [expr {$bank_x([expr {$bank + 1}]) - $bank_x($bank) - $bank_width}]
}
lappend channels [expr {$meta_x - $bank_x(2) - $bank_width}]
foreach channel $channels {
    if {$channel < $min_channel} {
        error [format "macros: a bank channel is %.2f um, below %.1f" $channel $min_channel]
    }
}
set band [expr {$core_uy - $core_ly - 2 * $bank_height}]
if {$band < $min_band} {
    error [format "macros: the band between bank halves is %.2f um, below %.1f" $band $min_band]
}
puts [format "Macros: channels %s um, band %.2f um, east region %.2f um" \
    [join [lmap channel $channels {format %.2f $channel}] " "] $band [expr {$core_ux - $east_x}]]

write_db $results_dir/2_2_macros.odb
