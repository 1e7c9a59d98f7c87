.. ----------------------------------------------------------------------------
.. model.rst : reference and Murphi models of Torrens-VOQ
.. ----------------------------------------------------------------------------

=============================
Torrens-VOQ Models
=============================

1 Reference Model
=================

``model/voq_model.py`` is a cycle-level model of the whole buffer at full
size: 4 ingress ports, 4 lanes, 256 queues and 12, 16 or 20 banks of 256
slots. Every unit decides from the registers of the previous edge, and its
results are applied at the edge that the pipeline tables give. The model is
the reference for the RTL and the testbench on timing, credit and ordering
rules.

1.1 Pipeline
------------

The edges used by the model are given below, counted from the edge named in
the first column.

====================================  ======================================
Event                                 Edge
====================================  ======================================
Cell accepted                         W0
Tail read, allocation of S'           W2 = W0 + 2
Write committed to bank b             E - 6, earliest W2 + 1
Queue count rises                     E - 2
Write storage released                E - 2 (write bus register)
Bank write                            E
Iteration 1, iteration 2              R0, R1
Queue pick, count minus one, busy     R2
Bank read, slot released              R4
Head table write, busy cleared        R7
Lane FIFO write                       R7
Cell leaves the lane                  R8 at the earliest
Lane credit back at the scheduler     one edge after the cell leaves
====================================  ======================================

The credit loop is 10 cycles from R0 to the next R0 that can use the same
credit, so each lane holds 12 credits and a 12-entry FIFO.

1.2 Allocation and Tokens
-------------------------

When cell n of queue q = {p, d} reaches W2, the slot for cell n + 1 is
taken in bank ``(n + 1 + d + BANKS_PER_PARTITION * p + seed) mod BANKS``, or
in the next bank upward (modulo the bank count) for which the port holds a
token. The seed is the HASH_SEED register (``--hash-seed``, 0 by default).
The reserved tail slot of each queue is taken at reset from the same bank
with n + 1 replaced by 0.

Each free list sends its lowest free entry to the top under 4 credits. A
token reaches the top FIFO 2 edges after it leaves the free list, and a
credit returns 2 edges after the FIFO pops it. Each FIFO refills at most one
empty cache entry per edge, round robin over the ports. A port accepts a
cell when fewer than 10 cells sit between W0 and E-2 and when its cache
holds more tokens than the cells in W0 and W1.

A port is idle when its valid has been low in this cycle and the 3 before
it, and W0 and W1 are empty. A bank is dry when its free list is empty and
no token is in flight to the top. While a bank is dry its FIFO refills only
ports that are not idle, and once the FIFO is empty an idle port gives its
token of that bank back to the FIFO, one per bank per edge. Because valid is
low in the cycle of the return, no cell can be accepted against the token
that leaves, and a single port can fill all 3,840 cells. The FIFO pops a
returned token without sending a credit, and it is sized for the 4 credits
plus the one returned token.

1.3 Write Arbitration
---------------------

The arbiter looks at the two oldest uncommitted cells of each port. The
ports are served in an order that rotates by one every cycle, and each port
commits its oldest cell whose bank is still free in that cycle and that has
no older uncommitted cell of the same queue. The committed banks are removed
from the match that reads at the same edge.

1.4 Read Scheduling
-------------------

A lane requests a bank when one of its queues has a count above zero, is not
busy and has its head in that bank, and when the bank is not written at the
read edge. Each bank grants the first requesting lane from its grant
pointer, and each lane accepts the first granting bank from its accept
pointer. Iteration-1 accepts move the grant pointer to one past the lane and
the accept pointer to one past the bank. Iteration 2 reuses the requests of
iteration 1 among the unmatched lanes and banks.

A lane that requested in iteration 1 of a match and was not accepted joins
iteration 1 of the next match only with 2 credits. A lane that made no
request is not part of iteration 2 and needs 1 credit. A (lane, bank) pair
accepted in either of the two previous matches is requested again only when
the lane has at least two eligible queues in the bank. Iteration 1 can see
only iteration 1 of the previous match, so iteration 2 applies the rule again
with its result. The pick takes the first eligible queue at or after the
lane pick pointer (queue index {p, d[3:0]}) and moves the pointer to one
past it. A pick that finds no queue returns its credit at R2.

1.5 Checks
----------

The model prints the following counts and exits with a non-zero code when
any of them is above zero.

====================  ========================================================
Count                 Raised when
====================  ========================================================
``dr1_violations``    A bank read reaches a slot that is not yet written at an
                      earlier edge with the cell the queue expects
``bank_conflicts``    A bank makes two accesses at one edge
``order_errors``      A cell leaves out of order, on the wrong lane, twice, or
                      never, or a head does not point at the queue's oldest
                      cell
``ownership_errors``  A slot is allocated, written or released while it
                      belongs to another owner
``overflow_errors``   A lane FIFO, credit count, token FIFO or queue count
                      goes past its size
====================  ========================================================

After the traffic stops, the model runs until every accepted cell has left
and then checks that exactly the 256 reserved slots are still owned.
``matches_without_read`` counts the picks that found no queue.

2 Murphi Model
==============

``model/murphi/voq_pipeline.m`` models the ordering protocol cycle by cycle
at the smallest size at which writes and reads collide: 2 ports, 2 lanes,
2 banks of 3 slots and a write queue of 2 cells per port. Port 0 sends to
both lanes and port 1 to lane 0 only, so lane 0 has two queues and lane 1
one. Each of the four queue numbers reserves one slot (queue q takes slot
q, so both queues of lane 0 start in bank 0), which leaves 2 slots for
cells.

