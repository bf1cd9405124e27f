# SRAM clock pins hung on the core_clk register tree, and the clock nets' rule

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/4_1_cts.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer M5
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

# Crossbar port registers
# The west edge lies farthest from the clock root, so the registers on the
# crossbar ports sit on the latest leaves, up to 63 ps after the mean of
# all core_clk registers at SS (route-4), where the port budget allows
# 47 ps. A leaf whose port registers are later than the mean by more than
# port_leaf_margin at SS takes its input from the net one buffer nearer the
# root, which makes it one buffer's delay earlier.
set port_leaf_margin 30.0
set xbar_inputs [get_ports -filter "direction == input" xbar_*]
set xbar_outputs [get_ports -filter "direction == output" xbar_*]
set port_insts {}
foreach pin [concat [get_fanout -from $xbar_inputs -endpoints_only -flat] \
        [get_fanin -to $xbar_outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} {
        continue
    }
    set inst [$pin instance]
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
        dict set port_insts [get_full_name $inst] $inst
    }
}
set slow_all {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend slow_all [get_property $pin arrival_max_rise]
}
set mean_slow [expr {[tcl::mathop::+ {*}$slow_all] / double([llength $slow_all])}]
set leaf_arrivals {}
dict for {name inst} $port_insts {
    set clock_pin [$inst find_pin CLK]
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    dict lappend leaf_arrivals [$net getName] [get_property $clock_pin arrival_max_rise]
}
set lifted 0
dict for {net_name arrivals} $leaf_arrivals {
    set late [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    if {$late - $mean_slow <= $port_leaf_margin} {
        continue
    }
    set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
    if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
        continue
    }
    set parent_net [[$leaf findITerm A] getNet]
    set parent_output [$parent_net getFirstOutput]
    if {$parent_output eq "NULL"} {
        continue
    }
    set parent [$parent_output getInst]
    if {![regexp {^BUF} [[$parent getMaster] getName]]} {
        continue
    }
    set grand_net [[$parent findITerm A] getNet]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $grand_net
    incr lifted
    puts [format "Port leaves: %s, %d port registers at %.1f ps (mean %.1f), now on %s" \
        [$leaf getName] [llength $arrivals] $late $mean_slow [$grand_net getName]]
}
puts "Port leaves: $lifted of [dict size $leaf_arrivals] leaves with crossbar port registers lifted one level"
estimate_parasitics -placement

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
    }
}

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
        set box [$inst getBBox]
        lappend sources [list [$output getNet] [get_property [get_pins [$inst getName]/Y] arrival_min_rise] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        lappend nets [$output getNet]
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
# corner. A pin that misses by more than 8 ps is moved with its miss as a
# correction, twice at most, and keeps its best source.
set feed_master [$db findMaster BUFx4_ASAP7_75t_L]
set feed_delay 13.0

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
        # A micron of feed wire costs as much as 0.2 ps of error.
        set cost [expr {abs($estimate - $wanted) + 0.2 * $length}]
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
    set source [pick_source $x $y $wanted 0.0]
    feed_from $feed $source
    lappend feeds [list $feed $iterm 0.0 $source 1e30]
}
global_connect
set_cell_padding
detailed_placement
estimate_parasitics -placement

for {set pass 1} {$pass <= 2} {incr pass} {
    set moved 0
    set updated {}
    foreach entry $feeds {
        lassign $entry feed iterm correction best best_miss
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set miss [expr {[get_property $pin arrival_min_rise] - $wanted}]
        set current [[$feed findITerm A] getNet]
        if {abs($miss) < abs($best_miss)} {
            set best $current
            set best_miss $miss
        }
        if {abs($miss) > 8.0} {
            set correction [expr {$correction + $miss}]
            lassign [pin_center $iterm] x y
            set source [pick_source $x $y $wanted $correction]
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
    set miss [expr {[get_property $pin arrival_min_rise] - $wanted}]
    if {abs($best_miss) < abs($miss) && $best ne [[$feed findITerm A] getNet]} {
        feed_from $feed $best
        incr restored
    }
}
puts "SRAM clocks: $restored feeds back on their best source"
estimate_parasitics -placement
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
