Baikal-RPB interface
====================

Baikal-RPB takes TLPs from the switch crossbar on a 512-bit write channel in
``core_clk`` and transmits them on four x4 ports, each in its own ``pclkN``.
This document gives every pin, packet format, register and rule that is
visible outside the block. A testbench written from it alone must be able to
check the block.

Conventions
-----------

All signals are active high unless the name ends in ``_n``. A bus is written
``[msb:lsb]``. Every input is sampled on the rising edge of the clock named
for it, and every output is driven from a register in that clock. "Cycle n"
means the core or port cycle that ends with rising edge n.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (period 0.941 ns).
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous at the pin. A two-flop synchronizer asserts
       the internal reset at the second ``core_clk`` edge after the pin
       falls, so registers take their reset values at the third edge, and
       releases it two edges after the pin rises.
   * - ``pclk0`` .. ``pclk3``
     - in
     - 1 each
     - Port clocks, 1.0 GHz, asynchronous to ``core_clk`` and to each other.
   * - ``pclk0_rst_n`` .. ``pclk3_rst_n``
     - in
     - 1 each
     - Port resets, asynchronous at the pin, synchronized into ``pclkN``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Driven low until chains are stitched.

Every reset pin must be held low for at least three cycles of its own clock.

Crossbar write channel (``core_clk``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``xbar_valid``
     - in
     - 1
     - A cell is presented. There is no ready: the crossbar sends only with
       credits in hand.
   * - ``xbar_sop``
     - in
     - 1
     - First cell of a TLP, or a configuration packet.
   * - ``xbar_mask``
     - in
     - 4
     - Destination port mask, read on the ``xbar_sop`` cell. Bit N is port N.
       An empty mask marks a configuration packet.
   * - ``xbar_len_dw``
     - in
     - 11
     - TLP length in DW (header, payload and digest), 1 to 2047, read on the
       ``xbar_sop`` cell.
   * - ``xbar_data``
     - in
     - 512
     - Cell data. TLP byte k of the cell is ``xbar_data[8k+7:8k]``.
   * - ``xbar_stop_req``
     - out
     - 1
     - The block is in reset or has not yet sent its starting credits. The
       crossbar must stop sending and clear every credit it holds for this
       block.
   * - ``xbar_stop_ack``
     - in
     - 1
     - The crossbar has stopped sending and cleared its credits. Held until
       ``xbar_stop_req`` falls.

A TLP of ``len`` DW occupies ``ceil(len / 16)`` cells. The crossbar sends them
on consecutive cycles with ``xbar_valid`` high, the first with ``xbar_sop``
high. The last cell holds ``len - 16 * (cells - 1)`` DW. Its unused bytes are
ignored. A TLP uses one cell credit of every port in its mask for each of its
cells, and one TLP credit of every port in its mask.

A configuration packet is one cell with ``xbar_sop`` high and an empty mask.
It uses the configuration credit. Its fields are:

.. list-table::
   :header-rows: 1

   * - Bits of ``xbar_data``
     - Field
   * - ``[7:0]``
     - Register byte address (a multiple of 4)
   * - ``[8]``
     - 1 for a write, 0 for a read
   * - ``[63:32]``
     - Write data

Other bits are ignored. The block accepts no cell while ``xbar_stop_req`` is
high: a cell presented then is discarded.

Completions (``core_clk``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``xbar_cpl_valid``
     - out
     - 1
     - One cycle per configuration packet. It also returns the configuration
       credit.
   * - ``xbar_cpl_error``
     - out
     - 1
     - The access was refused and changed nothing.
   * - ``xbar_cpl_data``
     - out
     - 32
     - Read data. Zero for writes and errors.

Completions come in the order of their packets, at most 8 cycles after the
packet is accepted. An access is refused for an unknown or unaligned
address, a write to a read-only register, a quota that breaks the quota rules
and a replay timeout below 16.

Credit channel (``core_clk``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``xbar_credit_valid``
     - out
     - 1
     - A credit message.
   * - ``xbar_credit_init``
     - out
     - 1
     - The count is an absolute value that replaces the crossbar's counter.
       Otherwise it is added to it.
   * - ``xbar_credit_kind``
     - out
     - 2
     - 0 cell credits, 1 TLP credits, 2 configuration credit, 3 reclaim
       request.
   * - ``xbar_credit_port``
     - out
     - 2
     - Destination port of cell and TLP credits and of a reclaim request. Zero
       for the configuration credit.
   * - ``xbar_credit_count``
     - out
     - 9
     - Number of credits, 0 to 256. Zero for a reclaim request.
   * - ``xbar_reclaim_valid``
     - in
     - 1
     - The crossbar answers a reclaim request.
   * - ``xbar_reclaim_port``
     - in
     - 2
     - Port of the answered request.
   * - ``xbar_reclaim_count``
     - in
     - 9
     - Unspent cell credits of that port that the crossbar gave back and took
       off its counter, 0 to 256.

At most one message is sent per cycle. The block adds up returns of one kind
and port while it waits to send them, so one message may carry many credits.
Messages of one kind and port are applied in the order sent. The order in
which different kinds and ports are served is free.

Starting values. After a core reset, ``xbar_stop_req`` stays high until
``xbar_stop_ack`` has been seen high with the core out of reset. From the
second cycle after that, the block sends nine messages with
``xbar_credit_init`` high, on consecutive cycles: cell credits of ports 0 to
3 (the quota of each port), TLP credits of ports 0 to 3 (8 each) and the
configuration credit (1). ``xbar_stop_req`` falls in the cycle after the last
of them, and the crossbar may send from the next cycle. For example, with
``xbar_stop_ack`` already high, and counting cycle n as the one that ends
with the nth ``core_clk`` edge after ``core_rst_n`` rises, the messages are in
cycles 5 to 13, ``xbar_stop_req`` falls in cycle 14 and the first cell is
accepted in cycle 15.

Reclaim. When a quota is lowered below the credits issued to its port, the
block sends a reclaim request for that port, and has at most one outstanding
for each port. The crossbar answers it once, with ``xbar_reclaim_valid``, and
gives back every unspent credit of that port that it holds at that moment. A
reclaim answer in a cycle in which ``xbar_stop_req`` is high is ignored.

Cell quotas and issued credits
------------------------------

Each port has a quota of cells (register ``QUOTA_N``). The block counts the
cell credits issued to each port: a credit counts from the moment it is sent
until it is held back or reclaimed. A cell credit spent on a stored cell
stays issued while that cell holds a reference of the port.

The quota rules are: a quota is at most 256, and the quotas add up to at most
511. A quota write that would break either rule is refused. Because at most
511 cells are ever in use, at least 257 are free, so at least two banks have a
free cell at every moment.

When a cell's reference of port N is dropped, its credit is returned to the
crossbar, or held back if port N has more credits issued than its quota. When
port N has fewer credits issued than its quota and all ports together have
fewer than 511, the block issues new credits to port N. A raised quota is
therefore granted as credits come back from other ports, and a lowered quota
takes effect through held-back returns and through a reclaim request.

Port transmit interface (``pclkN``)
-----------------------------------

One per port, prefix ``portN_``. A beat is 16 bytes.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``portN_tx_valid``
     - out
     - 1
     - A beat is presented.
   * - ``portN_tx_ready``
     - in
     - 1
     - The PHY takes the beat. A beat moves when valid and ready are both
       high.
   * - ``portN_tx_data``
     - out
     - 128
     - Beat data. TLP byte 16b+k of the TLP is ``tx_data[8k+7:8k]`` of beat b.
   * - ``portN_tx_sop``
     - out
     - 1
     - First beat of a TLP.
   * - ``portN_tx_eop``
     - out
     - 1
     - Last beat of a TLP.
   * - ``portN_tx_dw``
     - out
     - 2
     - Valid DW in the last beat, minus one. Meaningful with ``eop``.
   * - ``portN_tx_seq``
     - out
     - 12
     - Sequence number, held on every beat of the TLP.
   * - ``portN_tx_len``
     - out
     - 11
     - TLP length in DW, held on every beat of the TLP.
   * - ``portN_tx_replay``
     - out
     - 1
     - The TLP is a retransmission, held on every beat.
   * - ``portN_tx_lcrc``
     - out
     - 32
     - LCRC of the TLP. Meaningful with ``eop``.
   * - ``portN_tx_nullify``
     - out
     - 1
     - The TLP is nullified, and its LCRC is inverted. Meaningful with ``eop``.
   * - ``portN_dl_reset``
     - out
     - 1
     - Data link reset: the port's transmit side is down. The PHY must take
       the link down and, when the signal falls, bring it up with sequence
       numbers from 0.
   * - ``portN_retrain``
     - out
     - 1
     - One-cycle request to retrain the link, after a REPLAY_NUM rollover.

``portN_tx_valid`` may fall between beats of a TLP, and the data, sideband
and sop/eop must be held while valid is high and ready is low.

LCRC. The LCRC is the CRC-32 of IEEE 802.3 (polynomial 04C11DB7, bytes taken
least significant bit first, initial value FFFFFFFF, result reflected and
inverted) over the bytes ``{4'b0000, seq[11:8]}``, ``seq[7:0]`` and then the
TLP's ``4 * len`` bytes in order. ``portN_tx_lcrc`` is the 32-bit result as a
number. For the bytes ``31 32 33 34 35 36 37 38 39`` ("123456789") the result
is ``CBF43926``. The LCRC is computed afresh on every transmission.

DLLP input (``pclkN``)
----------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``portN_dllp_valid``
     - in
     - 1
     - An ACK or NAK DLLP arrived.
   * - ``portN_dllp_ready``
     - out
     - 1
     - The port takes the DLLP. Low while the port is down.
   * - ``portN_dllp_nak``
     - in
     - 1
     - 1 for NAK, 0 for ACK.
   * - ``portN_dllp_seq``
     - in
     - 12
     - AckNak_Seq_Num.

A DLLP moves when valid and ready are both high. The port keeps the latest
AckNak_Seq_Num and whether a NAK came since the last transfer to the core,
so DLLPs that arrive faster than the crossing are merged. A NAK is never
lost: it is reported with the latest sequence number.

Transmit rules
--------------

Order and sequence numbers. Each port transmits its TLPs in the order in
which they were accepted at the west edge. The first TLP after a port comes
up has sequence number 0, and each new TLP has the next number modulo 4096.
A multicast TLP is stored once and gets its own sequence number on each port.

Cut-through. A port may start a TLP as soon as its first cell is written. The
uncontended latency from the edge that accepts a cell to the edge that puts
its first beat on ``portN_tx_data`` is at most 12 cycles, core and port
cycles counted alike (at most 12,000 ps).

Rate. For TLPs of whole cells (a multiple of 16 DW), every port can send one
beat in every port cycle while its PHY is ready, and the block accepts one
cell in every core cycle. For other lengths, a port of ``beats`` beats in
``cells`` cells per TLP reaches at least ``1.0625 * beats / (4 * cells)`` of
full rate when all four ports are busy, and TLPs shorter than a cell run
below full rate because a FIFO entry holds one cell.

ACK and NAK. An AckNak_Seq_Num n acknowledges every unacknowledged TLP up to
and including n. A DLLP whose n is neither an unacknowledged TLP nor the
last acknowledged one is ignored and counted. A NAK also asks for a replay.

Replay timer. The timer runs while the port has unacknowledged TLPs. It
restarts when the last cell of a TLP is read into the port's FIFO, at most
``FIFO_DEPTH`` cells ahead of the TLP's last beat, and the timer is not
running, and when an ACK or NAK acknowledges at least one TLP. It stops when nothing is left
unacknowledged. When it reaches ``REPLAY_TIMEOUT`` core cycles, a replay
starts and the timer stops until the replay sends its first TLP. A new
``REPLAY_TIMEOUT`` applies from the timer's next restart.

Replay. The TLP in transmission is finished first, and cells already in the
port's FIFO are sent as they are. Then every unacknowledged
TLP is sent again, oldest first, with its own sequence number and with
``tx_replay`` high, and only then do new TLPs follow. A TLP that is
acknowledged during a replay before it is sent again is skipped. One that is
being sent again when its ACK comes is finished. A NAK or a timeout during a
replay restarts it: once the TLP in transmission has ended, the oldest
unacknowledged TLP is sent next. A replay counts in ``PORT_COUNT_N`` when it
starts. REPLAY_NUM counts replays since the last acknowledgement that
made progress, which sets it to 0. A replay that takes it from 3 to 0
(rollover) also pulses ``portN_retrain`` and counts in ``PORT_COUNT_N``.

Release. A TLP is released when it has been acknowledged and is not being
sent. A TLP counts as being sent until its last cell has been copied into the
port's FIFO, so its release can come before its eop beat leaves the port. Its
cells then drop this port's reference, and return this port's credits.

Resets
------

Core reset alone. Every TLP in the store is lost, and all four links go down.
``portN_dl_reset`` rises on every port. A TLP that is in transmission is ended
with one more beat with ``eop`` and ``nullify`` high (data zero, ``dw`` 3,
``tx_lcrc`` the inverse of the LCRC over every beat of the TLP, this one
included), and ``portN_dl_reset`` rises in the
cycle after that beat is taken. Both sides of every FIFO are cleared.
``xbar_stop_req`` is high from the reset until the starting credits have been
sent. ``portN_dl_reset`` falls when the core has left reset and both sides of
the port's FIFO are clear. Until then the port counts as down for the
crossbar channel (see Port reset alone). If the PHY holds ``tx_ready`` low,
the nullify beat waits and the port stays down. Quotas, timeout and enables
return to their reset values. A core reset that begins while the release of
the one before is on its way to a port can let ``portN_dl_reset`` fall for a
port cycle or two before it rises again.

Port reset alone. The port's transmit side resets at once: ``tx_valid`` falls
without ending the TLP, and ``portN_dl_reset`` and ``dllp_ready`` are held
(high and low) until the core has finished with the port. The core then
flushes the port: every TLP queued, unacknowledged or in transmission for
that port is released, after the TLP that is being written has ended. While
the port is down, the block leaves it out of the mask of every TLP that
arrives and returns that port's cell and TLP credits for it at once. A TLP
left with an empty mask is not stored. When the flush is done, the FIFO's
write side is cleared, and the release is synchronized into ``pclkN``. Only
then does the port's transmit side leave reset: ``portN_dl_reset`` falls,
``dllp_ready`` rises, and the first TLP has sequence number 0. No cell
written before the reset is sent after it. The port's quota is not granted
again: the credits come back only as the flush releases cells. A port reset
sets REPLAY_NUM to 0 and leaves ``PORT_COUNT_N`` unchanged.

First cycle after a reset. A cell presented in the first cycle after
``xbar_stop_req`` falls is accepted. A DLLP presented in the first port cycle
in which ``dllp_ready`` is high is taken.

Registers
---------

Configuration packets read and write 32-bit registers. Unused bits read 0,
and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x52504201
     - Block identifier and version.
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000010F
     - ``[3:0]`` port transmit enable, ``[8]`` replay timer enable. A port
       whose enable is 0 starts no TLP, new or replayed, and finishes the one
       it is sending.
   * - 0x08
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x00000800
     - ``[15:0]`` replay timeout in core cycles, 16 to 65535.
   * - 0x10 + 4N
     - ``QUOTA_N``
     - RW
     - 0x0000007F
     - ``[8:0]`` cell quota of port N, 0 to 256.
   * - 0x20 + 4N
     - ``PORT_STATUS_N``
     - RO
     - 0
     - ``[8:0]`` cell credits issued, ``[17:16]`` REPLAY_NUM, ``[24]`` port
       down.
   * - 0x30 + 4N
     - ``PORT_COUNT_N``
     - RO
     - 0
     - ``[15:0]`` replays started, ``[23:16]`` REPLAY_NUM rollovers,
       ``[31:24]`` ignored DLLPs. Each saturates.
   * - 0x40
     - ``FREE_CELLS``
     - RO
     - 768
     - ``[9:0]`` free cells.

A write takes effect in the cycle of its completion.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Cell write and cell read on one bank
     - The write goes to another bank. Under the quota rules another bank
       always has a free cell. If none had, the write would win and the read
       retry.
   * - Metadata write and read of one entry
     - The read returns the old entry. A next pointer is used only if its
       entry was written at least one cycle earlier, otherwise it is taken
       from the write port's progress.
   * - Ring read and enqueue write
     - The read goes first. The write waits in the enqueue queue.
   * - Free walk and allocator on the free map
     - Both take effect. A cell freed in a cycle can be allocated from the
       third cycle after it.
   * - Configuration and data
     - A read counts every TLP accepted before it and none after it. A write
       takes effect in the cycle of its completion, so a TLP accepted before
       then may still start on a port whose enable the write clears.
   * - Quota write and credit return
     - A return in the cycle of the write's completion is judged against the
       old quota.
   * - ACK and replay of one TLP
     - See Replay: finished if being sent, skipped if not yet sent.
   * - Core reset and crossbar channel
     - Nothing is accepted while ``xbar_stop_req`` is high. Credits restart
       from absolute values.
   * - Core reset and port interfaces
     - See Resets: nullified TLP, ``portN_dl_reset``, FIFOs cleared.
   * - Port reset and crossbar channel
     - The port is left out of masks, and its credits are returned at once.
   * - Port reset and DLLP input
     - ``dllp_ready`` is low until the release reaches ``pclkN``. A DLLP
       taken before the reset is discarded.
   * - Port reset and a TLP that arrives
     - A TLP whose first cell is accepted while ``PORT_STATUS_N`` shows the
       port down is not sent to that port. One accepted earlier is stored
       whole and released by the flush.
   * - Port reset and the TLP being written
     - The TLP is stored whole, and the flush releases it after its last
       cell.
