# Wire RC of a routed run: placement and global-route estimates against sign-off's SPEF

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "rc_correlation: $name is not set"
    }
    return $default
}

set project_dir [setting PROJECT_ROOT]
set results_dir [setting FLOW_BUILD]/results
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set source [setting RC_SOURCE]
set out_dir [setting RC_OUT]
file mkdir $out_dir

# Placement estimate as the stages set it (flow/common.tcl read_constraints)
set clock_layer M5

# Per-net R and C from a SPEF: {net {total_cap_fF resistance_ohm}}
# Backslashes in names go with the list parsing, so names match the database.
proc spef_net_rc {file} {
    set in [open $file]
    fconfigure $in -buffersize 4000000
    set names {}
    set found {}
    set section ""
    set cap_scale 1.0
    set res_scale 1.0
    set net ""
    while {[gets $in line] >= 0} {
        switch -glob -- $line {
            {\*D_NET *} {
                set id [lindex $line 1]
                set net [expr {[dict exists $names $id] ? [dict get $names $id] : [lindex $id 0]}]
                set cap [expr {[lindex $line 2] * $cap_scale}]
                set res 0.0
                set section net
            }
            {\*RES*} { set section res }
            {\*CONN*} - {\*CAP*} { set section net }
            {\*END*} {
                dict set found $net [list $cap [expr {$res * $res_scale}]]
                set section ""
            }
            {\*NAME_MAP*} { set section map }
            {\*PORTS*} - {\*POWER_NETS*} - {\*GROUND_NETS*} { set section "" }
            {\*C_UNIT *} {
                set cap_scale [expr {[lindex $line 1] * ([string toupper [lindex $line 2]] eq "PF" ? 1000.0 : 1.0)}]
            }
            {\*R_UNIT *} {
                set res_scale [expr {[lindex $line 1] * ([string toupper [lindex $line 2]] eq "KOHM" ? 1000.0 : 1.0)}]
            }
            default {
                if {$section eq "res"} {
                    if {[llength $line] >= 4} {
                        set res [expr {$res + [lindex $line 3]}]
                    }
                } elseif {$section eq "map" && [string index $line 0] eq "*"} {
                    dict set names [lindex $line 0] [lindex $line 1]
                }
            }
        }
    }
    close $in
    if {![dict size $found]} {
        error "rc_correlation: no nets read from $file"
    }
    return $found
}

proc read_table {file} {
    if {![file exists $file]} {
        error "rc_correlation: $file is missing"
    }
    set in [open $file]
    set header [split [gets $in] \t]
    set rows {}
    while {[gets $in line] >= 0} {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "rc_correlation: $file: unparsed line: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $in
    return $rows
}

# Comparison of earlier sessions
# Per-net wire C and R of each estimate against the extraction, by class and
# by the routed layer that carries most of the net, and the wire RC per um
# that brings the estimate to the extraction's totals.
if {$source eq "compare"} {
    set runs [setting RC_RUNS]
    set reference ""
    foreach run $runs {
        set info [lindex [read_table $run/session.tsv] 0]
        if {[dict get $info source] eq "spef"} {
            set reference $run
        }
    }
    if {$reference eq ""} {
        error "rc_correlation: RC_RUNS holds no spef session"
    }
    set extracted {}
    foreach row [read_table $reference/nets.tsv] {
        dict set extracted [dict get $row net] $row
    }
    set report [open $out_dir/compare_nets.tsv w]
    puts $report [join {estimate class layer nets est_cap_fF spef_cap_fF cap_ratio est_res_ohm spef_res_ohm res_ratio wire_r_kohm_um wire_c_ff_um} \t]
    foreach run $runs {
        if {$run eq $reference} continue
        set info [lindex [read_table $run/session.tsv] 0]
        array unset sums
        foreach row [read_table $run/nets.tsv] {
            set net [dict get $row net]
            if {![dict exists $extracted $net] || [dict get $row pins] < 2} continue
            set routed [dict get $extracted $net]
            foreach key [list [dict get $row class],all [dict get $row class],[dict get $routed layer]] {
                lappend sums($key) [list [dict get $row cap] [dict get $routed cap] [dict get $row res] [dict get $routed res]]
            }
        }
        foreach key [lsort [array names sums]] {
            lassign [split $key ,] class layer
            set est_cap 0.0
            set spef_cap 0.0
            set est_res 0.0
            set spef_res 0.0
            foreach entry $sums($key) {
                lassign $entry a b c d
                set est_cap [expr {$est_cap + $a}]
                set spef_cap [expr {$spef_cap + $b}]
                set est_res [expr {$est_res + $c}]
                set spef_res [expr {$spef_res + $d}]
            }
            set cap_ratio [expr {$est_cap > 0 ? $spef_cap / $est_cap : 0}]
            set res_ratio [expr {$est_res > 0 ? $spef_res / $est_res : 0}]
            lassign [dict get $info ${class}_wire] wire_r wire_c
            puts $report [join [list [dict get $info source] $class $layer [llength $sums($key)] \
                [format %.1f $est_cap] [format %.1f $spef_cap] [format %.4f $cap_ratio] \
                [format %.1f $est_res] [format %.1f $spef_res] [format %.4f $res_ratio] \
                [format %.5f [expr {$wire_r * $res_ratio}]] [format %.5f [expr {$wire_c * $cap_ratio}]]] \t]
        }
    }
    close $report
    puts [read [open $out_dir/compare_nets.tsv]]
    exit
}

# Libraries of one corner
# One corner per session, because generated and propagated clock latencies
# can mix corners when several are loaded.
set corner [setting RC_CORNER]
set mode [setting RC_MODE]
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach master {fakeram7_256x256 fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}

if {$source eq "global_route"} {
    set database [setting RC_DB $results_dir/5_1_global_route.odb]
} else {
    set database [setting RC_DB $results_dir/final.odb]
}
read_db $database
set block [ord::get_db_block]

# Clock nets
# Every net from a clock port down through buffers, inverters and clock
# gates, which is the set that the estimate gives the clock wire RC. The
# registers under core_clk_xbar make the crossbar group.
proc passes_clock {inst} {
    return [regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]
}
set clock_nets {}
set xbar_registers {}
set waiting {}
foreach port {core_clk pclk0 pclk1 pclk2 pclk3} {
    lappend waiting [list [[$block findBTerm $port] getNet] 0]
}
while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net under_xbar
    if {[dict exists $clock_nets [$net getName]]} continue
    if {[$net getName] eq "core_clk_xbar"} {
        set under_xbar 1
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_clock $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [list [$output getNet] $under_xbar]
                }
            }
        } elseif {$under_xbar} {
            dict set xbar_registers [$inst getName] 1
        }
    }
}
puts "Clock nets: [dict size $clock_nets], crossbar registers: [dict size $xbar_registers]"

