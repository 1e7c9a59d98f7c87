.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and behaviour seen from outside
.. ----------------------------------------------------------------------------

==============================
Torrens-VOQ Interface
==============================

1 Overview
==========

Torrens-VOQ buffers the cells of four ingress ports in 256 virtual output
queues and sends them out on four departure lanes. Every cell that an ingress
port accepts leaves exactly once, on the lane that its descriptor names, with
its cell and descriptor unchanged. Cells of one queue leave in the order in
which they were accepted. Cells of different queues may leave in any order.

All sizes below are for the 12 banks that are built (``BANKS_PER_PARTITION``
= 3). Where a figure depends on the bank count, the formula is given.

2 Ports
=======

The top-level ports are listed in the following table. Index ``p`` is the
ingress port and ``l`` the lane, both 0 to 3.

=======================  =====  ======  ==========  ===================================
Port                     Dir    Width   Clock       Function
=======================  =====  ======  ==========  ===================================
``clk``                  in     1       \-          Core clock, 937.5 MHz (1.067 ns)
``rst_n``                in     1       \-          Core reset, active low
``in<p>_valid``          in     1       clk         Cell offered
``in<p>_ready``          out    1       clk         Cell accepted at this edge if valid
``in<p>_cell``           in     256     clk         Cell payload (32 bytes)
``in<p>_desc``           in     32      clk         Cell descriptor
``lane<l>_valid``        out    1       clk         Cell presented
``lane<l>_ready``        in     1       clk         Fabric takes the cell at this edge
``lane<l>_cell``         out    256     clk         Cell payload
``lane<l>_desc``         out    32      clk         Cell descriptor
``ring_clk``             in     1       \-          Register ring clock, 125 MHz
``ring_rst_n``           in     1       \-          Ring reset, active low
``ring_in_valid``        in     1       ring_clk    Byte offered by the upstream node
``ring_in_ready``        out    1       ring_clk    Byte accepted at this edge if valid
``ring_in_data``         in     8       ring_clk    Ring byte in
``ring_out_valid``       out    1       ring_clk    Byte offered to the downstream node
``ring_out_ready``       in     1       ring_clk    Downstream node takes the byte
``ring_out_data``        out    8       ring_clk    Ring byte out
``tck``                  in     1       \-          Test clock, 50 MHz
``trst_n``               in     1       \-          Test reset, active low, asynchronous
``tms``                  in     1       tck         Test mode select
``tdi``                  in     1       tck         Test data in
``tdo``                  out    1       tck         Test data out, launched on the rising edge
``test_mode``            in     1       \-          Held 1 during scan test, else 0
``scan_en``              in     1       \-          Scan shift enable
``scan_in``              in     12      clk         Scan chain inputs
``scan_out``             out    12      clk         Scan chain outputs
=======================  =====  ======  ==========  ===================================

A transfer happens on a rising edge of its clock at which both valid and ready
are 1. Ready never depends on valid in the same cycle. ``in<p>_ready`` and
``lane<l>_valid`` change only just after a rising edge of ``clk``.

Once ``lane<l>_valid`` is 1 it stays 1, with ``lane<l>_cell`` and
``lane<l>_desc`` unchanged, until the transfer. A core reset and an accepted
BIST request are the only exceptions. The fabric may hold ``lane<l>_ready`` at 0 for any time, and no cell
is lost.

3 Cells and Queues
==================

The descriptor fields are listed below. Fields other than the destination are
stored and returned unchanged, and the block does not act on them.

=========  ======  ==========================================================
Bits       Name    Meaning
=========  ======  ==========================================================
[5:0]      dest    Destination. The departure lane is dest[5:4]
[10:6]     length  Length of the cell's data in bytes, minus one
[11]       eop     End of packet
[31:12]    \-      Carried unchanged
=========  ======  ==========================================================

The cell of port ``p`` with destination ``d`` joins queue ``{p, d}``. There are
256 queues, and each lane serves the 64 queues whose ``d[5:4]`` is its number.

The following rates and sizes hold at the ports.

===========================================  ==================================
Quantity                                     Value
===========================================  ==================================
Ingress rate of one port                     At most one cell per cycle
Sustained rate, destinations uniform         At least 0.95 cells per port per
over the 64 values of dest, every port       cycle
offering every cycle, lanes always ready
Rate of one queue                            At most one cell every 8 cycles
Rate of one lane                             At most one cell per cycle
Cells held in the banks                      2,816 (BANKS x 256 - 256)
Cells held in each lane's output FIFO        At most 12
Latency, empty buffer, lane ready            About 18 cycles (not guaranteed)
===========================================  ==================================

