# Flow settings by stage, read by the stages and by the floorplan check

# Floorplan
# The core outline is fixed at the RTL freeze, at 1.8 to 1 and 52% starting
# utilization of the frozen netlist, and the stage no longer derives it.
set core_utilization 0.52
set core_aspect 1.8
set core_width 348.948
set core_height 192.240
set core_margin 2.16
set scan_flop_master SDFHx1_ASAP7_75t_L
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macros
set macro_halo 2.0
set west_strip 30.0
# Bank channels take 3 um each from the east region, whose north and south
# rows stayed half empty, for the SRAM pins, the read mux and the allocator
# (runs/route.rst)
set channel_width 25.0
set column_gap 4.0
set min_channel 20.0
set min_band 8.0
set short_row 14.0
set bank_orientation MY
set metadata_orientation R0
set ring_orientation MY

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16
set synchronizer_modules {sync_cell reset_sync}

# Placement
set place_density 0.60
# Padding in sites on each side of a cell: in global placement, and in every
# legalization from then on, so that neighbouring cells' pins leave the
# router room for its M2 end-of-line keep-out (runs/route.rst)
set cell_pad_global 2
set cell_pad_detail 1
# One in ten of the AND-OR and OR-AND cells with five or six inputs stood
# beside a router marker in the east region after detailed routing, against
# one in a hundred of the other cells (route-5), so they get two sites a side.
set cell_pad_wide 2
set wide_pin_masters {AO221x1_ASAP7_75t_* AO221x2_ASAP7_75t_* AO32x1_ASAP7_75t_* AO32x2_ASAP7_75t_* \
    OA33x2_ASAP7_75t_* OA222x2_ASAP7_75t_* AO222x2_ASAP7_75t_* AO33x2_ASAP7_75t_*}
# RVT is left to the Vt stage, which swaps it in for hold on its own terms
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_pin_layer M9