# Parasitics
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_layer
# The platform's M5 and signal figures, for the per-um results
set clock_wire {0.0193005 0.171593}
set signal_wire {0.0323151 0.173323}
if {[info exists ::env(RC_CLOCK_WIRE)] && $::env(RC_CLOCK_WIRE) ne ""} {
    set clock_wire $::env(RC_CLOCK_WIRE)
    set_wire_rc -clock -resistance [lindex $clock_wire 0] -capacitance [lindex $clock_wire 1]
}
if {[info exists ::env(RC_SIGNAL_WIRE)] && $::env(RC_SIGNAL_WIRE) ne ""} {
    set signal_wire $::env(RC_SIGNAL_WIRE)
    set_wire_rc -signal -resistance [lindex $signal_wire 0] -capacitance [lindex $signal_wire 1]
}

set nets_wanted [expr {[setting RC_NETS 0] == 1}]
switch $source {
    placement {
        if {$nets_wanted} {
            estimate_parasitics -placement -spef_file $out_dir/estimate.spef
        } else {
            estimate_parasitics -placement
        }
    }
    global_route {
        # The database holds the global routes as guides, which the router
        # loads as its routes when the database is read.
        if {![grt::have_routes]} {
            error "rc_correlation: $database holds no global routes"
        }
        if {$nets_wanted} {
            estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
        } else {
            estimate_parasitics -global_routing
        }
    }
    spef {
        set spef_file [setting RC_SPEF]
        read_spef $spef_file
    }
    default {
        error "rc_correlation: unknown RC_SOURCE $source"
    }
}

# Constraints as sign-off reads them
# The SDC picks its reference registers from the arrivals, so the
# parasitics come first, and a SPEF is read again afterwards as sign-off
# does.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$source eq "spef"} {
    read_spef $spef_file
}
report_parasitic_annotation

set session [open $out_dir/session.tsv w]
puts $session [join {source corner mode database clock_wire signal_wire} \t]
puts $session [join [list $source $corner $mode $database $clock_wire $signal_wire] \t]
close $session

# Group mean arrivals
# The midpoint of the early and late rising arrival at each clock pin, as
# the SDC's reference register is chosen.
proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

