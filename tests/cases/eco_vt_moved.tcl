# Bad input for the Vt swap stage (flow/eco_vt.tcl): with no pass and no
# timing figures, one cell of the copy that the stage writes is moved two
# sites east just before the check of wires and places, which must print a
# FAIL wires line and stop the stage.
set vt_passes 0
set vt_figures 0
set vt_parasitics placement
proc vt_patch {block} {
    set inst [lindex [$block getInsts] 0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 108}] $y
}
