.. ----------------------------------------------------------------------------
.. specification.rst : block specification of the VOQ cell buffer
.. ----------------------------------------------------------------------------

====================================
Torrens-VOQ Block Specification
====================================

1 Design
========

Torrens-VOQ is the virtual-output-queued ingress cell buffer of a
fabric-attached switch ASIC. The switch carries eight of these buffers, one per
800 Gb/s pipe. Four ingress ports each deliver one 32-byte cell with a 32-bit
descriptor per cycle, and four departure lanes take cells toward the fabric
interface. The core clock is 937.5 MHz (1.067 ns), which is 1.2 times the
200 Gb/s port rate over a 256-bit path.

Cells are spread over more single-access banks than there are ports, as in
the shared-memory switch of "Architectures and Algorithms for High Performance
Switching" (Prakash, 2004), chapter 2. Each cycle a parallel request-grant
matching picks conflict-free bank reads for the lanes. The output-queue
emulation of that work is not used.

The design has two levels. The partition ``voq_partition`` holds three banks
(``BANKS_PER_PARTITION``, set in section 9) with their write and read
crossbars. It is hardened once and placed four
times. The top ``torrens_voq`` holds the queue tables, the allocator, the read
scheduler, the lane outputs, the register ring, the test access port and the
memory BIST control. The external behaviour is specified in the Torrens-VOQ
Interface document, which is the reference for verification.

The implementation is ASAP7 with OpenROAD-flow-scripts. The memories are the
platform's ``fakeram_256x128`` (24), ``fakeram_256x64`` (12) and
``fakeregfile_64x64`` (8), 44 in all with 12 banks.

2 Queues and Slots
==================

There are 256 queues, one for each pair of ingress port ``p`` and destination
``d`` (descriptor bits [5:0]). Queue number ``q = {p, d}``, and the lane is
``d[5:4]``, so each lane serves 64 queues.

A slot is ``{bank, entry}``, with 256 entries a bank. The bank count is
``4 x BANKS_PER_PARTITION`` (package ``voq_pkg``), and every bank, slot and
count field is sized from it, as the following table shows.

===========================  ======  ======  ======
Field                        12      16      20
===========================  ======  ======  ======
Banks (BANKS)                12      16      20
Bank field (BANK_W)          4       4       5
Slot (SLOT_W)                12      12      13
Count (COUNT_W)              12      12      13
Cells held, BANKS x 256-256  2,816   3,840   4,864
===========================  ======  ======  ======

Each queue is a singly linked list of slots with a pre-allocated tail. The tail
table entry of a queue holds the slot that its next cell will be written to,
so a queue always owns one empty slot, and 256 slots are reserved in this way.
The head table entry holds the slot of the oldest cell, or the reserved slot
when the queue is empty, so a cell that enters an empty queue writes no head.