if {$mode eq "func"} {
    set patterns {}
    foreach port {0 1 2 3} {
        foreach register {cell_data cell_info wr_index wr_lap wr_gray wr_full_gray} {
            lappend patterns fifo${port}_write u_fifo$port/$register*/CLK
        }
    }
    set groups {}
    set untimed 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set time [arrival $pin]
        if {$time eq ""} {
            incr untimed
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend groups [get_name $clock] $time
        }
        if {[dict exists $xbar_registers [$inst getName]]} {
            dict lappend groups xbar $time
        }
        foreach {group pattern} $patterns {
            if {[string match $pattern $name]} {
                dict lappend groups $group $time
                break
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
            set time [arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
            if {$time eq ""} {
                incr untimed
            } else {
                dict lappend groups sram $time
            }
        }
    }
    set table [open $out_dir/groups.tsv w]
    puts $table [join {group pins mean_ps min_ps max_ps} \t]
    foreach group {core_clk xbar fifo0_write fifo1_write fifo2_write fifo3_write pclk0 pclk1 pclk2 pclk3 sram} {
        if {![dict exists $groups $group]} {
            error "rc_correlation: group $group has no timed clock pin"
        }
        set times [dict get $groups $group]
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        puts $table [join [list $group [llength $times] [format %.2f $mean] \
            [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f [tcl::mathfunc::max {*}$times]]] \t]
    }
    close $table
    puts "Clock pins without an arrival: $untimed"
    puts [read [open $out_dir/groups.tsv]]
}

# Worst paths
# Each path is split into launch latency, data and capture latency, with
# data = arrival - launch latency (every clock rises at 0).
set side [expr {$corner eq "SS" ? "max" : "min"}]

# A name as the sign-off tables print it: a bus bit of a macro pin as it
# stands, and a register's brackets escaped
proc find_named_pin {name is_port} {
    if {$is_port} {
        return [get_ports -quiet $name]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

# A path end lives only until the next timing query, so each is read out
# whole before the launch clock pin is looked up.
proc path_fields {end} {
    set start_pin [[[$end path] start_path] pin]
    return [list [get_full_name [$end pin]] [get_full_name $start_pin] [$start_pin is_top_level_port] \
        [$end slack] [$end target_clk_delay] [$end data_arrival_time] [$end data_required_time]]
}

proc path_row {label fields side} {
    lassign $fields endpoint startpoint is_port slack capture arrival required
    set launch 0.0
    if {!$is_port} {
        foreach name {CLK clk rclk} {
            set pin [find_named_pin [file dirname $startpoint]/$name 0]
            if {$pin ne ""} {
                set launch [expr {[get_property $pin arrival_${side}_rise] * 1e-12}]
                break
            }
        }
    }
    return [join [list $label $endpoint $startpoint [ps $slack] [ps $launch] [ps $capture] \
        [ps [expr {$arrival - $launch}]] [ps $required] [ps $arrival]] \t]
}

set table [open $out_dir/paths.tsv w]
puts $table [join {set endpoint startpoint slack_ps launch_ps capture_ps data_ps required_ps arrival_ps signoff_ps} \t]
set ends [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set worst {}
foreach end $ends {
    lappend worst [path_fields $end]
}
foreach fields [lrange [lsort -real -index 3 $worst] 0 19] {
    puts $table [path_row own $fields $side]
}
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 2 > $out_dir/worst.rpt

# The sign-off run's own worst endpoints, timed under this source
if {[info exists ::env(RC_SIGNOFF)] && $::env(RC_SIGNOFF) ne ""} {
    set facts $::env(RC_SIGNOFF)/$mode/$corner/sta.tsv
    if {![file exists $facts]} {
        error "rc_correlation: $facts is missing"
    }
    set signoff {}
    set in [open $facts]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
            lappend signoff [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 3]]
        }
    }
    close $in
    if {![llength $signoff]} {
        error "rc_correlation: no $side slacks in $facts"
    }
    foreach entry [lrange [lsort -real -index 0 $signoff] 0 19] {
        lassign $entry slack name is_port
        set pin [find_named_pin $name $is_port]
        set found {}
        if {$pin ne ""} {
            set found [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set signoff_ps [format %.2f [expr {$slack * 1000}]]
        if {![llength $found]} {
            puts $table [join [list signoff $name - untimed - - - - - $signoff_ps] \t]
            continue
        }
        set fields [path_fields [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $found] 0]]
        puts $table "[path_row signoff $fields $side]\t$signoff_ps"
    }
}
close $table
puts [read [open $out_dir/paths.tsv]]
puts "Worst slack $side: [ps [sta::worst_slack_cmd $side]] ps"

# Per-net R and C
# The layer is the routed layer that carries most of the net's wire, read
# from the database's wires where it has them.
proc dominant_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths {}
    set last {}
    set layer ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_JUNCTION - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set last {}
                set layer [[$decoder getLayer] getName]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last]} {
                    dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) \
                        + abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set layer [[$decoder getLayer] getName]
            }
    }
    $decoder -delete
    set best -
    set most 0
    dict for {layer length} $lengths {
        if {$length > $most} {
            set best $layer
            set most $length
        }
    }
    return $best
}

if {$nets_wanted} {
    set spef_in [expr {$source eq "spef" ? $spef_file : "$out_dir/estimate.spef"}]
    set per_net [spef_net_rc $spef_in]
    set table [open $out_dir/nets.tsv w]
    puts $table [join {net class layer pins cap res} \t]
    set layers_read [expr {$source eq "spef"}]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $per_net $name]} continue
        lassign [dict get $per_net $name] cap res
        set class [expr {[dict exists $clock_nets $name] ? "clock" : "signal"}]
        set layer [expr {$layers_read ? [dominant_layer $net] : "-"}]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        puts $table [join [list $name $class $layer $pins [format %.4f $cap] [format %.3f $res]] \t]
    }
    close $table
    if {$source ne "spef"} {
        file delete $out_dir/estimate.spef
    }
}
