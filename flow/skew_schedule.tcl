# Clock domains, tree limits and the skew schedule, read by the clock report and the tree stage

set clock_domains {core_clk pclk0 pclk1 pclk2 pclk3}

# Limits (ps)
set max_insertion 350.0
set max_skew 80.0
set max_offset 120.0
set offset_tolerance 15.0

# Scheduled groups
# An offset is how far ahead of the mean register latency of its clock the
# group's pins are clocked, at each corner. The planned latency is that mean
# less the offset.
#
# An offset group is taken out of its domain's skew, and each of its pins is
# held to the plan within the tolerance at both corners. Its offset is built
# from buffers, so it grows with the corner's cell delay, and it is sized at
# the corner named in sized_at. A report group stays in its domain's skew and
# insertion, and only its mean latency is held to the plan.
#
# A group's pins are the clock pins that match pins. With input_ports or
# output_ports, it also takes the registers of its clock whose D pin is fed
# from those ports, or whose Q or QN drives them, through buffers and
# inverters only. With reference, the plan counts from the mean of that
# clock's registers instead of its own. The tree stage reads only the offset
# group of the SRAM clock pins.
set skew_schedule {
    {
        name sram_with_registers
        clock core_clk
        mode offset
        pins {*/u_macro/clk */u_macro/wclk */u_macro/rclk}
        count 18
        sized_at fast
        offset_fast 0.0
        offset_slow 0.0
        reason "SRAM clock pins with the registers: the bank address pins end the worst setup paths, which an early SRAM clock would shorten by 80 ps at SS, and the SRAM input hold is left to hold repair"
    }
    {
        name xbar_inputs
        clock core_clk
        mode report
        pins {}
        input_ports {xbar_*}
        count 539
        offset_fast 0.0
        offset_slow 0.0
        reason "The crossbar input budget (423 ps) counts from the mean core_clk latency, so these registers are planned at the mean."
    }
    {
        name xbar_outputs
        clock core_clk
        mode report
        pins {}
        output_ports {xbar_*}
        count 50
        offset_fast 0.0
        offset_slow 0.0
        reason "The crossbar output budget (470 ps) counts from the mean core_clk latency, so these registers are planned at the mean."
    }
}

# FIFO write sides
# The storage of each entry, behind its clock gate, and the write pointer.
# The handshake, wr_ready and the synchronizers stay with the other registers.
foreach port {0 1 2 3} {
    set write_side {}
    foreach register {cell_data cell_info wr_index wr_lap wr_gray wr_full_gray} {
        lappend write_side u_fifo$port/$register*/CLK
    }
    lappend skew_schedule [dict create \
        name fifo${port}_write \
        clock core_clk \
        mode report \
        pins $write_side \
        count 3264 \
        offset_fast 0.0 \
        offset_slow 0.0 \
        reason "The core writes the cell and the pointer, so the write side is planned at the mean core_clk latency. The crossing into pclk$port is bounded without clock latency and gains nothing from an offset."]
}

# Port registers, east edge
foreach port {0 1 2 3} {
    lappend skew_schedule [dict create \
        name port${port}_registers \
        clock pclk$port \
        mode report \
        pins {} \
        input_ports port${port}_* \
        output_ports port${port}_* \
        count 193 \
        offset_fast 0.0 \
        offset_slow 0.0 \
        reason "The port $port budgets (400 ps) count from the mean pclk$port latency, so these registers are planned at the mean."]
}

# Port tree roots
# The tree stage puts a buffer chain at each pclkN root, sized at SS, so the
# group is the whole port tree against the core_clk mean.
foreach port {0 1 2 3} {
    lappend skew_schedule [dict create \
        name pclk${port}_root \
        clock pclk$port \
        mode report \
        pins * \
        reference core_clk \
        count 460 \
        offset_fast 0.0 \
        offset_slow 0.0 \
        reason "Shift-mode hold. One test clock drives all five trees, and the port budgets count from its mean, so the pclk$port tree is delayed at its root to the core_clk mean."]
}