A queue drains at most one cell every 8 cycles because its head pointer for
the next cell is known only after its current cell has been read. Traffic
that sends all cells to one queue is therefore served at no more than 0.125
cells per cycle, and the port's ready falls as the buffer fills.

When the banks are full, ``in<p>_ready`` is 0 on every port until cells leave.
No port can hold back another when it is idle, so the full capacity can be
reached from any single port. A port that offered a cell at the edge that
began a cycle, accepted or not, and holds no free entry in that cycle is
waiting in it. A port whose enable is 0 offers no cell. A port that offered
no cell in the last cycle and holds a free entry of a bank that has no other
free entry left hands it to a port that is waiting for one. It holds ``in<p>_ready`` at 0 for one cycle before each such
hand-over, and only in the cycle after another port was waiting.

4 Requests That Meet
====================

The outcome of each case in which requests meet on one queue, bank or port is
given in the following table.

===================================================  =========================================================
Case                                                 Outcome
===================================================  =========================================================
Two ports, cells for the same lane in one cycle      Both are accepted. Their order on the lane is free
Two ports, cells whose slots fall in one bank        Both are accepted. The bank writes one per cycle and
                                                     the other waits in its port's write queue
Cell written to a bank that a lane wants to read     The write has the bank at that edge. The read takes
                                                     the bank at a later edge
Two cells of one queue on consecutive cycles         Both are accepted and leave in that order
A cell arrives while its queue is emptying           The cell leaves after every older cell of the queue,
                                                     never before its own write is complete
Two lanes want one bank                              One is served per edge. The other is served later
Lane not ready                                       Cells wait in the lane FIFO and in the banks
Configuration write during traffic                   Takes effect within 64 core cycles. No cell is lost
                                                     or reordered
BIST requested during traffic, BIST armed            Ports and lanes close one cycle after the request is
                                                     accepted (ready and valid 0). Cells still in the
                                                     buffer are lost. A core reset ends the BIST and
                                                     reopens the ports
BIST requested, BIST not armed                       Ignored. Traffic continues
Link parity error on a read                          Fatal. The cell is delivered, STATUS.fatal is set
                                                     until core reset, no further cell is read, and the
                                                     ports close one cycle after fatal is set
Payload parity error on a read                       The cell is delivered and PARITY_ERRORS counts it
===================================================  =========================================================

5 Resets
========

Each clock domain has its own reset. The effect of each reset alone is given
below. A reset may be asserted at any time, also between clock edges.

==========  ================================================================================
Reset       Effect
==========  ================================================================================
rst_n       All queues are emptied and every cell in the buffer is lost. ``rst_n`` passes a
            two-stage synchronizer, whose output asserts at the second ``clk`` edge that
            samples it low. ``in<p>_ready`` and ``lane<l>_valid`` fall just after that edge,
            so transfers can still complete at the first two edges. Each port and lane has
            its own synchronizer copy, and when ``rst_n`` falls close to an edge a copy can
            close its port or lane one edge later, after the third. No transfer completes
            from the fourth edge on, and the logic enters reset at the fifth, also for a
            reset sampled low at one edge only. After release an initialization sweep of
            about 70 cycles sets up the queues. ``in<p>_ready`` then rises, and the first
            cell offered is accepted at the first edge at which ready is 1. The ring
            configuration is kept
ring_rst_n  Configuration registers return to their defaults, and the core takes the
            defaults within 64 core cycles after release. ``ring_rst_n`` passes a
            two-stage synchronizer on ``ring_clk`` as ``rst_n`` does on ``clk``.
            ``ring_in_ready`` and ``ring_out_valid`` are 0 while the node is in reset.
            Cell traffic continues
trst_n      The TAP returns to Test-Logic-Reset with IDCODE selected, asynchronously and
            with ``tck`` stopped. ``trst_n`` must stay low for at least four ``clk``
            cycles. A BIST run in progress stops, and the ports stay closed until the next
            core reset. Cell traffic in functional mode is not affected
==========  ================================================================================

At power-up, ``rst_n`` is released only after ``ring_clk`` has sampled
``ring_rst_n`` low at four rising edges.

6 Register Ring
===============

6.1 Protocol
------------

The ring carries frames of four bytes. A node counts bytes from its reset, so
a frame begins with the first byte after the ring reset. Each byte moves under
valid and ready. The node forwards every byte downstream one cycle after it
accepts it, unless the downstream node holds ``ring_out_ready`` at 0, and
acts on the frames addressed to it. Once valid is 1, the byte is held
unchanged until it is taken, at ``ring_in`` and ``ring_out`` alike, except
across a ring reset.

The frame layout is given in the following table.

======  ======================================================================
Byte    Content
======  ======================================================================
0       Header: [7:6] operation, [5:0] hop count
1       Register address
2       Data [15:8]
3       Data [7:0]
======  ======================================================================

