.. ----------------------------------------------------------------------------
.. verification.rst : testbench, coverage and mutation results
.. ----------------------------------------------------------------------------

=================================
Torrens-VOQ Verification Record
=================================

1 Testbench
===========

The testbench (``tb/torrens_voq_tb.sv``) drives the top's ports and checks
them against the Torrens-VOQ Interface document. Every accepted cell must
leave exactly once, on its lane, in order within its queue, with its data and
descriptor, and ready and valid must follow the reset and BIST rules of its
section 5. The partition is tested where it stands, inside the top. The twelve
runs that the sign-off command executes are fixed in ``design.json``. They are
listed below with their simulation times on RTL ``8b44ed8``, whose top differs
from the present one only in the BIST select of the tables. The times of the
``reset_ring`` and ``bist`` runs are those of their present form on RTL
``cb27880``.

==================  ========  ===============================================
Run                 Time (s)  Covers
==================  ========  ===============================================
workload            0.26      All ports and lanes busy, uniform destinations
order               0.52      Order within a queue, two cells back to back
fill                2.12      Buffer filled to its last slot from four ports
                              and from one
hot_queue           0.55      One queue, the ceiling of one cell in 8 cycles
backpressure        0.39      Lanes that hold ready low
reset_core          3.60      Core resets in traffic, 128 of them sampled low
                              at a single edge, first access after each
reset_ring          0.51      Ring reset alone in traffic, and OCCUPANCY
                              read at once after ring resets of 3, 14 and
                              53 ring_clk edges
bist                11.36     BIST in traffic, 24 BIST runs with one faulty
                              link word each (section 4), and a run with tck
                              stopped whose BIST_STATUS is read during the
                              core reset that ends it
status              0.35      Status registers across each reset
mixed               0.52      Configuration writes in traffic
link_error          0.24      Link parity error, fatal state
link_error_cell     0.58      Payload parity error count
==================  ========  ===============================================

2 Coverage and Mutants
======================

The sign-off command measures line and branch coverage of the RTL over the
twelve runs and draws mutants from the synthesized netlist, 30 from all logic
and 20 from control logic. The figures are given in the following table. The
top's figures are those of RTL ``6f0a90a`` with its testbench
(``signoff run signoff/torrens_voq.toml --only
lock,design,bench,coverage,mutants``), whose survivors were mutants 2, 9
and 28, the same changes and figures as on RTL ``cb27880`` and
``18c87c1``, where the third was numbered 27, and
the partition's those of its sign-off run on run 11 (``signoff run
signoff/voq_partition.toml --record``, flow of ``8126db7``), whose bench
includes the present ``bist`` run (section 4). Its survivors were mutants
23, 101 and 106.

=============================  ==================  ==================
Item                           torrens_voq         voq_partition
=============================  ==================  ==================
Lines covered                  99.8%               100%
Branches covered               99.6%               100%
Mutants caught, all logic      27 of 30            29 of 30
Mutants caught, control        20 of 20            18 of 20
=============================  ==================  ==================

3 Surviving Mutants
===================

Each surviving mutant was applied by hand to a copy of the RTL and run
through all twelve runs with the sign-off command's own compile line. The
top's survivors 9 and 109 are the changes that were numbered 8 and 108 on
RTL ``d1bb346``. The runs by hand for the top were made on that RTL with the
earlier ``bist`` run and have not been repeated on later RTL. On
``18c87c1`` no control mutant survived. The draw follows the synthesized
netlist, so a number there need not name the same change as before, and
survivor 109 is kept below as found on the earlier RTL. Those
listed below change no behaviour that the Interface document defines, so no
test can catch them without asserting more than the specification requires.

**Top, survivor 2.** The gate of output 0x3C of port 2's sweep decoder in
the queue state ignores ``init_valid``. The decoder's inputs, ``init_dest``
and ``init_slot``, are loaded together only by a sweep step, and port 2 holds
0x1F after its sweep, so the gate never acts once the sweep has ended. During
a sweep it writes again the value that the sweep step just wrote. A core reset
right after step 28 leaves one head-bank register different until step 28 of
the next sweep rewrites it, and no cell can enter or be picked before that
sweep ends. The twelve runs pass, and a copy that also resets the core at
every offset from 0 to 99 cycles into the sweep passed for three seeds.

