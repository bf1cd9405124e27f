Design review
=============

The architecture plan ("Baikal-RPB architecture plan") was reviewed before
design work began. Every finding was shown with a concrete failing case and
checked against the plan, and the plan was changed where a fix is given. No
requirement was eased. Each finding names the bench run or flow run that
covers it. The bench runs are listed in
"Baikal-RPB design plan", section Verification plan, and flow runs are named
by stage until their records exist.

Findings of the architecture review
-----------------------------------

+-----+----------+------------------------------------+------------------------------------+--------------------+
| ID  | Severity | Failing case                       | Fix                                | Covered by         |
+=====+==========+====================================+====================================+====================+
| R1  | serious  | Four ports of 272-byte TLPs (5     | None in the design, because one    | bench runs         |
|     |          | cells, 17 beats) need 1.18 cell    | read per core cycle and 64-byte    | workload and       |
|     |          | reads per ns against 1.0625, so no | cells are fixed. The rate is       | rate272            |
|     |          | port reaches full rate.            | specified for whole-cell TLPs,     |                    |
|     |          |                                    | with the bound 1.0625 x beats / (4 |                    |
|     |          |                                    | x cells) otherwise (903 permille   |                    |
|     |          |                                    | here).                             |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R2  | serious  | A 2-cell TLP to a port with a full | Readiness per entry, a one-entry   | pipeline model,    |
|     |          | FIFO ends with both metadata       | holding register, and a next       | bench run metadata |
|     |          | entries due in one copy-A macro.   | pointer taken from metadata only   |                    |
|     |          | The second slips a cycle, the      | if written a cycle earlier, else   |                    |
|     |          | sequencer reads the old entry as   | from the write port's progress.    |                    |
|     |          | it is written, and sends another   |                                    |                    |
|     |          | TLP's cell with a good LCRC.       |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R3  | serious  | 40 single-cell TLPs to one idle    | An 8-entry enqueue queue per port, | bench run rate272  |
|     |          | port on consecutive cycles need 40 | ring reads first, 8 TLP credits    | (one-port burst)   |
|     |          | ring writes while the port needs   | per port so that the queue cannot  |                    |
|     |          | ring reads. If writes win the port | overflow, and descriptors taken    |                    |
|     |          | idles, and if reads win enqueues   | from the queue when the ring is    |                    |
|     |          | are lost.                          | behind.                            |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R4  | serious  | A core reset cleared the data link | A core reset takes every link down | bench run          |
|     |          | state of links that stayed up. The | with ``portN_dl_reset``, ends a    | core_reset         |
|     |          | next TLP went out as sequence 0    | cut-off TLP with a nullify beat,   |                    |
|     |          | and was dropped as a duplicate,    | clears both FIFO sides through a   |                    |
|     |          | stale FIFO cells could go out with | handshake and restarts the credits |                    |
|     |          | a good LCRC, and the crossbar kept | from absolute values.              |                    |
|     |          | its old credits.                   |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R5  | serious  | A port holding 180 cells is reset. | The sequencer flushes its TLPs     | bench run          |
|     |          | Clearing its ring loses the record | through the free walk before its   | port_reset         |
|     |          | of what to release, so 180 cells   | pointers clear. While the port is  |                    |
|     |          | and credits leak, and granting the | down it is left out of masks and   |                    |
|     |          | quota again would give the         | its credits go back at once. The   |                    |
|     |          | crossbar twice the port's share.   | quota is not granted again.        |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R6  | serious  | Port 0 is lowered from 256 to 128  | Issued credits are counted per     | bench run quota    |
|     |          | and port 1 raised from 128 to 256  | port. A lowered quota holds back   |                    |
|     |          | while port 0 still holds 256       | returns, and new credits are       |                    |
|     |          | credits, so 896 credits stand      | issued only within the port's      |                    |
|     |          | against 768 cells.                 | quota and the total (511 since     |                    |
|     |          |                                    | S1).                               |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R7  | serious  | A configuration packet in the      | One configuration credit, granted  | first-cycle cases  |
|     |          | first cycle after a core reset     | only out of reset with the         | of bench runs      |
|     |          | reached a write port still in      | starting credits, and              | core_reset and     |
|     |          | reset and was dropped, so the      | ``dllp_ready`` raised only after   | port_reset         |
|     |          | configuration master waited for    | the release has reached ``pclkN``. |                    |
|     |          | ever. A NAK in the first port      |                                    |                    |
|     |          | cycle after a port reset was       |                                    |                    |
|     |          | applied or lost depending on which |                                    |                    |
|     |          | synchronizer won.                  |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R8  | serious  | Only M6 crosses a fakeram from     | All banks mirrored with pins east  | run ci-3, global   |
|     |          | west to east. With the read mux    | and an AND-OR read mux with one    | route (congestion  |
|     |          | east of bank 2, 1,536 nets crossed | stage per bank channel, so no      | and M6 use over    |
|     |          | bank 2.                            | macro row carries more than 512    | the banks)         |
|     |          |                                    | bus nets (about 40% of its M6      |                    |
|     |          |                                    | tracks).                           |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R9  | serious  | The outline was sized with         | Utilization counted after the      | floorplan check in |
|     |          | non-scan flops. ``SDFHx1`` is      | scan-flop swap, core about 58,400  | CI                 |
|     |          | 0.3645 um2, not 0.29, which adds   | um2 (324 by 180 um).               |                    |
|     |          | about 1,700 um2 and starts the     |                                    |                    |
|     |          | core at 55%, not 52%.              |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R10 | minor    | One-beat TLPs to one port refill   | None, because an entry holds one   | bench run rate272  |
|     |          | eight entries in about 9.6 ns      | cell. The bound for TLPs shorter   | (one-beat TLPs)    |
|     |          | against 8 ns of port time, so the  | than a cell is specified.          |                    |
|     |          | port idles.                        |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R11 | minor    | A 50 ps SRAM clock offset built    | The offset is sized at FF (about   | first clock tree   |
|     |          | from buffers at SS is about 30 ps  | 50 ps there, 80 ps at SS), and the | run, skew table at |
|     |          | at FF, where the 55 ps SRAM hold   | skew table gives both.             | SS and FF          |
|     |          | needs it.                          |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| R12 | minor    | The middle of the north edge lies  | ``core_clk`` and ``core_rst_n``    | first floorplan,   |
|     |          | over bank 2's high macro, so the   | enter over the channel east of     | floorplan check in |
|     |          | clock root and reset synchronizers | bank 2.                            | CI                 |
|     |          | cannot sit near their pins.        |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+

