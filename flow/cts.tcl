# Clock trees for core_clk and pclk0..3, with the SRAM clock pins taken off

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
read_db $results_dir/3_5_detail_place.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires with the measured clock model instead of the platform's mean
# clock RC of 51 ohm/um
set_clock_wire_rc

# SRAM clock pins off the tree
# The tree builder would give the 18 SRAM clock pins a macro tree of their
# own and clock them far from the registers, so they are taken off now and
# hung on the register tree once it exists.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "core_clk"} {
                error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
            }
            $iterm disconnect
            lappend sram_pins $iterm
        }
    }
}
if {[llength $sram_pins] != 18} {
    error "cts: [llength $sram_pins] SRAM clock pins found, 18 planned"
}

# West strip registers
# The west strip lies farthest from the clock root, behind bank 0. The
# common tree reached it through a few long leaf nets, so its registers came
# 25 to 60 ps after the core_clk mean at SS in route-5 and up to 200 ps at
# FF in route-6, where the crossbar port budgets count from the mean. Every
# ungated register west of bank 0, the crossbar port registers among them,
# gets a tree of its own behind one buffer. Crossbar port registers that
# placement puts east of bank 0 stay on the core_clk tree. In route-12, 53
# of them, out to 184 um, stretched the group's tree over bank 0, whose
# level-3 nets then crossed it for up to 93 um, and the strip's latest
# registers came 80 ps after the core_clk mean at SS. The group buffer's
# input stays open while the trees are built, with a build clock on its
# output, and is tied to the core_clk tree once they exist. On the core_clk
# tree itself the buffer would join the clock gates' tree and stretch it
# over the whole core, 50 ps later for every gated register.
proc passes_through {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![string match $pattern [$bterm getName]]} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal]} {
                        continue
                    } elseif {[passes_through $inst]} {
                        set output [[$inst findITerm Y] getNet]
                        if {$output ne "NULL"} {
                            lappend nets $output
                        }
                    } elseif {[[$iterm getMTerm] getName] eq "D" && [is_register $inst]} {
                        dict set found [$inst getName] $inst
                    }
                }
            }
        } else {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && [passes_through [$driver getInst]]} {
                set input [[[$driver getInst] findITerm A] getNet]
                set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
            }
            if {$driver ne "NULL" && [[$driver getMTerm] getName] in {Q QN} && [is_register [$driver getInst]]} {
                dict set found [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    return [dict values $found]
}

set west_edge 1e30
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
}
set xbar_group {}
set xbar_east 0
foreach inst [port_registers xbar_*] {
    if {[[$inst getBBox] xMax] < $west_edge} {
        lappend xbar_group $inst
    } else {
        incr xbar_east
    }
}
foreach iterm [[$block findNet core_clk] getITerms] {
    set inst [$iterm getInst]
    if {[is_register $inst] && [[$inst getBBox] xMax] < $west_edge && [lsearch -exact $xbar_group $inst] < 0} {
        lappend xbar_group $inst
    }
}
set sum_x 0.0
set sum_y 0.0
foreach inst $xbar_group {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
}
set group_x [expr {round($sum_x / [llength $xbar_group])}]
set group_y [expr {round($sum_y / [llength $xbar_group])}]
set xbar_root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] core_clk_xbar_root]
set xbar_net [odb::dbNet_create $block core_clk_xbar]
$xbar_net setSigType CLOCK
[$xbar_root findITerm Y] connect $xbar_net
$xbar_root setLocation $group_x $group_y
$xbar_root setPlacementStatus PLACED
foreach inst $xbar_group {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $xbar_net
}
global_connect
create_clock -name core_clk_xbar_build -period 941 [get_pins core_clk_xbar_root/Y]
puts [format "West strip registers: %d on their own tree, root at %.1f %.1f um; %d crossbar port registers east of bank 0 left on the core_clk tree" \
    [llength $xbar_group] [expr {$group_x / double($dbu)}] [expr {$group_y / double($dbu)}] $xbar_east]

