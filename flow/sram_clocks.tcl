# SRAM clock pins hung on the core_clk register tree, and the clock nets' rule

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/4_1_cts.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_clock_wire_rc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins, left open by the tree stage
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            if {[$iterm getNet] ne "NULL"} {
                error "sram clocks: [$inst getName]/[[$iterm getMTerm] getName] is already connected"
            }
            lappend sram_pins $iterm
        }
    }
}
if {[llength $sram_pins] != 18} {
    error "sram clocks: [llength $sram_pins] open SRAM clock pins found, 18 planned"
}

# Register latency of core_clk
# arrival_min is the early arrival at the fast corner, arrival_max the late
# one at the slow corner, both with the OCV derates.
proc register_latency {} {
    set fast {}
    set slow {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        lappend fast [get_property $pin arrival_min_rise]
        lappend slow [get_property $pin arrival_max_rise]
    }
    return [list [expr {[tcl::mathop::+ {*}$fast] / double([llength $fast])}] \
        [expr {[tcl::mathop::+ {*}$slow] / double([llength $slow])}] [llength $fast]]
}
lassign [register_latency] register_fast register_slow register_count
puts [format "SRAM clocks: %d core_clk registers, mean latency %.1f ps fast, %.1f ps slow" \
    $register_count $register_fast $register_slow]

# Planned offset of the SRAM pins, at the corner it is sized at
source $::env(PROJECT_ROOT)/flow/skew_schedule.tcl
foreach group $skew_schedule {
    if {[string match */u_macro/clk [lindex [dict get $group pins] 0]]} {
        set sram_offset [dict get $group offset_[dict get $group sized_at]]
        set sram_offset_slow [dict get $group offset_slow]
    }
}

# The west strip group's trunk
# The nets from the group's tap down to its tree carry all 1,863 of its
# registers, one load each. In route-7 the feed of bank 0's upper SRAM was
# hung on one of them from 154 um away, and its wire took the group from
# 2.6 ps to 23.4 ps after the core_clk mean at SS. They are walked through
# but are no source.
set west_trunk [dict create]
set trunk_inst [$block findInst core_clk_xbar_root]
if {$trunk_inst eq "NULL"} {
    error "sram clocks: core_clk_xbar_root not found"
}
dict set west_trunk [[[$trunk_inst findITerm Y] getNet] getName] 1
while {1} {
    set net [[$trunk_inst findITerm A] getNet]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads != 1} {
        break
    }
    dict set west_trunk [$net getName] 1
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
    }
    set trunk_inst $driver
}
puts "SRAM clocks: [dict size $west_trunk] nets of the west strip trunk are no source"

# Sources
# The outputs of the buffers on the ungated core_clk tree, found by a walk
# from the port that stops at the clock gates, with their fast arrival.
set sources {}
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} {
            continue
        }
        lappend nets [$output getNet]
        if {[dict exists $west_trunk [[$output getNet] getName]]} {
            continue
        }
        set box [$inst getBBox]
        lappend sources [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_min_rise] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
puts "SRAM clocks: [llength $sources] buffers on the ungated core_clk tree"
if {![llength $sources]} {
    error "sram clocks: no buffer of the core_clk tree found"
}

# Feeds
# An SRAM clock pin loads 25 fF, which would slow a whole leaf, so each pin
# gets a BUFx4 of its own beside it. The feed's input joins the tree net
# whose arrival, plus the feed (feed_delay and an Elmore M5 wire of 19 ohm
# and 0.17 fF per micron), lands the pin on the registers' mean at the fast
# corner. A pin that misses by more than 8 ps at either corner is moved with
# its miss as a correction, four times at most, and keeps its best source.
# The feed's delay with its wire to the pin came to 33 to 42 ps at FF in
# route-7, so the estimate starts from 33 ps.
set feed_master [$db findMaster BUFx4_ASAP7_75t_L]
set feed_delay 33.0
# Sources are aimed 10 ps early, since an early pin can be delayed by a
# buffer ahead of its feed and a late one only by a longer wire to an
# earlier source.
set feed_aim 10.0

