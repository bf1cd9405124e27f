# One marker more in the ECO route's marker report: an input marker moved one
# database unit to the right, or, where the input had no marker, a short on
# M2 over the first guide of the first touched net

set units [[ord::get_db_block] getDbUnitsPerMicron]
if {[dict size $markers_before]} {
    lassign [lindex [dict keys $markers_before] 0] kind layer x0 y0 x1 y1
    incr x0
    incr x1
    set what "input marker $kind on $layer moved to $x0 $y0"
} else {
    set guide [lindex [[lindex $touched 0] getGuides] 0]
    set box [$guide getBox]
    set kind Short
    set layer M2
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [expr {$x0 + 18}]
    set y1 [expr {$y0 + 18}]
    set what "short on M2 at $x0 $y0 over a guide of [[lindex $touched 0] getName]"
}
set channel [open $route_report a]
puts $channel "violation type: $kind"
puts $channel "\tsrcs: "
puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
    [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] $layer]
close $channel
puts "eco_marker_moved: $what"