Cases found in the design plan
------------------------------

Four further cases came from working the design plan through resets and
quota changes. Each led to a rule that now stands in the plan and in
"Baikal-RPB interface".

+-----+----------+------------------------------------+------------------------------------+--------------------+
| ID  | Severity | Failing case                       | Fix                                | Covered by         |
+=====+==========+====================================+====================================+====================+
| S1  | serious  | With quotas adding up to 768,      | Quotas and issued credits capped   | bench run banks,   |
|     |          | every free cell can end up in one  | at 511 in total, so at least 257   | pipeline model     |
|     |          | bank. Every write then goes there, | cells are free and at least two    |                    |
|     |          | a read of that bank loses to the   | banks have one.                    |                    |
|     |          | write, and the ports reading it    |                                    |                    |
|     |          | stall for as long as the crossbar  |                                    |                    |
|     |          | writes.                            |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| S2  | serious  | After a core reset alone the       | ``xbar_stop_req`` and              | bench run          |
|     |          | crossbar still held its old        | ``xbar_stop_ack`` stop the         | core_reset         |
|     |          | credits and kept sending, while    | crossbar and clear its credits,    |                    |
|     |          | the block granted every quota      | and starting credits sent with     |                    |
|     |          | again, so the store could          | ``xbar_credit_init`` replace its   |                    |
|     |          | overflow.                          | counters.                          |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| S3  | serious  | After a short port reset the FIFO  | ``tx_port`` and the FIFO read      | bench run          |
|     |          | still held cells written before    | pointer are held until the flush   | port_reset         |
|     |          | the core saw the port down, and    | is done, the write pointer is      |                    |
|     |          | sent them on the new link.         | cleared and the release has been   |                    |
|     |          |                                    | synchronized into ``pclkN``.       |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| S4  | serious  | A quota is moved from an idle port | A quota write that leaves a port   | bench run quota    |
|     |          | to a busy one. The idle port       | above its quota sends a reclaim    |                    |
|     |          | returns nothing, so no return is   | request, and the answer takes the  |                    |
|     |          | held back and the busy port never  | unspent credits off that port's    |                    |
|     |          | gets the quota.                    | count.                             |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+

Cases found in the layout
-------------------------

Three findings of the sign-off run on ``route-5`` changed the floorplan or
the clocking that the architecture plan set out.

+-----+----------+------------------------------------+------------------------------------+--------------------+
| ID  | Severity | Failing case                       | Fix                                | Covered by         |
+=====+==========+====================================+====================================+====================+
| L1  | serious  | In shift mode one test clock       | A buffer chain at each ``pclkN``   | run route-6,       |
|     |          | drives all five trees, and the     | root brings the port tree's mean   | shift-mode timing  |
|     |          | port budgets count from its mean.  | to the ``core_clk`` mean at SS. In | in sign-off        |
|     |          | The port trees are 200 ps shorter  | func each port budget counts from  |                    |
|     |          | than ``core_clk``'s, so 772 of 838 | its own clock's mean, so only      |                    |
|     |          | outputs missed output hold by up   | clock power changes.               |                    |
|     |          | to 77 ps.                          |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| L2  | serious  | The crossbar data pins at the rows | The pins keep their order but are  | run route-6,       |
|     |          | of the bank SRAMs' data pins stood | spread over the height of their    | routing in         |
|     |          | three M4 tracks apart, and the     | half, about seven tracks apart.    | sign-off           |
|     |          | router left 367 markers within 30  |                                    |                    |
|     |          | um of them.                        |                                    |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
| L3  | minor    | The west strip lies farthest from  | The registers west of bank 0, the  | run route-6, port  |
|     |          | the clock root, and its crossbar   | crossbar port registers there      | skew in sign-off,  |
|     |          | port registers came 25 to 60 ps    | among them, get a tree of their    | clock report       |
|     |          | after the ``core_clk`` mean,       | own, tied to the ``core_clk`` tree |                    |
|     |          | against a 47 ps port budget.       | where its mean lands on the        |                    |
|     |          |                                    | domain's mean.                     |                    |
+-----+----------+------------------------------------+------------------------------------+--------------------+
