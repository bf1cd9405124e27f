Testbench and mutants on the RTL
================================

The self-checking testbench runs nine cases on the RTL through
``signoff run signoff/baikal_rpb.toml --only design,bench``. The first full
pass, at ``FIFO_DEPTH`` 8, stopped every run at power-on:

::

   BENCH FAIL at 22.332 ns: port 1: dllp_ready while dl_reset is high

``dllp_ready`` came straight from the hold logic, while ``dl_reset`` was
registered, so the DLLP input opened one port cycle before the link came up.
``dllp_ready`` is now a register that changes on the same edge as
``dl_reset``, and a DLLP is taken only while it is high.

The mutant check then stopped before its draw, because the bench failed on
the RTL as Yosys reads it:

::

   with no mutant on, run test=workload of baikal_rpb_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL at 51.180 ns: port 0: data of TLP id 3
   seq 0 beat 12 is 8dce9c7a..., expected c749ee2d...

Comparing the two simulations cycle by cycle showed the metadata writes of
bank 1 and bank 2 cells as zero in the Yosys view. ``cell_metadata`` wrote its
lane with a part-select at a variable offset on the left side, which Yosys
turns into a shift by a negative amount that reads back as zero. The lane is
now chosen with constant slices. The same fault would have reached the
synthesized netlist.

The first mutant draw left nine survivors, most of them in one sequencer
instance that only some cases reached. Every replay case now runs on all four
ports, and the bench adds the ignored-DLLP saturation, replays of cells held
over every bank and row, and a port reset against a TLP still in the enqueue
queue.

======================  ============  ============  =====================
Item                    Before        After         Bar
======================  ============  ============  =====================
bench runs passing      0 of 9        9 of 9        9 of 9
mutants, all modules    21 of 30      26 of 30      26 of 30
mutants, control        15 of 20      18 of 20      14 of 20
coverage, lines         not run       above 90%     90%
bench simulation time   4.8 s         10.3 s        40 s
======================  ============  ============  =====================

Four survivors of the all-module draw stay. Two change only a field of copy B
or a path that a one-cell TLP never takes, so no pin shows them. Two need a
port reset in the one core cycle between a one-cell TLP's enqueue and its move
into the ring, which the port reset sweep reaches on ports 1 to 3 but not on
port 0's clock phase.

The allocator change after the freeze (``doc/plan.rst``) moved the draw to
25 of 30. Its two new survivors in ``cell_allocator`` show at no pin under
the quota rule: ``taken_valid`` stuck at 1 rewrites only a free candidate's
count and ready bit, and one OR of the clear mask stuck at 0 leaves one free
cell out of its bank's map, where 257 spare cells remain. The port reset
sweep was then made stronger. The TLP in queue slot 1 also goes to a holder
port whose transmit stays off for the sweep, so a flush that reads slot 1
for slot 5 (survivor 21 of the earlier draw, ``rel_seq[2]`` stuck at 0)
frees a cell that the holder still has to send, and the holder then sends
another TLP's data out of order. Each step of the sweep also starts where a
core_clk edge falls 0.4 to 0.5 ns after a pclkN edge, so one more cycle of
delay moves the TLP by one core cycle on every port, port 0 included.

======================  ============  ============  =====================
Item                    Before        After         Bar
======================  ============  ============  =====================
mutants, all modules    25 of 30      26 of 30      26 of 30
mutants, control        18 of 20      18 of 20      14 of 20
coverage, lines         100%          100%          90%
coverage, branches      100%          100%          90%
bench simulation time   not timed     20.3 s        40 s
======================  ============  ============  =====================

Four survivors stay: the two of the allocator above, one in copy B of the
metadata, which clears one bit of a bank 2 cell's next pointer and shows
only with about 380 cells held at once, and ``cur_sent`` held after a
one-cell TLP (survivor 25), whose only effect is a second read of the head
cell that ends in the same cycle as the read it replaces.