# Trees
# SLVT buffers and clusters of up to 30 sinks took the mean core_clk latency
# at SS from 405 to 320 ps on the first trees (LVT, clusters of 20). Leaf
# clusters of at most 40 um cut the latest core_clk register by 30 ps at the
# same mean, and keep leaf slew at TT well under the 60 ps limit
# (runs/clock_tree.rst).
clock_tree_synthesis \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -apply_ndr none \
    -repair_clock_nets

# Single-load stages
# The tree builder hangs the core_clk registers behind a split buffer of
# their own (clkbuf_regs_0_core_clk) that drives one buffer 4 um away, pads
# the clock gates' tree with delay buffers (delaybuf_*) to match it, and
# breaks each level-2 branch of the register tree with a repeater that
# drives the level-2 buffer alone. On route-7's trees the split buffer
# alone added 31 ps at SS to 7,600 registers, a delay buffer made u_fifo0
# entry 5 the latest FIFO entry, and the latest core_clk register came to
# 380.3 ps against the 350 ps insertion limit. Every buffer of the core_clk
# trees that drives a single buffer or clock gate is taken out, its load
# joined to its input; on the estimate a BUFx16f drives a 60 um branch with a slew
# well under the limit.
proc clock_buffers {root_net} {
    set found {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found $inst
                lappend nets $output
            }
        }
    }
    return $found
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set removed_stages {}
foreach inst [clock_buffers [$block findNet core_clk]] {
    set output [[$inst findITerm Y] getNet]
    set loads [input_loads $output]
    if {[llength $loads] != 1 || ![regexp {^(BUF|ICG)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $input
    lappend removed_stages [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
if {[lsearch -exact $removed_stages clkbuf_regs_0_core_clk] < 0} {
    error "cts: the register tree's split buffer clkbuf_regs_0_core_clk was not taken out"
}
puts "Single-load stages taken out: [llength $removed_stages] ([join $removed_stages {, }])"

# Clock gates
# The tree builder clusters the 24 FIFO clock gates like registers, so its
# gates' tree ends in leaves that drive four to six gate pins of about
# 0.6 fF each, and mixes clusters on them: in route-7 one leaf drove
# entries 1 and 3 of u_fifo1 and entries 0 and 5 of u_fifo3, 85 um apart,
# and those entries held the latest FIFO registers. With the register
# tree's single-load stages gone, the gated registers came 25 ps after the
# others and held the latest register, 349.6 ps at SS, in a trial on
# route-7's placement. The leaves that drive only gates are taken out, and
# each gate takes its clock from the nearest buffer that then drives gates.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc is_gate {iterm} {
    return [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]
}
set removed_leaves 0
foreach inst [clock_buffers [$block findNet core_clk]] {
    set output [[$inst findITerm Y] getNet]
    set loads [input_loads $output]
    set gate_loads 0
    foreach iterm $loads {
        incr gate_loads [is_gate $iterm]
    }
    if {!$gate_loads || $gate_loads != [llength $loads]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed_leaves
}
set gates {}
set gate_drivers {}
foreach inst [clock_buffers [$block findNet core_clk]] {
    foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
        if {[is_gate $iterm]} {
            lappend gates $iterm
            if {[lsearch -exact $gate_drivers $inst] < 0} {
                lappend gate_drivers $inst
            }
        }
    }
}
set moved_gates 0
foreach iterm $gates {
    lassign [center [$iterm getInst]] x y
    set best ""
    set best_distance 1e30
    foreach driver $gate_drivers {
        lassign [center $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set net [[$best findITerm Y] getNet]
    if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr moved_gates
    }
}
set emptied 0
foreach driver $gate_drivers {
    set output [[$driver findITerm Y] getNet]
    if {![llength [input_loads $output]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $output
        incr emptied
    }
}
puts "Clock gates: $removed_leaves leaves of gates alone taken out, [llength $gates] gates on [llength $gate_drivers] buffers, $moved_gates moved to the nearest, $emptied buffers left empty and taken out"

# Trunk buffers beside their sinks
# The upper levels of the tree are laid on an H pattern that ignores the
# SRAM columns, so a buffer whose spot lies over a macro is legalized into
# the next channel and drives its leaves across the macro. In route-7 the
# level-4 buffer of channel 0's north half stood 73 um from its leaves, in
# channel 1, and they came 60 ps after the mean at SS. Each buffer of the
# core_clk register and west strip trees above the leaves that stands more
# than 20 um from the centre of its sinks is moved there, the deepest level
# first.
set moved_trunk 0
foreach level {4 3 2 1} {
    foreach inst [$block getInsts] {
        if {![regexp "^clkbuf_${level}_.*(core_clk_regs|core_clk_xbar)\$" [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count < 2} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0}]
        set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
        if {$distance > 20.0} {
            puts [format "Trunk buffer %s moved %.1f um to %.1f %.1f" [$inst getName] $distance \
                [expr {$x / $dbu}] [expr {$y / $dbu}]]
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            incr moved_trunk
        }
    }
}

# Far leaves
# The tree builder's partition can hang a leaf on a level-4 branch far from
# it: in route-7 the leaf of u_port1's core_clk registers at the east edge
# hung 135 um from its driver, a buffer that the net repair had split off
# a level-4 net, and its registers were the latest of the domain at
# 381.7 ps at SS. A leaf more than 40 um from its driver moves to the
# nearest buffer of the deepest trunk level if that one is at least 20 um
# nearer.
set trunk_level 0
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_.*core_clk_regs$} [$inst getName]  -> level]} {
        set trunk_level [expr {max($trunk_level, $level)}]
    }
}
set trunk_buffers {}
foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_${trunk_level}_.*core_clk_regs\$" [$inst getName]]} {
        lappend trunk_buffers $inst
    }
}
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set moved_leaves 0
foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_core_clk_regs$} [$leaf getName]]} {
        continue
    }
    set input [$leaf findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [distance $leaf $driver] <= 40.0} {
        continue
    }
    set best ""
    set best_distance 1e30
    foreach trunk $trunk_buffers {
        set length [distance $leaf $trunk]
        if {$length < $best_distance} {
            set best $trunk
            set best_distance $length
        }
    }
    if {$best ne "" && $best_distance <= [distance $leaf $driver] - 20.0} {
        puts [format "Far leaf %s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] \
            [$driver getName] [distance $leaf $driver] [$best getName] $best_distance]
        $input disconnect
        $input connect [[$best findITerm Y] getNet]
        incr moved_leaves
    }
}
puts "Far leaves: $moved_leaves moved to a nearer level-$trunk_level buffer"