**Top, survivor 9.** Lane 2 may ask for bank 3 again right after a match
there, even when the bank holds no second queue of the lane. The match can
then end without a read, and the lane's credit comes back, as section 4 of
the specification allows. Reads still never meet a write or a second read,
and data, order within a queue and the FIFO bound do not change. Only the
choice between queues and the share of empty matches change, which the
Interface document leaves free apart from the 0.95 floor. The workload figure
over seeds 1 to 8 was 0.9609 to 0.9690 with the mutant against 0.9606 to
0.9680 without it.

**Top, survivor 109.** The functional write enable of port 3's tail table is
held at 1, so outside BIST the table writes its last word again at its last
address in every idle cycle. The write pipeline's address and data registers
change only with a new write, so the table keeps its contents. After a core
reset the stale word lands before the first write of the initialization
sweep, which then writes every entry. A copy with this change in all four
tail tables passed all twelve runs, from the bench's own start and from all
ones.

**Top, survivor 27.** Numbered 28 on ``6f0a90a``. The chip enable of one link SRAM is held at 1, so the
macro also reads in idle cycles. Its write enable is never 1 without the chip
enable, so the stored words do not change, and the read crossbar and the BIST
compare use the macro's output only in the cycle after a real read. The cost
is the power of the idle reads. A copy that inverts the output of all twelve
link macros in every cycle that does not follow a real read also passes.

**Partition, survivor 23.** Lane 2's term of the single-read check of bank 0
in the read crossbar is held at 1, so two lanes reading one bank at one edge
would return a normal read instead of both error bits. The read scheduler
never matches two lanes to one bank, and a copy of the RTL with an error on
two accesses to one bank at one edge passed all twelve runs. The guard is
therefore never exercised from the ports.

**Partition, survivors 101 and 106.** The enable of the three memories of
bank 1 (101) or bank 2 (106) is held at 1 in functional mode. A real access
keeps its address and write enable, so the only change is an extra read of
entry 0 in idle cycles, whose data reaches no output, because the return
registers select a bank only in the cycle after a real read of it. The cost
is power.

4 Known Weaknesses
==================

**Partition, mutants 105 and 109.** The partition's BIST engine waits four
cycles after its last read, which covers the compare pipeline. Mutant 105
lets the drain counter count in every state, and mutant 109 removes its
reset, so in both the drain can end early. A wrong word that only the last
reads of the March see is then reported as done without fail, which section 7
of the Interface document forbids. Both mutants survived while the ``bist``
run planted its only faulty word at write 20 of a BIST run, which the March
reads again about 2,300 cycles before its end.

The ``bist`` run now makes two BIST runs for each of the 12 link memories
before its traffic starts, 24 in all, with the plusargs
``+link_fault_write=1300 +link_fault_late=1025 +link_fault_stride=2560``.
Each of them holds exactly one faulty word and must end with fail. The first
run of a pair holds write 1,025, the first write of the fifth March element,
at entry 255. Only the last read of the March sees that word again. The
second run holds write 20 (1,300 counted from the start of the pair), which
the second element reads. The late fault comes first so that BIST run 0 also
meets the engines straight from power-up. The link memory model numbers
writes only after 8 cycles in a row without a write, because a netlist
started from all ones writes the link memories at its first edges, before the
reset acts. Without this, the hand run with ``+link_fault_write=1025`` placed
its faulty word 257 cycles before the end of the March when started from all
ones, and mutant 105 passed it.

The mutant check of the partition was run on the present RTL with these runs,
as ``signoff run signoff/voq_partition.toml --only lock,design,bench,mutants``.
It starts the bench from all ones. Its result for the two mutants is given in
the following table, together with the same mutant bench started from zeros.

=======  ============================  ======================  ===============
Mutant   Change                        From all ones           From zeros
=======  ============================  ======================  ===============
105      Drain counter counts in       Caught, in all 12       Caught, in the
         every state                   late-fault BIST runs    same 12 runs
109      Drain counter has no reset    Caught, in BIST run 0   Survives
=======  ============================  ======================  ===============

Mutant 109 can show only in the first BIST run after power-up, and only when
the counter powers up at 2 or 3, because every drain that ends normally leaves
it at 0. A simulation from zeros cannot catch it. No run resets the core
during the four cycles of a drain, which would also leave the counter
mid-count, so that case is not tested.

Note that the longer run also moved the random draws of the TAP walk that
follows it. With Verilator seeds 2 and 3 the walk then compared the bit that
BIST_START captures, which the Interface document leaves open, against a
random value and failed. The TAP model now masks that bit instead of holding
an x in it.
