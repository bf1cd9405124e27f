# Baikal-RPB scan shift mode (ps, fF)

# Clock
# The tester clock is muxed ahead of the block onto every clock input, so it
# is one clock on five pins and arrives in phase.
create_clock -name test_clk -period 10000 [get_ports {core_clk pclk0 pclk1 pclk2 pclk3}]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Scan enable is held high while shifting
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the OCV of the kit's
# cells. Their setup and hold checks both grow by 10%, which is why the early
# check derate is above one.
foreach master {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$master]
}

# Neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# The test clock enters on each domain's own clock pin, so each port's
# budget counts from the registers of that pin's tree, as in func: the
# crossbar ports, scan_en and chains 0 to 11 from core_clk's, and port N's
# pins and chain 12 + N from pclkN's. The reference is the register nearest
# that tree's mean arrival, picked as at_mean_arrival picks it for a whole
# clock; before the tree the clock alone is named.
proc tree_reference {clock_port} {
    if {![info exists ::tree_measure]} {
        set ::tree_measure [::clock_arrival::measure test_clk]
    }
    lassign $::tree_measure name pins means
    if {![dict size $means]} {
        return [list -clock test_clk]
    }
    # A register's tree is the clock port behind the driver of its clock
    # net, found once for each net
    set members {}
    set sums {}
    set port_of {}
    dict for {pin corners} $pins {
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {![dict exists $port_of $net_name]} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver]} {
                set sources [get_full_name [get_fanin -to $driver -startpoints_only -flat]]
            } else {
                set sources [get_full_name [get_ports -quiet -of_objects $net]]
            }
            dict set port_of $net_name $sources
        }
        if {$clock_port ni [dict get $port_of $net_name]} {
            continue
        }
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising test_clk]} {
            continue
        }
        lappend members $pin [dict get $rising test_clk]
        dict for {corner time} [dict get $rising test_clk] {
            dict lappend sums $corner $time
        }
    }
    if {![llength $members]} {
        error "tree_reference: no register is clocked from $clock_port"
    }
    set tree_means [dict map {corner values} $sums {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
    set ranked {}
    foreach {pin corners} $members {
        set off 0
        dict for {corner time} $corners {
            set off [expr {max($off, abs($time - [dict get $tree_means $corner]))}]
        }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [list -clock test_clk -reference_pin $pin]
}

# West edge, scan_en and chains 0 to 11: 30% of the period outside
unset -nocomplain ::tree_measure
set outside [tree_reference core_clk]
set west_inputs [get_ports -filter "direction == input" xbar_*]
set west_outputs [get_ports -filter "direction == output" xbar_*]
lappend west_inputs [get_ports scan_en]
for {set chain 0} {$chain < 12} {incr chain} {
    lappend west_inputs [get_ports scan_in[$chain]]
    lappend west_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 3000 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 3000 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# East edge: each port's pins and chain 12 + N
foreach port {0 1 2 3} {
    set outside [tree_reference pclk$port]
    set chain [expr {12 + $port}]
    set inputs [get_ports -filter "direction == input" port${port}_*]
    set outputs [get_ports -filter "direction == output" port${port}_*]
    lappend inputs [get_ports scan_in[$chain]]
    lappend outputs [get_ports scan_out[$chain]]
    set_input_delay {*}$outside -max 3000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 3000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# Asynchronous resets
# Each reset pin feeds only the first stage of its own synchronizer, as in
# func: the input delay of 0 only gives the path a start, and the bound is
# that of a crossing, without a hold check.
set reset_pins [get_ports {core_rst_n pclk0_rst_n pclk1_rst_n pclk2_rst_n pclk3_rst_n}]
set_input_delay 0 -clock test_clk $reset_pins
set_max_delay 940 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings
# These paths cross between trees that func keeps asynchronous; while
# shifting, one test clock drives all of them, and the port trees are the
# shorter, so a port-to-core crossing reads as a hold miss. The endpoints
# are the synchronizer first stages, which are not scan flops and are on no
# chain (the floorplan and scan check and the crossings check both hold to
# that), and the D pins of the core_clk scan flops ack_seq and ack_nak, which
# take a value only behind a synchronized request (the qualified crossing).
# While scan_en is 1 every scan flop loads SI, since the kit's Liberty gives
# SDFH the next state SI when SE is 1, so no value captured at these
# endpoints is shifted out and their hold check has no meaning in this mode.
# They keep the bound of a crossing, as in func.
set crossing_ends [get_pins {
    u_fifo*/u_*_sync/stage1*/D
    u_port*/u_*_sync/stage1*/D
    u_port*/ack_seq*/D
    u_port*/ack_nak*/D
}]

# Crossing bound kept, hold check dropped while shifting
set_max_delay 940 -ignore_clock_latency -to $crossing_ends
set_false_path -hold -to $crossing_ends
