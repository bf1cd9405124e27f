# A marker of the routed database, one database unit to the right, added to the ECO route's marker report

set units [[ord::get_db_block] getDbUnitsPerMicron]
lassign [lindex [dict keys $markers_before] 0] kind layer x0 y0 x1 y1
set channel [open $build_dir/reports/5_3_route_drc.rpt a]
puts $channel "violation type: $kind"
puts $channel "\tsrcs: "
puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
    [expr {($x0 + 1.0) / $units}] [expr {double($y0) / $units}] \
    [expr {($x1 + 1.0) / $units}] [expr {double($y1) / $units}] $layer]
close $channel
puts "eco_marker_moved: $kind on $layer at $x0 $y0 moved to [expr {$x0 + 1}] $y0"
