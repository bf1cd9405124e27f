# Clock tree latency, skew and scheduled offsets at the slow and fast corners

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set failures 0
proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc stop {} {
    global failures
    puts "clock_report: $failures failed, stopped before the figures"
    exit 1
}

# Inputs
foreach name {PROJECT_ROOT FLOW_BUILD FLOW_HOME} {
    if {![info exists ::env($name)]} {
        result 0 input "$name is not set"
        stop
    }
}
if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 2
}
set db_file [env_or CLOCK_DB $::env(FLOW_BUILD)/results/4_2_sram_clocks.odb]
set schedule_file [env_or CLOCK_SCHEDULE $::env(PROJECT_ROOT)/flow/skew_schedule.tcl]
set patch_file [env_or CLOCK_PATCH ""]
set table_file [env_or CLOCK_TABLE $::env(FLOW_BUILD)/reports/clock_report.txt]
set groups_file [env_or CLOCK_GROUPS [file join [file dirname $table_file] clock_groups.tsv]]

# The docs' table is made from the group table, so a report that stops
# must not leave an older one behind.
file delete $groups_file
foreach file [list $db_file $schedule_file $patch_file] {
    if {$file ne "" && ![file readable $file]} {
        result 0 input "$file cannot be read"
        stop
    }
}

source $::env(PROJECT_ROOT)/flow/settings.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
source $schedule_file

# Schedule
foreach group $skew_schedule {
    set keys {name clock mode pins count offset_fast offset_slow reason}
    if {[dict exists $group mode] && [dict get $group mode] eq "offset"} {
        lappend keys sized_at
    }
    set missing {}
    foreach key $keys {
        if {![dict exists $group $key]} {
            lappend missing $key
        }
    }
    set name [expr {[dict exists $group name] ? [dict get $group name] : "unnamed"}]
    if {[llength $missing]} {
        result 0 schedule/$name "no [join $missing {, }]"
    } elseif {[dict get $group mode] ni {offset report}} {
        result 0 schedule/$name "mode [dict get $group mode], neither offset nor report"
    } elseif {[dict exists $group reference] && [dict get $group reference] ni $clock_domains} {
        result 0 schedule/$name "reference [dict get $group reference] is not one of the domains $clock_domains"
    }
}
if {$failures} {
    stop
}

read_db $db_file
set block [ord::get_db_block]
if {$patch_file ne ""} {
    puts "NOTE patch: $patch_file"
    source $patch_file
}

# Corners
# fast is read from the early arrivals and slow from the late ones, so both
# must exist under these names.
foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} {
        result 0 corners "no corner named $corner, corners are [get_scenes *]"
        stop
    }
}

# Constraints
# With clock_tree_built set, the SDC's port budgets count from the built
# trees and every clock is propagated.
set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
    result 0 constraints $message
    stop
}

# Parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$routed} {
    # extract_parasitics fills the database only, so the timer gets the
    # figures through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef_file [file join [env_or TMPDIR /tmp] clock_report_[pid].spef]
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted from the detailed routes (rcx_patterns.rules)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    set_clock_wire_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires with the flow's clock model"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare {}
foreach {match name} [regexp -all -inline -line {^ (\S+)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
result [expr {![llength $bare]}] parasitics \
    [expr {[llength $bare] ? "[llength $bare] clock drivers without parasitics: [join [lrange $bare 0 4] ", "]" : $parasitics}]

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# Trees
# A clock that still drives registers from its own pin has no tree, which is
# what an ideal clock reads like once the SDC has propagated it.
array set sinks {}
foreach domain $clock_domains {
    set clock [get_clocks -quiet $domain]
    if {$clock eq ""} {
        result 0 tree/$domain "no clock $domain in the constraints"
        continue
    }
    if {![get_property $clock is_propagated]} {
        result 0 tree/$domain "$domain is not propagated"
        continue
    }
    set sinks($domain) [all_registers -clock $domain -clock_pins]
    set names {}
    foreach pin $sinks($domain) {
        dict set names [get_full_name $pin] 1
    }
    # A clock pin with checks but no clock-to-output arc, such as wclk of
    # the register files, is no register to all_registers, so the pins of
    # offset groups are added by name. Report groups hold registers only.
    foreach group $skew_schedule {
        if {[dict get $group clock] ne $domain || [dict get $group mode] ne "offset"} {
            continue
        }
        foreach pattern [dict get $group pins] {
            foreach pin [get_pins -quiet $pattern] {
                set name [get_full_name $pin]
                if {![dict exists $names $name] && $domain in [clock_names $pin]} {
                    lappend sinks($domain) $pin
                    dict set names $name 1
                }
            }
        }
    }
    if {![llength $sinks($domain)]} {
        result 0 tree/$domain "$domain reaches no register clock pin"
        continue
    }
    set direct 0
    set tree_cells 0
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
            if {[dict exists $names [get_full_name $pin]]} {
                incr direct
            } else {
                incr tree_cells
            }
        }
    }
    if {$direct} {
        result 0 tree/$domain "no clock tree: $direct of [llength $sinks($domain)] sinks hang on the clock pin's own net"
    } elseif {!$tree_cells} {
        result 0 tree/$domain "the net of the clock pin [get_full_name [get_property $clock sources]] is not found or drives nothing"
    } else {
        result 1 tree/$domain "[llength $sinks($domain)] sinks, propagated, none on the clock pin's own net"
    }
}
if {$failures} {
    stop
}

# Active edges
# The clock pin's edge comes from its cell's arcs. A register that the
# clock's fall triggers counts from the fall edge time.
set active_edges {}
proc active_edge {pin} {
    global active_edges
    set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    if {[dict exists $active_edges $key]} {
        return [dict get $active_edges $key]
    }
    set active ""
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    dict set active_edges $key $active
    return $active
}

# Per-corner arrival of one edge at a pin from the clock's given edge, read
# from the timer's paths, to hold the pin properties against
proc corner_arrival {pin edge side corner clock mark} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner path_clock path_mark]} {
            continue
        }
        if {$path_corner ne $corner || $path_clock ne $clock || $path_mark ne $mark} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port registers
# A walk from each matching block pin through buffers and inverters (the port
# buffers, hold buffers and the inverter ahead of a QN) to a register's D or
# Q. The database escapes brackets in instance names, the timer does not.
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc register_clock_pin {inst} {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return [string map {\\ {}} [$inst getName]]/CLK
}

proc port_registers {input_patterns output_patterns} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set port [$bterm getName]
        if {[$bterm getIoType] eq "INPUT" && [matches_any $input_patterns $port]} {
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[passes_through $inst]} {
                        set output [[$inst findITerm Y] getNet]
                        if {$output ne "NULL"} {
                            lappend nets $output
                        }
                    } elseif {[[$iterm getMTerm] getName] eq "D"} {
                        set pin [register_clock_pin $inst]
                        if {$pin ne ""} {
                            dict set found $pin 1
                        }
                    }
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [matches_any $output_patterns $port]} {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL" && [passes_through [$driver getInst]]} {
                set input [[[$driver getInst] findITerm A] getNet]
                set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
            }
            if {$driver ne "NULL" && [[$driver getMTerm] getName] in {Q QN}} {
                set pin [register_clock_pin [$driver getInst]]
                if {$pin ne ""} {
                    dict set found $pin 1
                }
            }
        }
    }
    return $found
}

array set port_members {}
foreach group $skew_schedule {
    set inputs [expr {[dict exists $group input_ports] ? [dict get $group input_ports] : {}}]
    set outputs [expr {[dict exists $group output_ports] ? [dict get $group output_ports] : {}}]
    set port_members([dict get $group name]) [port_registers $inputs $outputs]
}

proc in_group {group name} {
    global port_members
    if {[dict exists $port_members([dict get $group name]) $name]} {
        return 1
    }
    return [matches_any [dict get $group pins] $name]
}

