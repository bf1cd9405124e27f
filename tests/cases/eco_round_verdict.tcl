# The verdict of the buffer ECO stage on a round (flow/eco_rounds.tcl), on
# the judged figures of route-13's single round (reports/5_4_eco_steps.rpt):
# its input read func setup -0.66 ps at SS and three slews over the limit,
# and its route -18.48 ps with none. That round must be dropped for its
# setup, a round that only clears the slews must be kept with setup still
# failing, and a round with nothing failing must be kept. Prints one line
# per verdict and exits 1 if any verdict differs.

source [file dirname [info script]]/../../flow/eco_rounds.tcl

proc figures {setup hold_ff hold_ss slews} {
    return [dict create "func setup SS" $setup "func hold FF" $hold_ff "func hold SS" $hold_ss \
                "func slew SS" $slews "func slew FF" 0 "func load SS" 0 "func load FF" 0 \
                "shift hold FF" $hold_ff "shift hold SS" 3.36 \
                "shift slew SS" $slews "shift slew FF" 0 "shift load SS" 0 "shift load FF" 0]
}

set input [figures -0.66 3.09 13.02 3]
set failed 0
foreach {name after expected} [list \
    "route-13 round"      [figures -18.48 6.74 24.68 0] 0 \
    "slews cleared only"  [figures -0.66 6.74 24.68 0] 1 \
    "nothing failing"     [figures 0.40 6.74 24.68 0] 1 \
    "hold below zero"     [figures 2.00 -0.50 24.68 0] 0] {
    lassign [round_verdict $input $after] kept worse better misses
    set verdict [expr {$kept ? "kept" : "dropped"}]
    set line [format "%-20s %-8s worse: %s; better: %s; still failing: %s" $name $verdict \
        [expr {[llength $worse] ? [join $worse {, }] : "none"}] \
        [expr {[llength $better] ? [join $better {, }] : "none"}] \
        [expr {[llength $misses] ? [join $misses {, }] : "none"}]]
    if {$kept != $expected} {
        puts "FAIL eco_round_verdict: $line"
        set failed 1
    } else {
        puts "eco_round_verdict: $line"
    }
}
exit $failed