The operations are 01 (read), 10 (write) and 11 (done). A node forwards a
read or write frame whose hop count is not zero with the count lowered by
one. A frame of
operation 01 or 10 whose hop count is zero is for this node. A write updates
the register, and a read replaces bytes 2 and 3 with the register's value. The
node then forwards the frame with operation 11 and hop count zero. Frames of
operation 00 or 11 pass unchanged. A write to a read-only or unused address
has no effect, and a read of an unused address returns zero.

6.2 Registers
-------------

The registers are 16 bits wide and are listed in the following table.

=======  ==============  ======  =======  =============================================
Addr     Name            Access  Reset    Function
=======  ==============  ======  =======  =============================================
0x00     ID              RO      0x7603   [15:4] 0x760, [3:0] BANKS_PER_PARTITION
0x01     CONTROL         RW      0x000F   [3:0] ingress port enable, one bit a port,
                                          [15:4] read 0
0x02     HASH_SEED       RW      0x0000   [7:0] seed of the bank hash, [15:8] read 0
0x03     BIST_ARM        WO      \-       Writing 1 to bit 0 arms BIST in the core.
                                          Reads 0
0x08     STATUS          RO      \-       [0] initialized, [1] fatal, [2] BIST armed,
                                          [3] BIST running, [4] BIST done, [5] BIST fail.
                                          Initialized is 1 from the end of the
                                          initialization sweep until the next core
                                          reset, also during and after a BIST run
0x09     OCCUPANCY       RO      \-       Cells accepted and not yet delivered. A cell
                                          is counted from its acceptance until one
                                          cycle after its delivery
0x0A     PARITY_ERRORS   RO      \-       Payload parity errors, saturating
=======  ==============  ======  =======  =============================================

CONTROL and HASH_SEED are held in the ring domain and cross to the core as
whole words by a request and acknowledge handshake. A port whose enable is 0
holds ``in<p>_ready`` at 0 and accepts nothing, from the cycle after the
core takes the new word. The status registers cross
back the same way, so a read returns a value at most 64 core cycles old.
A ring reset sets STATUS, OCCUPANCY and PARITY_ERRORS to 0x0000, and they
keep that value until the core, once out of reset, sends its next status
word. While ``rst_n`` holds the core in reset, STATUS, OCCUPANCY and
PARITY_ERRORS keep the last values that the core sent, and the TAP's
BIST_STATUS shows the BIST status that the core held when the reset began,
so the result of a BIST run can still be read, also after ``tck`` was
stopped during the run. Only a ring reset (status registers) or a TAP reset
(BIST_STATUS) clears them in that time. Within 64 core cycles after release
the status registers follow the core again, and BIST_STATUS as section 7
gives.
BIST_ARM sets a core-domain flag that a core reset and the end of a BIST run
clear.

7 Test Access Port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except that
``tdo`` changes on the rising edge of ``tck``. A tester must therefore sample
``tdo`` at the falling edge or later. The instructions are listed below.

======  ============  ======  ========================================================
Code    Name          DR      Function
======  ============  ======  ========================================================
0x1     IDCODE        32      Captures 0x1760_0A4F
0x8     BIST_START    1       Update-DR with bit 0 = 1 requests a BIST run
0x9     BIST_STATUS   4       Captures {fail, done, running, armed}
0xF     BYPASS        1       Captures 0
other   BYPASS        1       As BYPASS
======  ============  ======  ========================================================

The TAP acts on Update-IR and Update-DR at the rising edge of ``tck`` that
leaves the update state, and ``tdo`` is 0 outside the Shift-IR and Shift-DR
states. Capture-DR of BIST_STATUS returns a status at most six ``tck`` cycles
old, once ``tck`` has run for six cycles after it was last stopped. Before
that it can return the status from before the stop.

A BIST run tests all 44 memories with a March C- algorithm at the core clock.
It starts only while BIST is armed (register BIST_ARM). Software must write
BIST_ARM only after STATUS.initialized reads 1, because a write in the first
cycles after a core reset can be lost. From the cycle after an accepted request
until the next core reset, ``in<p>_ready`` and ``lane<l>_valid`` stay 0. The reads and writes
in flight are allowed 64 cycles to finish, and the engines then take the
memories. When the run ends, BIST_STATUS shows done, and fail if any memory
gave a wrong word. The run takes about 3,000 core cycles. A BIST_START while a
run is in progress or done is ignored, so a second run needs a core reset.
Every BIST run must be followed by a core reset before traffic resumes.

A TAP reset during a run stops it. BIST_STATUS then reads 0000 and the ports
stay closed until the next core reset. A TAP reset at the Update-DR of a
BIST_START either prevents the run, and traffic continues, or stops it, and
the ports stay closed until the next core reset.