# Latencies
# fast is the early arrival at FF (arrival_min) and slow the late arrival at
# SS (arrival_max), both with the SDC's derates. The pin properties take the
# extreme over both corners, so every pin is also read at its own corner.
set mismatches {}
set checked 0
set unreadable {}
array set latency {}
array set members {}
foreach domain $clock_domains {
    set clock [sta::find_clock $domain]
    set falling {}
    foreach pin [all_registers -clock $domain -clock_pins -fall_clock $domain] {
        dict set falling [get_full_name $pin] 1
    }
    set groups {}
    foreach group $skew_schedule {
        if {[dict get $group clock] eq $domain} {
            lappend groups $group
            set members([dict get $group name]) {}
        }
    }
    set members($domain,registers) {}
    foreach pin $sinks($domain) {
        set name [get_full_name $pin]
        set edge [active_edge $pin]
        if {$edge eq ""} {
            lappend unreadable "$name has no clock arc"
            continue
        }
        set source_edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
        set mark [expr {$source_edge eq "rise" ? "^" : "v"}]
        set edge_time [sta::time_sta_ui [$clock time $source_edge]]
        set fast [get_property $pin arrival_min_$edge]
        set slow [get_property $pin arrival_max_$edge]
        if {![string is double -strict $fast] || ![string is double -strict $slow]} {
            lappend unreadable "$name has no arrival"
            continue
        }
        foreach corner {fast slow} side {min max} property [list $fast $slow] {
            set path_time [corner_arrival $pin $edge $side $corner $domain $mark]
            incr checked
            if {$path_time eq "" || abs($path_time - $property) > 0.01} {
                lappend mismatches "$name $corner [format %.2f $property] against [expr {$path_time eq "" ? "no path" : [format %.2f $path_time]}]"
            }
        }
        set latency($name,fast) [expr {$fast - $edge_time}]
        set latency($name,slow) [expr {$slow - $edge_time}]
        # An offset group takes its pins out of the registers, a report
        # group only lists them.
        set owner $domain,registers
        foreach group $groups {
            if {![in_group $group $name]} {
                continue
            }
            if {[dict get $group mode] eq "offset"} {
                set owner [dict get $group name]
            } else {
                lappend members([dict get $group name]) $name
            }
        }
        lappend members($owner) $name
    }
}
result [expr {![llength $unreadable]}] arrivals \
    [expr {[llength $unreadable] ? "[llength $unreadable] sinks unreadable: [join [lrange $unreadable 0 4] ", "]" \
        : "every sink has an active edge and an arrival at both corners"}]
if {[llength $unreadable]} {
    stop
}
result [expr {![llength $mismatches]}] corners \
    [expr {[llength $mismatches] ? "[llength $mismatches] of $checked pin arrivals differ from their corner's paths: [join [lrange $mismatches 0 4] ", "]" \
        : "$checked pin arrivals equal the fast corner's early and the slow corner's late paths within 0.01 ps"}]

# Clock gates by domain
array set gates {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach clock [clock_names [get_pins -of_objects $cell -filter "direction == input && name == CLK"]] {
        lappend gates($clock) [get_full_name $cell]
    }
}