# Registers on trunk nets
# The tree builder can hang a register on a trunk net, one or two levels
# short of the leaves. In route-12 u_sequencer2/sop2 hung on a level-5 net
# and came 63 ps ahead of the core_clk mean at SS, which set the domain's
# skew. Such a register takes its clock from the nearest leaf of its tree.
set moved_registers {}
foreach trunk [$block getInsts] {
    if {![regexp {^clkbuf_\d+_.*(core_clk_regs|core_clk_xbar)$} [$trunk getName] -> tree]} {
        continue
    }
    foreach iterm [[[$trunk findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_register $inst]} {
            continue
        }
        set best ""
        set best_distance 1e30
        foreach leaf [$block getInsts] {
            if {[regexp "^clkbuf_leaf_\\d+_${tree}\$" [$leaf getName]]} {
                set length [distance $inst $leaf]
                if {$length < $best_distance} {
                    set best $leaf
                    set best_distance $length
                }
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            lappend moved_registers [format "%s to %s (%.1f um)" [$inst getName] [$best getName] $best_distance]
        }
    }
}
puts "Registers on trunk nets: [llength $moved_registers] moved to the nearest leaf[expr {[llength $moved_registers] ? ": [join $moved_registers {, }]" : ""}]"

# Leaf slew
# A leaf of 30 sinks drove two crossbar registers at 62.7 ps at TT once
# routed (route-8, limit 60 ps), and the four slowest leaves read 59 to
# 66 ps at SS, all of them full clusters. Any leaf whose slowest clock pin
# reads above leaf_slew_target at SS on the estimate is split across its
# longer side, each half behind the same master at its own centre.
set leaf_slew_target 36.0
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [input_loads $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc place_at_center {inst iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / [llength $iterms] - ([$box xMax] - [$box xMin]) / 2.0}]
    set y [expr {$sum_y / [llength $iterms] - ([$box yMax] - [$box yMin]) / 2.0}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split_leaves {}
for {set pass 0} {$pass < 2} {incr pass} {
    set slow_leaves {}
    foreach leaf [$block getInsts] {
        if {![regexp {^clkbuf_leaf_} [$leaf getName]]} {
            continue
        }
        set net [[$leaf findITerm Y] getNet]
        if {[llength [input_loads $net]] >= 4} {
            set slew [leaf_slew $net]
            if {$slew > $leaf_slew_target} {
                lappend slow_leaves [list $leaf $slew]
            }
        }
    }
    foreach entry $slow_leaves {
        lassign $entry leaf slew
        set loads [input_loads [[$leaf findITerm Y] getNet]]
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted {}
        foreach iterm $loads {
            lappend sorted [list $iterm [lindex [center [$iterm getInst]] $axis]]
        }
        set sorted [lsort -real -index 1 $sorted]
        set half [expr {[llength $sorted] / 2}]
        set first {}
        set second {}
        foreach item [lrange $sorted 0 [expr {$half - 1}]] {
            lappend first [lindex $item 0]
        }
        foreach item [lrange $sorted $half end] {
            lappend second [lindex $item 0]
        }

        set name [$leaf getName]_split_$pass
        set twin [odb::dbInst_create $block [$leaf getMaster] $name]
        set twin_net [odb::dbNet_create $block ${name}_net]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$leaf findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach iterm $second {
            $iterm disconnect
            $iterm connect $twin_net
        }
        place_at_center $leaf $first
        place_at_center $twin $second
        lappend split_leaves [format "%s (%d sinks, %.1f ps)" [$leaf getName] [llength $loads] $slew]
    }
    global_connect
    estimate_parasitics -placement
}
set worst_leaf 0.0
set worst_name ""
foreach leaf [$block getInsts] {
    if {[regexp {^clkbuf_leaf_} [$leaf getName]]} {
        set slew [leaf_slew [[$leaf findITerm Y] getNet]]
        if {$slew > $worst_leaf} {
            set worst_leaf $slew
            set worst_name [$leaf getName]
        }
    }
}
puts [format "Leaf slew: %d leaves split above %.1f ps at SS, worst leaf now %s at %.1f ps: %s" \
    [llength $split_leaves] $leaf_slew_target $worst_name $worst_leaf [join $split_leaves {, }]]

set_cell_padding
detailed_placement

# West strip tap
# The group's own tree latency is read on the build clock. The tap is the
# core_clk tree net nearest the group root whose arrival at SS, with 0.45 ps
# a micron of buffered wire to the root (route-6's tree database), leaves
# the group at least 30 ps early. The
# wire to it is buffered, and BUFx12f (SLVT) buffers ahead of the group
# root then take the group up to the core_clk mean, to within half a
# buffer. A BUFx4 there drove the root's input so slowly that one of them
# added 56 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set xbar_pins {}
foreach inst $xbar_group {
    lappend xbar_pins [get_pins [$inst getName]/CLK]
}
set subtree [mean_arrival $xbar_pins]
delete_clock [get_clocks core_clk_xbar_build]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]

set best ""
set earliest ""
set nets [list [$block findNet core_clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || $inst eq $xbar_root} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend nets $output
        set box [$inst getBBox]
        set length [expr {(abs([$box xMin] - $group_x) + abs([$box yMin] - $group_y)) / double($dbu)}]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        set estimate [expr {$arrival + 0.45 * $length + $subtree}]
        if {$estimate <= $core_mean - 30.0 && ($best eq "" || $length < [lindex $best 1])} {
            set best [list $output $length $arrival]
        }
        if {$earliest eq "" || $estimate < [lindex $earliest 3]} {
            set earliest [list $output $length $arrival $estimate]
        }
    }
}
# Without the register tree's single-load stages the core_clk mean is
# about 30 ps lower, and no tap may leave the group 30 ps early. The tap
# with the earliest estimate is then taken, and the group stays as late as
# its wire makes it.
if {$best eq ""} {
    if {$earliest eq ""} {
        error "cts: no core_clk tree net found for the west strip group"
    }
    set best [lrange $earliest 0 2]
    puts [format "West strip group: no tap 30 ps early, the earliest estimate %.1f ps against the mean %.1f ps taken" \
        [lindex $earliest 3] $core_mean]
}
[$xbar_root findITerm A] connect [lindex $best 0]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

