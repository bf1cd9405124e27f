First synthesis and FIFO depth
==============================

The first synthesis of the whole RTL (OpenROAD-flow-scripts, ASAP7 WC,
LVT with SLVT allowed, DFFHQx4 barred, ``-noabc``, hierarchy kept for
counting) gave these cells at the planned ``FIFO_DEPTH`` of 8:

=================  =========  ========  ===================
Module             Cells      Flops     Planned cells
=================  =========  ========  ===================
tx_fifo x4         55,092     17,444    31,600
cell_allocator     20,532     2,343     7,000
port_sequencer x4  15,187     1,736     3,200
tx_port x4         14,142     1,732     6,200
cell_metadata      5,982      800       1,700 (with others)
config_regs        4,963      509       2,000 (with others)
bank_arbiter       1,884      517       2,000
rest               1,908      755
total              119,806    25,836    about 53,700
=================  =========  ========  ===================

Every flop of the kit has only a QN output, so each register costs an
inverter as well, and the 768 two-bit reference counts of the allocator each
need a three-way write select. The default ABC script instead of ``-noabc``
changed the total by under 1% (104,183 against 104,888 at depth 6).

Each FIFO entry costs about 7,500 cells over the four ports, so no allowed
depth comes near the planned 50,000 cells, and ``FIFO_DEPTH`` is set to the
smallest allowed value, 6. The bench still gives 1000 permille on every port
at that depth. The cell count stays within the limit of 1.5 times the
specification's 100,000-cell ceiling that the size check applies.

=========================================  ==========  =========
Run                                        FIFO_DEPTH  Cells
=========================================  ==========  =========
first synthesis                            8           119,806
same RTL                                   6           104,888
same RTL, default ABC script               6           104,183
commit 6709fe4 (CI rehearsal)              6           89,512
=========================================  ==========  =========

The last row includes the timing changes to the allocator and the
registered ``wr_ready``. Its allocator and sequencers are as large as before.
The FIFOs fell from 40,156 to 25,019 cells: the later netlist maps the beat
mux to wide AND-OR cells (OA22, OA222), where the first used NAND2, OA211 and
5,344 inverters. The cause of that change in mapping was not traced.