# Insertion and skew
# Skew is over the registers alone. Clock gates are no register sinks, and
# scheduled pins are held to their offsets below.
file mkdir [file dirname $table_file]
set report [open $table_file w]
proc table {text} {
    global report
    puts $report $text
}
table "Clock trees of [file normalize $db_file]"
table "Parasitics $parasitics"
table "Latency in ps at the register clock pins: fast is the early arrival at FF, slow the late arrival at SS, with the SDC's derates"
table ""
table [format "%-9s %-6s %7s %9s %9s %6s %8s %8s %8s %8s" domain corner sinks registers scheduled gates min mean max skew]
array set register_mean {}
foreach domain $clock_domains {
    set registers $members($domain,registers)
    set scheduled [expr {[llength $sinks($domain)] - [llength $registers]}]
    set gate_count [expr {[info exists gates($domain)] ? [llength $gates($domain)] : 0}]
    foreach corner {fast slow} {
        if {![llength $registers]} {
            result 0 insertion/$domain/$corner "no register outside the scheduled groups"
            result 0 skew/$domain/$corner "no register outside the scheduled groups"
            continue
        }
        set values {}
        foreach name $registers {
            lappend values $latency($name,$corner)
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set register_mean($domain,$corner) [mean $values]
        set skew [expr {$high - $low}]
        set highest $high
        foreach name $sinks($domain) {
            set highest [expr {max($highest, $latency([get_full_name $name],$corner))}]
        }
        table [format "%-9s %-6s %7d %9d %9d %6d %8.1f %8.1f %8.1f %8.1f" $domain $corner [llength $sinks($domain)] \
            [llength $registers] $scheduled $gate_count $low $register_mean($domain,$corner) $high $skew]
        result [expr {$highest <= $max_insertion}] insertion/$domain/$corner \
            [format "%.1f ps latest sink, registers %.1f to %.1f mean %.1f, limit %.0f" $highest $low $high \
            $register_mean($domain,$corner) $max_insertion]
        set late_pin ""
        foreach name $registers {
            if {$latency($name,$corner) == $high} {
                set late_pin $name
            }
        }
        result [expr {$skew <= $max_skew}] skew/$domain/$corner \
            [format "%.1f ps over %d registers, latest %s, limit %.0f" $skew [llength $registers] $late_pin $max_skew]
    }
}

# Scheduled offsets
# An offset is the registers' mean latency less the pin's, so an early pin
# has a positive offset.
table ""
table "Scheduled offsets in ps, ahead of the registers' mean latency of the same clock and corner"
table [format "%-12s %-34s %8s %8s %6s %7s %8s %8s %6s %7s" group pin "fast lat" offset plan diff "slow lat" offset plan diff]
foreach group $skew_schedule {
    if {[dict get $group mode] ne "offset"} {
        continue
    }
    set name [dict get $group name]
    set domain [dict get $group clock]
    set sized_at [dict get $group sized_at]
    if {![info exists members($name)]} {
        result 0 pins/$name "its clock $domain is not one of the domains $clock_domains"
        continue
    }
    set pins [lsort $members($name)]
    result [expr {[llength $pins] == [dict get $group count]}] pins/$name \
        "[llength $pins] pins of $domain match [dict get $group pins], planned [dict get $group count]"
    if {![llength $pins]} {
        continue
    }
    foreach corner {fast slow} {
        set offsets($corner) {}
    }
    foreach pin $pins {
        set row [format "%-12s %-34s" $name $pin]
        foreach corner {fast slow} {
            set plan [dict get $group offset_$corner]
            set offset [expr {$register_mean($domain,$corner) - $latency($pin,$corner)}]
            lappend offsets($corner) $offset
            append row [format " %8.1f %8.1f %6.1f %7.1f" $latency($pin,$corner) $offset $plan [expr {$offset - $plan}]]
        }
        table $row
        # The routed latency is held to its plan at both corners; sized_at
        # names the corner at which the feeds were placed.
        foreach corner {fast slow} {
            set plan [dict get $group offset_$corner]
            set offset [expr {$register_mean($domain,$corner) - $latency($pin,$corner)}]
            result [expr {abs($offset - $plan) <= $offset_tolerance}] plan/$pin/$corner \
                [format "offset %.1f ps at %s, plan %.1f, tolerance %.0f, feeds sized at %s" \
                    $offset $corner $plan $offset_tolerance $sized_at]
        }
    }
    foreach corner {fast slow} {
        set low [tcl::mathfunc::min {*}$offsets($corner)]
        set high [tcl::mathfunc::max {*}$offsets($corner)]
        set largest [expr {max(abs($low), abs($high))}]
        result [expr {$largest <= $max_offset}] offset/$name/$corner \
            [format "%.1f to %.1f ps, mean %.1f, plan %.1f, limit %.0f" $low $high [mean $offsets($corner)] \
            [dict get $group offset_$corner] $max_offset]
    }
}

# Groups
# Every group against its planned latency, which is the mean latency of the
# registers of its clock, or of its reference clock, less the planned
# offset. A miss is the latency less the plan, so a late pin has a positive
# miss. An offset group passes or fails on its pins above, a report group on
# its mean here.
set db_name $db_file
if {[string first $::env(PROJECT_ROOT)/ $db_file] == 0} {
    set db_name [string range $db_file [string length $::env(PROJECT_ROOT)/] end]
}
proc figure {value} {
    set text [format %.1f $value]
    return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

file mkdir [file dirname $groups_file]
set groups_table [open $groups_file w]
puts $groups_table "# database $db_name"
puts $groups_table "# parasitics $parasitics"
puts $groups_table "# tolerance $offset_tolerance"
puts $groups_table [join {group clock reference mode corner pins register_mean offset_plan latency_plan \
    latency_mean latency_min latency_max offset_mean worst_miss pins_beyond result} \t]
table ""
table "Scheduled groups in ps: planned latency, latency of the group's pins, and the mean's miss"
table [format "%-19s %-8s %-6s %-6s %5s %7s %7s %7s %7s %7s %7s %6s" group clock mode corner pins plan mean min max miss worst beyond]
foreach group $skew_schedule {
    set name [dict get $group name]
    set domain [dict get $group clock]
    set mode [dict get $group mode]
    set reference [expr {[dict exists $group reference] ? [dict get $group reference] : $domain}]
    if {![info exists members($name)]} {
        if {$mode eq "report"} {
            result 0 pins/$name "its clock $domain is not one of the domains $clock_domains"
        }
        continue
    }
    set pins $members($name)
    if {$mode eq "report"} {
        result [expr {[llength $pins] == [dict get $group count]}] pins/$name \
            "[llength $pins] pins of $domain in the group, planned [dict get $group count]"
    }
    if {![llength $pins]} {
        continue
    }
    foreach corner {fast slow} {
        if {![info exists register_mean($reference,$corner)]} {
            result 0 plan/$name/$corner "no mean latency of $reference to plan from"
            continue
        }
        set offset_plan [dict get $group offset_$corner]
        set plan [expr {$register_mean($reference,$corner) - $offset_plan}]
        set values {}
        set worst 0.0
        set beyond 0
        foreach pin $pins {
            set miss [expr {$latency($pin,$corner) - $plan}]
            lappend values $latency($pin,$corner)
            if {abs($miss) > abs($worst)} {
                set worst $miss
            }
            if {abs($miss) > $offset_tolerance} {
                incr beyond
            }
        }
        set group_mean [mean $values]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean_miss [expr {$group_mean - $plan}]
        if {$mode eq "offset"} {
            set ok [expr {!$beyond}]
        } else {
            set ok [expr {abs($mean_miss) <= $offset_tolerance}]
            result $ok plan/$name/$corner \
                [format "mean %.1f ps at %s, plan %.1f from the %s mean, miss %+.1f, tolerance %.0f, pins %.1f to %.1f" \
                    $group_mean $corner $plan $reference $mean_miss $offset_tolerance $low $high]
        }
        table [format "%-19s %-8s %-6s %-6s %5d %7.1f %7.1f %7.1f %7.1f %+7.1f %+7.1f %6d" $name $domain $mode $corner \
            [llength $pins] $plan $group_mean $low $high $mean_miss $worst $beyond]
        puts $groups_table [join [list $name $domain $reference $mode $corner [llength $pins] \
            [figure $register_mean($reference,$corner)] [figure $offset_plan] [figure $plan] \
            [figure $group_mean] [figure $low] [figure $high] \
            [figure [expr {$register_mean($reference,$corner) - $group_mean}]] [figure $worst] $beyond \
            [expr {$ok ? "PASS" : "FAIL"}]] \t]
    }
}
close $groups_table
close $report

puts "clock_report: $failures failed, table in $table_file, groups in $groups_file"
exit [expr {$failures ? 1 : 0}]