set delay_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set tied_mean [mean_arrival $xbar_pins]
set group_delay 0
set step 20.0
while {$group_delay < 30} {
    set group_mean [mean_arrival $xbar_pins]
    set gap [expr {[mean_arrival [all_registers -clock core_clk -clock_pins]] - $group_mean}]
    if {$gap <= $step / 2.0} {
        break
    }
    set count [expr {max(1, round($gap / $step))}]
    set first_source [[$xbar_root findITerm A] getNet]
    set added {}
    for {set index 0} {$index < $count} {incr index} {
        set name core_clk_west_delay_$group_delay
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set input [$xbar_root findITerm A]
        set source [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation $group_x $group_y
        $buffer setPlacementStatus PLACED
        lappend added $buffer $net
        incr group_delay
    }
    global_connect
    estimate_parasitics -placement
    # Buffers that leave the group further from the mean than before go
    # again: in a trial on route-7's placement one BUFx12f added 29 ps
    # against a gap of 13 ps.
    set new_gap [expr {[mean_arrival [all_registers -clock core_clk -clock_pins]] - [mean_arrival $xbar_pins]}]
    if {abs($new_gap) > abs($gap)} {
        set input [$xbar_root findITerm A]
        $input disconnect
        $input connect $first_source
        foreach {buffer net} $added {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            incr group_delay -1
        }
        estimate_parasitics -placement
        break
    }
    set step [expr {max(5.0, ([mean_arrival $xbar_pins] - $group_mean) / $count)}]
}
puts [format "West strip group: tap at %.1f ps, %.0f um away, subtree %.1f ps, mean %.1f ps once tied, %d delay buffers, mean %.1f ps at SS against the core_clk mean %.1f ps" \
    [lindex $best 2] [lindex $best 1] $subtree $tied_mean $group_delay [mean_arrival $xbar_pins] \
    [mean_arrival [all_registers -clock core_clk -clock_pins]]]

# Early leaves
# core_clk skew at SS was 80.2 ps once routed (route-8, limit 80 ps), with
# the sequencers' registers earliest at 250 ps against a mean of 289 ps.
# A leaf whose registers arrive on average more than early_leaf_limit
# ahead of the core_clk mean gets a buffer ahead of its input, pass by pass.
set early_leaf_limit 20.0
set early_master [$db findMaster BUFx4_ASAP7_75t_SL]
proc leaf_pins {leaf} {
    set pins {}
    foreach iterm [input_loads [[$leaf findITerm Y] getNet]] {
        if {[is_register [$iterm getInst]]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
set delayed_leaves 0
for {set pass 0} {$pass < 6} {incr pass} {
    set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]
    set early {}
    foreach leaf [$block getInsts] {
        if {![regexp {^clkbuf_leaf_} [$leaf getName]] || [regexp {_pclk\d|_early_\d+$} [$leaf getName]]} {
            continue
        }
        set pins [leaf_pins $leaf]
        if {[llength $pins] && [mean_arrival $pins] < $core_mean - $early_leaf_limit} {
            lappend early $leaf
        }
    }
    set added 0
    foreach leaf $early {
        set name [$leaf getName]_early_$pass
        set buffer [odb::dbInst_create $block $early_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set input [$leaf findITerm A]
        set source [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $input connect $net
        set box [$leaf getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added
    }
    if {!$added} {
        break
    }
    incr delayed_leaves $added
    global_connect
    estimate_parasitics -placement
    puts [format "Early leaves: pass %d, %d leaves more than %.1f ps ahead of the mean %.1f ps" \
        $pass $added $early_leaf_limit $core_mean]
}
set core_pins [all_registers -clock core_clk -clock_pins]
set earliest 1e30
set latest 0.0
foreach pin $core_pins {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
}
puts [format "Early leaves: %d buffers ahead of leaves over %.1f ps early; core_clk at SS from %.1f to %.1f ps, mean %.1f ps" \
    $delayed_leaves $early_leaf_limit $earliest $latest [mean_arrival $core_pins]]

# Port tree delay
# In shift mode one test clock drives all five trees, and each pclkN tree
# is about 200 ps shorter than the core_clk tree at SS, so the port outputs
# change before the test clock's mean arrival that their budget counts
# from. A chain of buffers at each pclkN root brings the tree's mean to
# within root_delay_tolerance of the core_clk mean at SS. In func each port
# budget counts from its own clock's mean and the crossings ignore latency,
# so the chain costs only clock power there.
set root_delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set root_delay_tolerance 10.0
set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]
for {set port 0} {$port < 4} {incr port} {
    set clock pclk$port
    set root_net [$block findNet $clock]
    set loads {}
    foreach iterm [$root_net getITerms] {
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        error "cts: $clock drives [llength $loads] pins, one root buffer expected"
    }
    set root_box [[[lindex $loads 0] getInst] getBBox]
    set chain_net $root_net
    set added 0
    set step 0.0
    while {1} {
        set port_mean [mean_arrival [all_registers -clock $clock -clock_pins]]
        set gap [expr {$core_mean - $port_mean}]
        if {$gap <= $root_delay_tolerance || $added >= 40} {
            break
        }
        # The first buffer measures the step, the rest of the gap is filled at once
        set count [expr {$step > 0 ? max(1, int(($gap - $root_delay_tolerance / 2.0) / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
            set name "${clock}_root_delay_$added"
            set buffer [odb::dbInst_create $block $root_delay_master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $chain_net
            [$buffer findITerm Y] connect $net
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            $buffer setLocation [$root_box xMin] [$root_box yMin]
            $buffer setPlacementStatus PLACED
            set chain_net $net
            incr added
        }
        global_connect
        estimate_parasitics -placement
        set step [expr {([mean_arrival [all_registers -clock $clock -clock_pins]] - $port_mean) / $count}]
    }
    # The first buffer's step can undershoot the rest, so a chain that
    # ends late loses buffers from its end while that brings it nearer. A
    # buffer stays where its removal would leave the tree more than the
    # tolerance short, since early port outputs cost shift-mode hold: in
    # a trial on route-12's placement, pclk2 read 11.0 ps late with eight
    # buffers and 10.7 ps short with seven.
    while {$added > 0} {
        set late [expr {[mean_arrival [all_registers -clock $clock -clock_pins]] - $core_mean}]
        if {$late <= 0 || abs($late - $step) >= abs($late) || $step - $late > $root_delay_tolerance} {
            break
        }
        set last [$block findInst "${clock}_root_delay_[expr {$added - 1}]"]
        set input_net [[$last findITerm A] getNet]
        set output_net [[$last findITerm Y] getNet]
        foreach load $loads {
            $load disconnect
            $load connect $input_net
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output_net
        incr added -1
        estimate_parasitics -placement
    }
    puts [format "Port tree delay: %s, %d buffers, mean %.1f ps at SS against core_clk %.1f ps" \
        $clock $added [mean_arrival [all_registers -clock $clock -clock_pins]] $core_mean]
    if {$core_mean - [mean_arrival [all_registers -clock $clock -clock_pins]] > $root_delay_tolerance} {
        error "cts: $clock stays more than $root_delay_tolerance ps short of core_clk"
    }
}

set_cell_padding
detailed_placement
check_placement -verbose

write_db $results_dir/4_1_cts.odb
