# Clock domains, tree limits and the skew schedule, read by the clock report and the tree stage

set clock_domains {core_clk pclk0 pclk1 pclk2 pclk3}

# Limits (ps)
set max_insertion 350.0
set max_skew 80.0
set max_offset 120.0
set offset_tolerance 15.0

# Scheduled offsets
# An offset is how far ahead of the mean register latency of its clock the
# group's pins are clocked, at each corner. A group is built from buffers, so
# its offset grows with the corner's cell delay. It is sized at the corner
# named in sized_at, and the routed latency is held to its plan within the
# tolerance at both corners.
set skew_schedule {
    {
        name sram_with_registers
        clock core_clk
        pins {*/u_macro/clk */u_macro/wclk */u_macro/rclk}
        count 18
        sized_at fast
        offset_fast 0.0
        offset_slow 0.0
        reason "SRAM clock pins with the registers: the bank address pins end the worst setup paths, which an early SRAM clock would shorten by 80 ps at SS, and the SRAM input hold is left to hold repair"
    }
}