Each slot moves through free, tail, assigned, committed and stored, and
every step checks the state it expects. The model holds the tail and head
tables, the count, busy bit and head bank of each queue, the W1 sample of
the tail table with the bypass from the previous edge, the write queues, the
commit 6 edges before the write, the count rise, the bank exclusion, the
overlapping matches and the 8-cycle head loop. Positions within a queue
stand for sequence numbers, so the state stays finite.

Each cycle is taken in two rules. The first chooses the arrivals, the
allocation banks and the arbiter priority, and the second chooses the match
and the picks and applies the edge. Both read the registers of the previous
edge only.

The following properties are checked.

=========  ===================================================================
Property   Check
=========  ===================================================================
Ownership  A cell is written only to the tail slot of its queue, and only a
           free slot is allocated
Data       A read finds its slot stored with a cell of its own queue
Order      That cell is the oldest cell of the queue that has not left
Bank       A bank makes at most one access per edge
Deadlock   Every reachable state can reach a state with every cell gone
           (Rumur liveness), and no state is stuck
=========  ===================================================================

Two constants select the variants. ``COUNT_EDGE`` is the edge before the
write at which the count rises, and ``TAIL_BYPASS`` enables the W2 bypass of
the tail table. The planned pipeline passes. With ``COUNT_EDGE = 4`` the
model finds a read one edge before the write of its cell, in 10 cycles: a
lane matched to bank 0 through one queue picks the other queue of the lane,
whose first cell is written to bank 0 two edges later. Without the bypass,
two back-to-back cells of one queue write the same tail slot. Each trace is
the recipe of a directed testbench case.

3 Left Out
==========

The reference model leaves out payload, parity errors, resets, BIST and the
register ring. The Murphi
model in addition leaves out the following, each of which the reference
model covers at full size.

* W0, the per-port token caches, token FIFOs and credits (a port accepts a
  cell while the free slots exceed the cells already promised).
* The hash, since the allocation bank is a free choice.
* Round-robin pointers, since any maximal match and any eligible pick is
  allowed, and the write arbiter may give either port priority.
* Lane credits, the lane FIFO and the request rule for recently accepted
  pairs, since a lane always takes its cell.

Neither model has been compared with the RTL yet.

4 Running
=========

The Murphi model is run by ``make -f model/model.mk model``, which builds the
three variants with Rumur (``--deadlock-detection stuck --threads 4``),
compiles them with ``-O2 -mcx16`` and expects the planned pipeline to pass
and each variant to fail on its own assertion. It takes about 2.5 minutes
and is not part of CI. ``make -f model/model.mk model-figures`` runs the
reference model for the figures below in about one minute.

5 Measured Figures
==================

The figures below were measured with Python 3.11.7 and Rumur 2025.02.02.
Each reference-model figure comes from ``python3 model/voq_model.py
--cycles 20000 --seed 1`` with the options shown. Throughput is counted at
the lanes over cycles 2,000 to 20,000, with every port offering a cell every
cycle, destinations uniform over the 64 values of desc[5:0] and every lane
ready unless stated.

==========================================  ==========  =====================
Figure                                      Value       Options
==========================================  ==========  =====================
Cells per port per cycle, 12 banks          0.9711      ``--banks 12``
Cells per port per cycle, 16 banks          0.9827      ``--banks 16``
Cells per port per cycle, 20 banks          0.9883      ``--banks 20``
Refused for storage, per port, 12 banks     0.0285      ``--banks 12``
Refused for storage, per port, 16 banks     0.0172      ``--banks 16``
Refused for storage, per port, 20 banks     0.0105      ``--banks 20``
Matches without a read, 16 banks            95          ``--banks 16``
Single hot queue, cells per cycle           0.1248      ``--hot-queue``
Peak cells held, single hot queue           3,840       ``--hot-queue``
Cells per port per cycle, lanes 50% ready   0.5000      ``--lane-ready 0.5``
Reads before the write, count at E-4        1,186       ``--count-edge E-4``
Reads before the write, count at E-2        0           ``--banks 16``
==========================================  ==========  =====================

Every run ended with all error counts at zero, except the runs with the
count at E-4. The 95 matches without a read are out of 78,640 reads. Seeds 2 and 3 gave 0.9709
and 0.9718 cells per port per cycle at 12 banks, and 0.9836 and 0.9827 at
16 banks. The directed case ``--scenario read-before-write`` shows the
hazard at 12, 16 and 20 banks with the count at E-4, and none at E-2. The
hot-queue rate includes the cycles in which the buffer filled. Peak cells held
counts cells accepted and not yet delivered, which includes those in W0, W1
and the lane FIFOs. A run with ``--load 0.6 --lane-ready 0.3 --seed 7``
reached a peak of 3,885 with every port sending and also ended without
errors.

The Murphi results, all from ``make -f model/model.mk model``, are given
below.

=========================  ============  ====================================
Variant                    States        Result
=========================  ============  ====================================
Planned pipeline           643,392       No error, liveness proved, 138 s
``COUNT_EDGE = 4``         2,381         Read before the write, 10 cycles
``TAIL_BYPASS = false``    78            Cell written to a stale tail, 3 cycles
=========================  ============  ====================================

The state counts of the failing variants change from run to run, because
the four threads reach the error in a different order.

The shortfall from one cell per cycle comes from the write side. A port with
a cell is refused because its 10 cells of write storage are full, which
happens when the arbiter cannot place its two oldest cells on free banks.
Tokens ran short in less than 0.01% of cycles. The read side keeps up, so
the buffer holds only about 250 cells under this load. A single queue
drains one cell every 8 cycles, which is the ceiling that the head loop
sets.
