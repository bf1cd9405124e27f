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

# Every port but the resets, 30% of the period outside
set outside [at_mean_arrival test_clk]
set reset_pins [get_ports {core_rst_n pclk0_rst_n pclk1_rst_n pclk2_rst_n pclk3_rst_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $reset_pins $port] < 0} {
        lappend inputs $port
    }
}
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous resets
# Each reset pin feeds only the first stage of its own synchronizer, as in
# func: the input delay of 0 only gives the path a start, and the bound is
# that of a crossing, without a hold check.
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
