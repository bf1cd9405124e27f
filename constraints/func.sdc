# Baikal-RPB functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach port {0 1 2 3} {
    create_clock -name pclk$port -period 1000 [get_ports pclk$port]
    set_clock_uncertainty -setup 30 [get_clocks pclk$port]
    set_clock_uncertainty -hold 8 [get_clocks pclk$port]
}

# Scan enable is held low outside shift
set_case_analysis 0 [get_ports scan_en]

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

# West edge, crossbar channel
set outside [at_mean_arrival core_clk]
set xbar_inputs [get_ports -filter "direction == input" xbar_*]
set xbar_outputs [get_ports -filter "direction == output" xbar_*]
set_input_delay {*}$outside -max 423 $xbar_inputs
set_input_delay {*}$outside -min 0 $xbar_inputs
set_output_delay {*}$outside -max 470 $xbar_outputs
set_output_delay {*}$outside -min 0 $xbar_outputs

# Scan ports, 30% of the period outside. Chains 0 to 11 shift in core_clk and
# chain 12 + N in pclkN, so that no chain crosses a domain.
set scan_inputs [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend scan_inputs [get_ports scan_in[$chain]]
    lappend scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$outside -max 283 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 283 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# East edge, one slice per port
foreach port {0 1 2 3} {
    set outside [at_mean_arrival pclk$port]
    set inputs [get_ports -filter "direction == input" port${port}_*]
    set outputs [get_ports -filter "direction == output" port${port}_*]
    set_input_delay {*}$outside -max 400 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 400 $outputs
    set_output_delay {*}$outside -min 0 $outputs
    set chain [expr {12 + $port}]
    set_input_delay {*}$outside -max 300 [get_ports scan_in[$chain]]
    set_input_delay {*}$outside -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside -max 300 [get_ports scan_out[$chain]]
    set_output_delay {*}$outside -min 0 [get_ports scan_out[$chain]]
}

# Clock-domain crossings
# Every core_clk to pclkN path is a Gray pointer, a handshake or FIFO storage
# read behind a synchronized pointer, so only its delay is bounded, to one
# core period, and it keeps no hold check.
foreach port {0 1 2 3} {
    set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk$port]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk$port]
    set_max_delay 940 -ignore_clock_latency -from [get_clocks pclk$port] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks pclk$port] -to [get_clocks core_clk]
}

# Asynchronous resets
# Each reset pin feeds only the first stage of its own synchronizer. The input
# delay of 0 only gives the path a start, and the bound is that of a crossing,
# without a hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach port {0 1 2 3} {
    set_input_delay 0 -clock pclk$port [get_ports pclk${port}_rst_n]
}
set reset_pins [get_ports {core_rst_n pclk0_rst_n pclk1_rst_n pclk2_rst_n pclk3_rst_n}]
set_max_delay 940 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
