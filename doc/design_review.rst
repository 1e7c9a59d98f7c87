.. ----------------------------------------------------------------------------
.. design_review.rst : faults found in the plan and their cover
.. ----------------------------------------------------------------------------

==================================
Torrens-VOQ Design Review Record
==================================

1 Findings
==========

The plan was reviewed against the specification before design work, and the
findings below were fixed in the plan. A second reading of the plan and the
requirements gave the findings SR-1 to SR-5, which were checked against the
design as built. Severity is S (serious) or M (minor). The last column names
the test or run that covers each finding, and its state at the commit of this
file.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Id
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - DR-1
     - A cell for an empty queue, committed at E-6 with its count raised at the
       commit, was read at E-1 by the match that started at E-6, before its
       write at E.
     - S
     - The count rises later than the commit (at E-2 since SR-1).
     - Testbench run ``test=order`` (passes). The reference model finds no
       read before its write at 12, 16 and 20 banks.
   * - DR-2
     - Three free slots in one bank and three ports accepting: two cells had no
       next slot. Four ports probing in turn came to about 43 gate levels.
     - S
     - Each port probes only its own token cache and accepts only against an
       unpromised token. Near full, an idle port hands its token to a waiting
       port, after one cycle with its ready at 0, so the hand-over never
       waits on an acceptance from the pin.
     - Testbench run ``test=fill`` (passes, 2,864 cells from four ports and
       from one). Placed timing of W2 at SS in the top's placed run 5.
   * - DR-3
     - At 20 banks a head in bank 17 was seen as bank 1, and a 12-bit count
       wrapped at 4,096 cells.
     - S
     - Every bank, slot and count field is sized from ``BANKS_PER_PARTITION``.
     - ``make lint-banks`` in CI (clean at 3, 4 and 5). The testbench passes
       at 3 and 4 banks. Model at 12, 16 and 20 banks.
   * - DR-4
     - With TCK stopped and ``trst_n`` low, synchronously reset TAP flops kept
       their power-up state, which could select BIST in mid-traffic.
     - S
     - The TAP resets asynchronously from ``trst_n`` and is not scanned. BIST
       needs a core-domain arm that the core reset clears.
     - Testbench run ``test=bist`` (TAP reset with TCK stopped, passes).
       ``make fourstate`` in CI (Icarus from an unknown state with TCK stopped
       while ``trst_n`` is low, no unknown control output, passes).
   * - DR-5
     - BIST missed the 8 table macros, and cells accepted during BIST were lost
       while the tables still described them.
     - S
     - Top March test of the tables. Ports closed from the request to the next
       core reset, and every run ends with a core reset.
     - Testbench run ``test=bist`` (passes). The BIST simulation on the final
       netlists is not run yet.
   * - DR-6
     - With one credit left, iteration 2 of one match and iteration 1 of the
       next both accepted for the same lane.
     - S
     - A lane unmatched after iteration 1 joins the next match only with two
       credits. A failed pick returns its credit.
     - Testbench run ``test=backpressure`` (passes) with the lane FIFO
       overflow assertion in the RTL.
   * - DR-7
     - A lane FIFO of 9 entries against a credit loop of 10 or 11 cycles capped
       a lane at 0.82 to 0.90.
     - S
     - The FIFO holds the loop plus 2 entries (12).
     - Testbench run ``test=workload``: 0.9625 cells per port per cycle
       leave the lanes.
   * - DR-8
     - One queue drains one cell every 8 cycles, so destinations uniform over
       lanes with one class capped a lane at 0.5.
     - S
     - The target is stated for destinations uniform over 64 values, and the
       per-queue ceiling is specified.
     - Testbench runs ``test=workload`` and ``test=hot_queue`` (0.1250 cells
       per cycle).
   * - DR-9
     - About 3,800 wires crossed the spine's centre.
     - S
     - Returns are merged per half where they enter the spine (about 2,600).
     - The top's global-route congestion report. Not reached yet.
   * - DR-10
     - One feed point per bump gave about 3.8% of top drop against a 2.4%
       budget.
     - S
     - Bumps are fed on the M9 straps under each pad. Split 2.0% top, 0.4%
       partition.
     - The ``ir`` check at each level. Not run yet.
   * - DR-11
     - An arbiter that looks only at each port's oldest cell saturates at 0.907.
     - M
     - It looks at least two entries deep.
     - Testbench run ``test=workload`` (0.9729 cells per port per cycle
       accepted).
   * - DR-12
     - A picked queue still looks eligible to the next two matches, which win
       its bank and read nothing.
     - M
     - A recently accepted (lane, bank) pair is requested again only with more
       than one eligible queue.
     - The reference model counts 95 matches without a read in 78,640 reads
       at 16 banks.
   * - DR-13
     - A ring write showed the core a mixed value for a cycle.
     - M
     - Words cross by request and acknowledge.
     - Testbench run ``test=reset_ring`` (configuration write during traffic,
       passes).
   * - DR-14
     - A registered ready still showed 1 at the first edge of a core reset.
     - M
     - Ready and lane valid are gated by the synchronized reset (see SR-3).
     - Testbench run ``test=reset_core`` (passes).
   * - DR-15
     - The ring chain would shift at 125 MHz.
     - M
     - ``ring_clk`` runs at 10 ns in ``shift``.
     - ``shift`` mode timing. Not run yet.
   * - DR-16
     - ``tdo`` launched on the falling edge has no time in the 10 ns budget.
     - M
     - ``tdo`` is launched on the rising edge, and the departure from IEEE
       1149.1 is stated in the interface.
     - ``func`` mode timing of ``tdo``. Not run yet.
   * - DR-17
     - The top's storage alone is about 24,000 flip-flops against 16,000 cells.
     - M
     - The planned size is corrected after the first synthesis.
     - First synthesis: the top's own logic is 115,504 cells at 3 banks.
       Still open and listed in ``signoff/pending``.
   * - SR-1
     - Queue A of a lane has its head in bank 3, and empty queue B of the same
       lane has its reserved slot in bank 3 with its first write at E. With the
       count raised at E-4, the match that wins bank 3 for A and reads at E-1
       picks from state in which B is eligible, and may read B's slot before
       its write.
     - S
     - The count rises at E-2, so the first pick that sees B reads at E+1.
     - Testbench run ``test=order`` (passes). The model with the count at E-4
       finds 1,186 reads before their write, and the Murphi model gives a
       counterexample in 10 cycles. Neither fails at E-2.
   * - SR-2
     - A cell holds its write-queue entry for at least 7 cycles from W0 to the
       write bus register, so 4 entries cap a port at 0.57 cells per cycle.
     - S
     - 10 entries of cell data per port. The top's planned size is corrected
       after synthesis.
     - Testbench run ``test=workload`` (0.9729 cells per port per cycle
       accepted). The top's size is still open
       and listed in ``signoff/pending``.
   * - SR-3
     - An asynchronously asserted reset drops ready and lane valid inside the
       neighbours' setup window.
     - S
     - Reset assertion is synchronized as well as its release, and the port
       gating comes from that flip-flop.
     - Testbench run ``test=reset_core`` (reset asserted mid-cycle, passes).
   * - SR-4
     - The ring had no ready, so bytes sent while the node was still held in
       reset were lost.
     - S
     - ``ring_in_ready`` and ``ring_out_ready`` were added. Ready is 0 while
       the node is in reset.
     - Testbench run ``test=reset_ring`` (access in the first cycle after
       release, passes).
   * - SR-5
     - A flipped next pointer made a queue read and release another queue's
       slots, and the damage spread with good parity.
     - S
     - Link parity is its own error bit. It blocks the head update, stops
       acceptance and reads, and holds a fatal status until core reset.
     - Testbench runs ``test=link_error`` and ``test=link_error_cell`` (pass),
       through the link memory model's fault hook.