proc pin_center {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pick_source {x y wanted correction} {
    global sources feed_delay
    set best ""
    set best_cost 1e30
    foreach source $sources {
        lassign $source net arrival source_x source_y
        set length [expr {abs($source_x - $x) + abs($source_y - $y)}]
        set estimate [expr {$arrival + $feed_delay + 1.6e-3 * $length * $length + $correction}]
        # A micron of feed wire costs as much as 0.5 ps of error.
        set cost [expr {abs($estimate - $wanted) + 0.5 * $length}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $source
        }
    }
    return [lindex $best 0]
}

proc feed_from {feed net} {
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

set wanted [expr {$register_fast - $sram_offset}]
set wanted_slow [expr {$register_slow - $sram_offset_slow}]

# A feed's miss is the larger of its misses at the two corners. Long feed
# wires are slower at SS than the buffers around them, so a feed tuned at FF
# alone landed up to 36 ps late at SS (route-5).
proc feed_miss {pin} {
    global wanted wanted_slow feed_aim
    set fast [expr {[get_property $pin arrival_min_rise] - $wanted + $feed_aim}]
    set slow [expr {[get_property $pin arrival_max_rise] - $wanted_slow + $feed_aim}]
    return [expr {abs($slow) > abs($fast) ? $slow : $fast}]
}

# An early miss counts only beyond the 30 ps that the delay buffers below
# can take up. In route-7, bank 0 kept a source 99 ps late at SS over one
# 110 ps early.
proc feed_cost {miss} {
    return [expr {$miss >= 0 ? $miss : max(0.0, -$miss - 30.0)}]
}

set feeds {}
foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    lassign [pin_center $iterm] x y
    set feed_name [string map {/ _ . _} "sram_clk_feed_[$inst getName]_$pin_name"]
    set feed [odb::dbInst_create $block $feed_master $feed_name]
    set feed_net [odb::dbNet_create $block "${feed_name}_net"]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    $iterm connect $feed_net
    # Dropped on the pin, which is on the macro's edge, for the legalizer to
    # move to the nearest free site
    $feed setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $feed setPlacementStatus PLACED
    set source [pick_source $x $y [expr {$wanted - $feed_aim}] 0.0]
    feed_from $feed $source
    lappend feeds [list $feed $iterm 0.0 $source 1e30]
}
global_connect
set_cell_padding
detailed_placement
estimate_parasitics -placement

for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    set updated {}
    foreach entry $feeds {
        lassign $entry feed iterm correction best best_miss
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set miss [feed_miss $pin]
        set current [[$feed findITerm A] getNet]
        if {[feed_cost $miss] < [feed_cost $best_miss]} {
            set best $current
            set best_miss $miss
        }
        if {abs($miss) > 8.0} {
            set correction [expr {$correction + $miss}]
            lassign [pin_center $iterm] x y
            set source [pick_source $x $y [expr {$wanted - $feed_aim}] $correction]
            if {$source ne $current} {
                feed_from $feed $source
                incr moved
            }
        }
        lappend updated [list $feed $iterm $correction $best $best_miss]
    }
    set feeds $updated
    puts "SRAM clocks: pass $pass moved $moved feeds"
    if {!$moved} {
        break
    }
    estimate_parasitics -placement
}

# Each feed keeps the best source it has seen
set restored 0
foreach entry $feeds {
    lassign $entry feed iterm correction best best_miss
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set miss [feed_miss $pin]
    if {[feed_cost $best_miss] < [feed_cost $miss] && $best ne [[$feed findITerm A] getNet]} {
        feed_from $feed $best
        incr restored
    }
}
puts "SRAM clocks: $restored feeds back on their best source"
estimate_parasitics -placement

# Delay ahead of early feeds
# A pin whose nearest source is too early at both corners gets BUFx2 (SLVT)
# buffers ahead of its feed, one a pass, up to four, while the pin stays
# early by more than 8 ps. In route-6 the sources near ring 3 left its pin
# 41 ps early at FF and 58 ps at SS.
set delay_master [$db findMaster BUFx2_ASAP7_75t_SL]
set delayed 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set added 0
    foreach entry $feeds {
        set feed [lindex $entry 0]
        set iterm [lindex $entry 1]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set early_fast [expr {$wanted - [get_property $pin arrival_min_rise]}]
        set early_slow [expr {$wanted_slow - [get_property $pin arrival_max_rise]}]
        if {min($early_fast, $early_slow) <= 8.0} {
            continue
        }
        set name "[$feed getName]_delay_$pass"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set source [[$feed findITerm A] getNet]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        feed_from $feed $net
        $buffer setLocation [[$feed getBBox] xMin] [[$feed getBBox] yMin]
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {!$added} {
        break
    }
    incr delayed $added
    global_connect
    set_cell_padding
    detailed_placement
    estimate_parasitics -placement
}
puts "SRAM clocks: $delayed delay buffers ahead of early feeds"
check_placement -verbose

lassign [register_latency] register_fast register_slow
puts [format "%-32s %10s %10s %12s %12s" "SRAM clock pin" "fast (ps)" "slow (ps)" "offset fast" "offset slow"]
foreach entry $feeds {
    set iterm [lindex $entry 1]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set pin_fast [get_property $pin arrival_min_rise]
    set pin_slow [get_property $pin arrival_max_rise]
    puts [format "%-32s %10.1f %10.1f %12.1f %12.1f" [get_full_name $pin] $pin_fast $pin_slow \
        [expr {$register_fast - $pin_fast}] [expr {$register_slow - $pin_slow}]]
}

# Non-default rule
# Clock nets get twice the spacing on the clock layers, at the default
# width. The kit's width tables allow only 0.024, 0.12 and wider on M4 and
# M5 and 0.032, 0.16 and wider on M6 and M7, so a double width is no legal
# wire there.
set tech [$db getTech]
set spacings {}
foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_double_space -spacing $spacings
assign_ndr -ndr clock_double_space -all_clocks

write_db $results_dir/4_2_sram_clocks.odb
