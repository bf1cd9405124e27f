include = "signoff/baikal_rpb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after global placement"

# Registers that synthesis merged
[[retimed]]
registers = ["drop_cell[8]", "u_free_walk.read_bank[1]", "u_free_walk.read_macro"]
reason = "the free walk registers the bank and macro of its current cell twice, in read_bank and read_macro and in drop_cell, and synthesis keeps one register of each equal pair"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.core_hold", "u_fifo*.down_ack", "u_fifo*.down_request", "u_fifo*.held", "u_fifo*.rd_gray", "u_fifo*.wr_gray", "u_port*.dllp_acknowledge", "u_port*.dllp_request", "u_port*.retrain_request", "u_port*.retrain_seen"]
reason = "FIFO Gray pointers, and the levels of the four-phase handshakes for port hold and release, DLLP transfer and retrain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pclk*_rst_n"]
to = ["u_core_rsync.u_sync.stage*", "u_p*_rsync.u_sync.stage*"]
reason = "asynchronous reset pins, each released through the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.cell_data", "u_fifo*.cell_info"]
reason = "FIFO entries are written in core_clk and read in pclkN only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_port*.hold_seq", "u_port*.hold_nak"]
to = ["u_port*.ack_seq", "u_port*.ack_nak"]
reason = "the DLLP's sequence number and kind are held from the request until its acknowledge, and core_clk takes them when the synchronized request rises"