When cell ``n`` of queue ``q`` is accepted, the tail table gives its slot
``S`` and the queue's sequence number. The allocator takes a new slot ``S'``
for cell ``n+1`` in the bank given by a hash of ``q``, the sequence number
plus one and the configured seed, probing in a fixed order to the next bank
for which the port holds a free-entry token. Cell ``n`` is written to ``S``
with the link word ``{descriptor, next = S', parity}``, and the tail entry
becomes ``{S', sequence + 1}``. Every link word is written once, with its
cell, and a new cell never touches the slot of its predecessor.

The link word is 64 bits wide, with the fields listed below. Unused bits are
written as zero.

=========  ================================================================
Bits       Field
=========  ================================================================
[31:0]     Descriptor
[32 +: W]  Next slot, W = SLOT_W
[55:48]    Even parity of each 32-bit word of the payload (bit i, word i)
[56]       Even parity over the descriptor and the next slot
=========  ================================================================

3 Units
=======

The units are listed in the following table with their level. Every SRAM and
synchronizer sits behind a wrapper (``sram_256x128``, ``sram_256x64``,
``regfile_64x64``, ``synchronizer``, ``reset_synchronizer``). Clock gates are
inferred by synthesis from register enables, so the RTL instantiates none.
The hold multiplexers in front of a lane's port register (``hold_mux``,
one for each slice of 36 bits) are modules that the top's synthesis keeps
whole, so that their selects do not become a register enable with a clock
gate.

=====================  =========  ==========================================================
Unit                   Level      Function
=====================  =========  ==========================================================
``ingress_port`` x4    top        Port register, acceptance, ready from tokens and space
``tail_table`` x4      top        64x64 two-port macro per port: next slot, sequence number
``slot_allocator``     top        Token FIFOs per bank, token cache per port, hash and probe,
                                  initialization sweep
``write_queue`` x4     top        Cells with known slots waiting for their bank, 10 entries
``write_arbiter``      top        Commits writes at E-6, at most one per port and per bank
``queue_state``        top        Count, head bank and busy bit of the 256 queues in flops
``read_scheduler``     top        Two request-grant-accept iterations, then the queue pick
``head_table`` x4      top        64x64 two-port macro per lane: head slot of each queue
``lane_output`` x4     top        Merge of the partitions' returns, lane FIFO, valid/ready
``register_ring``      top        Ring node and registers in the ring clock domain
``tap_controller``     top        IEEE 1149.1 TAP in the TCK domain
``bist_controller``    top        Two-port March C- of the 8 table macros, partition start
``status_counters``    top        Occupancy, parity error count, fatal status
``write_crossbar``     partition  Per bank, the write bus that addresses it
``cell_bank`` x3       partition  Two 256x128 data macros and one 256x64 link macro
``free_list`` x3       partition  256-bit free bitmap, find-first, tokens under credit
``read_crossbar``      partition  Per lane, the bank that the command addresses, parity check
``bist_engine``        partition  March C- of the partition's 9 macros
=====================  =========  ==========================================================

4 Pipelines
===========

Each bank makes one access per cycle, a write or a read. In the tables below a
named cycle is the logic that ends at the clock edge where its results are
registered, and ``E`` is the edge at which the bank's macros sample the
access.

4.1 Write Path
--------------

The write path is given in the following table.

=========  ====================================================================
Cycle      Write path
=========  ====================================================================
W0         Ingress register loads the cell when valid and ready are both 1
W1         Tail table samples the queue address
W2         Tail data with bypass from the two previous cycles, probe for
           ``S'`` from the start bank stored in the tail word
W3         Tail table write, entry into the write queue, hash of the start
           bank for the cell after next
E-6        Write arbiter commits the port's write to bank b at edge E, at
           the earliest at edge 4 (W3 + 1)
E-5, E-4   Bank mask for edge E reaches the scheduler (visible in cycle E-4)
E-2        Queue count rises. Write bus register at the top
E-1        Partition input register
E          Bank macros sample the write
=========  ====================================================================

The count of a queue rises at edge E-2. The queue pick of the match that
reads at edge E' runs in cycle E'-2 on the state registered at edge E'-3, so
the first pick that can choose the new cell reads at E+1, one edge after the
write. The first request that sees it reads at E+3. A count raised at E-4
would let the pick of a match that won bank b for another queue of the same
lane read the new queue's slot in bank b at E-1, before its cell is written.

The tail table is written in W3 rather than W2, and the tail word carries
the start bank of the next allocation, hashed one cell ahead. This keeps the
hash out of the W2 path, which already holds the register file's read and the
probe. A cell stays in the top's storage from W0 to the write bus register at
E-2, at least 8 cycles, plus its wait for a bank. Each port's write queue therefore
holds 10 cells. Four entries would cap a port at 4/8 = 0.5 cells per cycle.

4.2 Read Path and Head-Pointer Loop
-----------------------------------

The read path and the head-pointer loop of one queue are given in the
following table, for a read of bank b at edge E. The loop from the first
request to the next request of the same queue is 8 cycles, the specification's
limit.

=========  ========  ===========================================================
Cycle      Stage     Read path
=========  ========  ===========================================================
E-4        R0        Iteration 1: lanes request banks not written at E, banks
                     grant, lanes accept
E-3        R1        Iteration 2 among the unmatched lanes and banks
E-2        R2        Queue pick by round robin among the lane's eligible queues
                     whose head is in b. Count minus one, busy set, head table
                     samples the address
E-1        R3        Head slot from the head table macro goes straight to the
                     partitions' read command registers
E          R4        Bank macros sample the read address
E+1        R5        Read crossbar and parity check into the partition's output
                     register
E+2        R6        Top input register of the lane holds the cell, descriptor
                     and next slot
E+3        R7        Head table write, head bank and busy updated, lane FIFO
                     write. The queue can request again in the next cycle
=========  ========  ===========================================================

A lane requests bank b when one of its 64 queues has a count above zero, is
not busy, has its head in b, and the lane holds an output credit. Iteration-1
accepts move the round-robin pointers, as in iSLIP. A new match starts every
cycle, so three rules keep overlapping matches consistent:

- A lane that is still unmatched after iteration 1 of one match joins
  iteration 1 of the next only if it holds two credits.
- A pick that finds no eligible queue returns its credit at once.
- A (lane, bank) pair accepted in either of the two previous matches is
  requested again only when the lane has more than one eligible queue with
  its head in that bank, because the busy bit of the first pick is not yet
  visible to those matches.

The pick is registered, so the count falls at the edge after R2. The busy
bit is set at R2 itself, so no later pick sees the queue before its count has
fallen. A cell that enters an empty queue is counted one edge later than
E-2, which only delays its first pick. A queue makes at most one read every
8 cycles, so one queue drains at most 0.125 cells per cycle. The throughput target is stated for destinations
uniform over all 64 values of ``d``.

The lane FIFO covers the credit loop, from the credit taken at R0 to the
credit back at the scheduler after the cell leaves the lane port, plus two
entries. The loop is about 10 cycles, so the FIFO holds 12 cells. Its last
entry is the port register, and a skid register stands behind it, so that
``lane<l>_ready``, which arrives at half the period, reaches those two
registers and never the FIFO's store or pointers. The skid register takes the FIFO's next word whenever it is
empty, so ``lane<l>_ready`` decides only whether that word becomes valid.
The port register loads in every cycle through hold multiplexers in front of
its data, in slices of 36 bits that each form their own select from
``lane<l>_ready`` and two register terms, and it has no clock gate: a gate
is clocked ahead of its registers by the delay of its own subtree, which an
input that late can not afford in the gate's enable, and a gated register
is clocked away from the mean arrival that the lane budgets count from. The
FIFO hands a cell on whenever the skid register is empty. The store and the two registers have 13 places for the 12 cells
that the credits allow, and the bench's latency and throughput figures did
not change with the skid register.

4.3 Errors
----------

A link parity error makes the next pointer of that queue untrustworthy. The
top then blocks the head update of that read, stops accepting cells and
starting new reads, and holds the fatal status until a core reset, so that a
bad pointer cannot reach the slots of other queues. A payload parity error is
counted and the cell is delivered.

5 Clocks, Resets and Modes
==========================

The clocks are listed in the following table. The ring clock and TCK are
asynchronous to the core clock.

============  =========================  ==========================================
Clock         Period                     Domain
============  =========================  ==========================================
``clk``       1.067 ns (10 ns in shift)  Datapath, tables, scheduler, BIST engines
``ring_clk``  8 ns (10 ns in shift)      Register ring node
``tck``       20 ns                      Test access port
============  =========================  ==========================================

Each clock domain has its own reset, ``rst_n``, ``ring_rst_n`` and ``trst_n``,
active low. The core and ring resets are sampled by two-flop synchronizers in
their own domains, for assertion as well as release, so no flip-flop of those
domains has an asynchronous reset and every scan flip-flop uses a synchronous
reset or none. ``in*_ready`` and ``lane*_valid`` are ANDed with the output of
the core synchronizer, which is a flip-flop, so they change only just after a
``clk`` edge and fall three edges before the logic enters reset. An asynchronous
assertion would change them inside the neighbours' setup window. The TAP
resets asynchronously from ``trst_n``, because TCK may be stopped while
``trst_n`` is low, and it is not scanned.

The synchronized core reset ``core_rst_n`` is sampled by one replica
register for each partition's ``rst_n`` and by ``core_rst_n_units``, which is
sampled in turn by one replica each for the write path, the read path, the
BIST controller, the TAP's core side, the status counters and the ring's core
side. A partition registers its ``rst_n`` once more at its pins, so the extra
register in front of the top's replicas brings the partitions and the top's
units into reset, and out of it, at the same edge. Without it a reset sampled
low at one edge reset the partitions one edge after the read path, and reads
in flight returned cells into the freshly reset lane outputs. Each unit is
reset from its own replica, which is placed at the unit and drives a placed
buffer tree, with one inverter beside it for the loads of the other polarity.
A single reset net over the die took 710 ps through two trees in series in
the top's placed run 3. The replicas carry the keep attribute, because
synthesis would otherwise merge them.

Each port and each lane has a gate of its own next to its pins. The gate
takes ``rst_n`` through a two-stage synchronizer copy of its own, which falls
at the same edge as ``core_rst_n``, and from an enable register. A port's
enable samples ``core_rst_n`` and ``core_rst_n_units`` with the port's
CONTROL bit, ``init_done``, the fatal error and the BIST hold, and a lane's
enable samples the two resets and the BIST hold. ``in*_ready`` is the port's
ready ANDed with both, and ``lane*_valid`` and ``lane*_ready`` are ANDed with
the lane's copy and enable. The enables close a port or lane one cycle after
the BIST hold or the fatal error is set, or after a CONTROL bit is cleared.
A gate that took ``core_rst_n`` itself placed one far register between each
pin and the rest of the die, which left 600 ps of setup slack missing at
``lane*_valid`` in the top's placed run 4. When ``rst_n`` falls close to a
clock edge, a copy can resolve one edge after ``core_rst_n``. Its gate then
closes at edge 3 of the following table, which is still before the units
enter reset.

The core reset is followed edge by edge in the following table. Edges count
from the first ``clk`` edge that samples ``rst_n`` low (assertion) or high
(release).

======  ==========================================  ==========================================
Edge    Assertion                                   Release
======  ==========================================  ==========================================
1       First synchronizer stage samples            First synchronizer stage samples
2       ``core_rst_n`` and the gate copies fall,    ``core_rst_n`` and the copies rise, the
        ready and lane valid fall just after        gates stay closed
3       ``core_rst_n_units``, the partition         ``core_rst_n_units`` and the partition
        replicas and the enables fall, no           replicas rise
        transfer completes
4       Unit replicas and the partitions' pin       Replicas and pin registers rise, the units
        registers fall                              and partitions are reset a last time, the
                                                    enables rise
5       Units and partitions are in reset           Units run, ready and lane valid are 0 from
                                                    their reset values until the sweep ends
======  ==========================================  ==========================================

Transfers complete at edges 1 and 2 only, and at edge 3 on a port or lane
whose copy resolved one edge late. A reset sampled low at a single edge
resets the units and the partitions at edge 5 only. Every gate is closed at
edges 4 and 5, and at edge 3 as well unless its copy missed the single low
sample.

The effect of each reset alone, and the first access after it, are specified
in the Torrens-VOQ Interface document, section 5. A BIST run ends with a core
reset.

The three sign-off modes are listed below.

=========  ===================================================================
Mode       Conditions
=========  ===================================================================
func       ``test_mode`` = 0, ``scan_en`` = 0, BIST collars on the functional
           path
shift      ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` and ``ring_clk`` at 10 ns
bist       BIST engines own the macros at the core clock
=========  ===================================================================

The core chains run on ``clk`` and the ring-domain flip-flops form a chain of
their own on ``ring_clk``. The TAP flip-flops are left out of the chains. The
top has 12 chains: chains 0 to 7 pass through the partitions (two each),
chains 8 to 10 hold the top's core flip-flops, and chain 11 the ring domain.

6 Floorplan
===========

The top is near-square. The partitions sit in a north row (orientation R0)
and a south row (MX) on either side of a horizontal spine, so that every
partition's pin edge faces the spine. The two partitions of a row are 10 um
apart. An east column holds the lane outputs and the lane pins, and the
40 x 40 um keep-out for the process monitor and thermal sensor lies at its
north end. Along the spine from west to east lie the ingress registers and
tail tables, the allocator and write queues, the queue state and scheduler
with the head tables at the centre, and the lane merges. Ring and test pins
sit on the south edge. Each lane's returns from the two west partitions are
merged where they enter the spine, and those from the two east partitions
likewise, so that about 2,600 wires cross the spine's centre.

The partition is 1.4:1 and its pins lie on its spine-facing edge, on M3 and
M5. Its macros form one row along the far edge. The two data macros of a bank
are mirrored (MY and R0) so that their pins face one shared channel, and the
link macros of two neighbouring banks are stacked between the pairs. The
partition's outline is derived from its synthesized area at 54% utilization
in the Torrens-VOQ Partition Floorplan, and the die from the partition's
outline and the wires that cross the spine in the Torrens-VOQ Top Floorplan.

7 Power Grid and IR Drop
========================

Each partition has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
its supply pins. The top has an M8 and M9 mesh fed from the bump array at
50 um pitch, alternating VDD and VSS, and M7 straps in the spine and the east
column. No bump lies over the keep-out, and nothing below M8 crosses it.

The specification allows 3% of static drop per rail at 1.25 times the peak
workload's power. Drop scales with current, so the limit at the workload's
power is 3% / 1.25 = 2.4%. The top's drop and a partition's own drop add, and
the budget is split into 2.0% for the top and 0.4% for a partition.

8 Timing Budgets
================

The port budgets are given in the following table. External drivers are
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Budgets count from the
mean clock arrival at the port registers.

=========================  =======  =======  ====================================
Ports                      Input    Output   Clock
=========================  =======  =======  ====================================
``in*``                    430 ps   430 ps   ``clk``
``lane*``                  530 ps   530 ps   ``clk``
``ring_*``                 4 ns     4 ns     ``ring_clk``
``tms``, ``tdi``, ``tdo``  10 ns    10 ns    ``tck``
``scan_*``                 4 ns     4 ns     The chain's own clock, shift mode
=========================  =======  =======  ====================================

Setup uncertainty is 32 ps and hold uncertainty 8 ps on every clock. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, and 10% on the
macros, which have a typical view only. A TAP that changes ``tdo`` on the
falling edge of TCK has no time left within the 10 ns budget, so ``tdo`` is
launched on the rising edge. The partition's port budgets follow from its
registered boundary and are derived in the Torrens-VOQ Partition Port
Budgets.

9 Size and Bank Count
=====================

The cells of each level were counted at the first synthesis, with the flow's
own synthesis at the slow corner (LVT, RVT and SLVT cells, clock gates
inferred, flip-flops before the scan swap). The counts are given in the
following table. Macros are not counted as cells.

==================================  ==============  ==============
Item                                4 banks         3 banks
==================================  ==============  ==============
Partition cells                     24,591          19,622
Partition flip-flops                3,737           3,453
Top cells, own logic                122,074         115,504
Top flip-flops                      37,647          37,512
Whole buffer, 4 partitions + top    220,438         193,992
SRAMs                               56              44
==================================  ==============  ==============

The 4-bank partition came within 6% of the planned 26,000 cells, but the
top's own logic came to 7.6 times the planned 16,000. Its storage alone is
about 37,600 flip-flops: the write queues hold 10 cells of 288 bits per
port, because a cell stays from W0 to E-2, and the lane FIFOs hold 12 cells
per lane. Most of the rest is the queue state (256 counts with their
per-lane, per-bank eligibility counts) and the FIFO read multiplexers.

``BANKS_PER_PARTITION`` is set to 3, which comes nearest the specification's
120,000 cells of the accepted counts 3, 4 and 5. A generic synthesis of both
levels (Yosys with ABC gates) scaled the top by 0.967 and the partition by
0.772 from 4 to 3 banks, so 5 banks would be further away still. The 3-bank
figures in the table are from the flow's synthesis of each level. With 12
banks the buffer holds 2,816 cells, and the reference model sustains 0.9711
cells per port per cycle against the floor of 0.90 that the specification
gives for 12 banks. The locked goal of 0.95 is kept.

The planned size is corrected to 20,000 cells per partition and 116,000 for
the top's own logic. The top is over its locked ceiling of 32,000 cells by a
factor of about 3.6, and this stands as an open item until the top's storage
and queue state are reworked.

10 Throughput
=============

The reference model (``model/voq_model.py``, 20,000 cycles, seed 1) gives
the rates below with every port offering a cell each cycle, destinations
uniform over the 64 values of dest, and lanes always ready. The testbench's
workload run measures the RTL in the same way over 2,000 cycles, as cells
delivered. Its 12-bank figure is that of the RTL of ``d1bb346``, and its
16-bank figure comes from an earlier RTL at 4 banks per partition and was not
repeated since.

=======  ===============  ===================
Banks    Model            Testbench on RTL
=======  ===============  ===================
12       0.9711           0.9641
16       0.9827           0.9792
20       0.9883           not run
=======  ===============  ===================

One hot queue drains at 0.1248 cells per cycle in the model and 0.1250 in the
testbench, the ceiling of one read every 8 cycles.

11 RTL Freeze
=============

The RTL froze at commit ``18c87c1``: ``rtl/`` has not changed since, and the
partition run 10 and 11 and top run 14 implement it. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and the
commit that makes it names the reason.

The outlines that the floorplans derived from the frozen netlists are kept
from the freeze on (``VOQ_FROZEN_CORE`` in each level's ``config.mk``; a
netlist whose derived core area lies more than 3% away stops the floorplan):

==============  ==========================  ==========================  ================================================
Level           Core                        Die                         Derived from
==============  ==========================  ==========================  ================================================
Partition       189.378 x 135.270 um        191.538 x 137.430 um        2,993 um2 of scan cells grown by 10% and
                                                                        10,534 um2 of SRAMs at 54% utilization, 1.4:1
Top             443.178 x 421.200 um        445.770 x 423.360 um        four partitions and a spine of 146.07 um, set
                                                                        by the 2,558 wires that cross it; the top's
                                                                        22,540 um2 of cells at 55% would need 76.99 um
==============  ==========================  ==========================  ================================================

The derivations are given in the Torrens-VOQ Partition Floorplan and the
Torrens-VOQ Top Floorplan.
