.. ----------------------------------------------------------------------------
.. torrens_voq_route.rst : top-level global and detailed routing
.. ----------------------------------------------------------------------------

=========================================
Run Record: torrens_voq Routing
=========================================

1 Runs
======

The routing runs below start from run 12's clock-tree database (RTL of
``e99ebe4``, abstract of partition run 8, ``make top-cts``). Run 12a is
``make top-route`` with the platform's global-route derating of 0.25 on
every layer from M2 to M7. Run 12b is the same database in its own folder
(``build/torrens_voq_g1``), global-routed by the flow's ``do-5_1_grt`` step
on 4 threads with ``flow/torrens_voq/global_route.tcl`` as
``PRE_GLOBAL_ROUTE_TCL``: M4 to M7 derated by 0.10, M2 and M3 by 0.25.
Run 13 and run 14 are the global routes of those runs' clock-tree
databases, and run 14b is run 14's database again with M2 to M6 blocked
over the partitions (sections 5 to 7).

2 Global Route with the Platform's Derating (Run 12a)
=====================================================

Pin access took 28 minutes (``Took 1678 seconds: pin_access``). The
router's resources after derating and blockages were::

  M2         Horizontal    3093298       2225165          28.06%
  M3         Vertical      4153076       3088747          25.63%
  M4         Horizontal    3174110       2356359          25.76%
  M5         Vertical      3304682       2427819          26.53%
  M6         Horizontal    2762689       1885427          31.75%
  M7         Vertical      2904398       1962985          32.41%

The overflow-removal iterations took about 4.5 minutes each. The
congestion reports written every 5 iterations counted:

=========  ==================  ==============
Iteration  Overflowing tiles   Total overflow
=========  ==================  ==============
5          4,544               7,347
10         2,156               2,687
15         2,181               2,575
=========  ==================  ==============

At iteration 5, 4,090 of the 4,544 tiles overflowed horizontally, and most
lay within 40 um of (200, 200) um, the spine's centre beside the middle
head-table pair. The nets there are write-queue cells, partition returns and
head-table addresses. The partitions' abstracts block M1 to M6 over their
whole area, so east-west wires of the top have M2, M4 and M6 in the spine
and the east column only. The run was stopped at iteration 16, since the
overflow had stopped falling.

3 Global Route with M4 to M7 at 0.10 (Run 12b)
==============================================

=========  ==================  ==============
Iteration  Overflowing tiles   Total overflow
=========  ==================  ==============
5          82                  294
10         4                   5
15         2                   2
end        0                   0
=========  ==================  ==============

The last two tiles were on two nets to partition 1's pins that ran around
partition 0's corner. The final congestion report::

  M2             2225165        902011           40.54%             0 /  0 /  0
  M3             3088747       1240160           40.15%             0 /  0 /  0
  M4             2652743       1124612           42.39%             0 /  0 /  0
  M5             2757116        805548           29.22%             0 /  0 /  0
  M6             2395920        588880           24.58%             0 /  0 /  0
  M7             2543841        206087            8.10%             0 /  0 /  0
  Total         15663532       4867298           31.07%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3143945 um

The step took 3 hours 2 minutes on 4 threads: pin access 38 minutes, global
route 44, slew repair 14 (772 cells resized, 241 buffers), and timing
repair 80. The repair's lines::

  [INFO RSZ-0094] Found 114 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 3335 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2966 hold buffers.

Setup repair ended at -19.7 ps on one clock-gate enable (``_192208_/ENA``,
from ``lane0_ready``), and hold repair at +5.0 ps, the stage's margin. The
database then had 153,972 placed instances.

A timing session at SS on the global-routed database, with propagated
clocks and placement parasitics (the commands of
``flow/common/placed_timing.tcl`` with ``VOQ_PROPAGATED=1``), gave -46.2 ps,
TNS -888.5 ps and 54 failing endpoints. Of these, 27 are ingress-port
``in<p>_valid`` inputs into clock-gate enables (to -46.2 ps) and 3 are
``lane<l>_ready`` inputs into clock-gate enables, 11 are ``init_slot``
registers and 10 the allocator's ``holding_ports`` registers, both behind
the tail tables' read data (to -40.3 ps), 2 are head-table read addresses
from the queue state, and 1 is a tally register::

  -46.2  in0_valid                                                   to  _191887_/ENA
  -40.3  u_write_path.g_port[2].u_tail_table.u_table.u_macro/rdata_out[16]
                                                                     to  u_write_path.u_slot_allocator.g_bank[3].holding_ports[2]$_DFFE_PP_/D
  -33.0  lane0_ready                                                 to  _192208_/ENA

These figures use placement parasitics, not the global route's, and are
read as the size of the problem, not as its sign-off value. An input that
enables a clock gate directly has the gate's early clock against the
port's budget from the mean clock arrival. Whether that takes an RTL change
(a registered enable) or a flow change (gates cloned and placed at the
ports) is open, and it holds back the RTL freeze.

4 Detailed Route (Run 12b)
==========================

Detailed routing of run 12b started with the flow's ``do-5_2_route`` on 8
threads, 20 iterations at most. Its own pin access took 23 minutes, and the
first iteration then reported::

  Completing 10% with 6545 violations.
  Completing 20% with 16637 violations.
  Completing 30% with 21116 violations.
      elapsed time = 00:34:49, memory = 24163.26 (MB).
  Completing 40% with 26729 violations.
      elapsed time = 00:53:07, memory = 24506.39 (MB).

At that pace the first iteration alone takes over two hours, against 75
minutes for the partition's whole detailed route. It had not ended when
this record was written, so the top has no routed database, GDS or
sign-off yet. The top's detailed route does not fit in one working session
on 8 threads as the flow stands.

5 Global Route of Run 13
========================

Run 13's clock-tree database was global-routed with the committed flow
(``make top-route``, M4 to M7 at 0.10) beside run 12b's detailed route. Pin
access took 26 minutes, and the congestion reports counted:

=========  ==================  ==============
Iteration  Overflowing tiles   Total overflow
=========  ==================  ==============
5          157                 183
10         23                  33
15         11                  12
=========  ==================  ==============

The run had not ended when this record was written.

6 Global Route of Run 14
========================

Run 14's clock-tree database (``torrens_voq_place.rst``, section 16) was
global-routed with ``make top-grt`` on 12 threads, M4 to M7 at 0.10. The
first start ended with the working session. The second was started again
from the same database in the next session. The restart first ran the
synthesis again, because the stage hashes had been rewritten, and deleted
its outputs before it was stopped. The top was then synthesized on one
Yosys thread in a folder of its own, twice, with the same netlist both times
(md5 ``4a5c2455``). Its cell statistics equal run 14's line for line, and
its netlist after the scan swap (``2_1_floorplan.odb`` written as Verilog)
is byte for byte run 14's, so the synthesis outputs were copied back and the
stamps of synthesis to the tree renewed by hand. The second start's pin
access took 16 minutes
(``Took 982 seconds: pin_access``), and the congestion reports then counted
the same tiles as in the first start, since the router repeats exactly at a
fixed thread count:

=========  ==================  ==========================
Iteration  Overflowing tiles   Tiles with no capacity
=========  ==================  ==========================
5          280                 52
10         69                  44
15         42                  37
=========  ==================  ==========================

Nearly every tile left was one with no capacity at all, up to 11 um inside a
partition near its pin edge, and close to the channel between the
partitions of a row (x from 186 to 242 um). For example::

  violation type: Horizontal congestion
        srcs: net:net9593
        comment: capacity:0 usage:1 overflow:1
        bbox = (221.1600, 306.0900) - (221.7300, 306.6600) on Layer -

``net9593`` joins two repair buffers in the spine's top row (at x = 187 and
272 um), so its route had no reason to enter partition 1 but the spine's
congestion. The routed partition's abstract blocks only the partition's
own shapes, so the global router saw the gaps between them as free
capacity and took them, and the tiles around the gaps had none. Such tiles
emptied slowly (52, 44, 37), and the flow's step stops with an error when
any overflow is left after 30 iterations. The run was stopped at iteration
16.

The top's floorplan assumes that a partition blocks M1 to M6 over its area
(``doc/floorplan.rst``). ``global_route.tcl`` now says so to the router:
M2 to M6 are obstructed over each partition but the 1.08 um strip along its
pin edge, where only its pins lie. The global route also runs with
``-allow_congestion``, so that a run that ends with overflow still writes
its database for reading, and ``make top-route`` refuses to start the
detailed route from it unless ``TOP_ROUTE_WITH_OVERFLOW=1`` is given.

7 Global Route of Run 14b
=========================

Run 14b is run 14's clock-tree database global-routed with the
obstructions (``make top-grt`` at ``1996ab2``, 12 threads). The step
reported one obstruction band for each partition::

  [INFO FLW-0971] global route: M2 to M6 blocked over g_partition\[0\].u_partition from y 285.930 to 422.280 um
  [INFO FLW-0971] global route: M2 to M6 blocked over g_partition\[2\].u_partition from y 1.080 to 137.430 um

The congestion reports counted:

=========  ==================  ==========================
Iteration  Overflowing tiles   Tiles with no capacity
=========  ==================  ==========================
5          357                 4
10         21                  1
15         5                   0
=========  ==================  ==========================

At iteration 5, 351 of the 357 tiles were horizontal and 310 lay between x
= 200 and 220 um, the spine's centre, where the head tables block M2 and
M4 and every crossing wire passes. The five left at iteration 15 lie at
the pin edges of the head table ``g_head_table[3]`` (x = 219.5 um). The
overflow was gone after iteration 19, and the route took 65 minutes after
pin access (``Took 3900 seconds: global_route``). The final congestion
report::

  M2             1965197        911091           46.36%             0 /  0 /  0
  M3             2760135       1247318           45.19%             0 /  0 /  0
  M4             2385900       1124767           47.14%             0 /  0 /  0
  M5             2324576        809178           34.81%             0 /  0 /  0
  M6             1736253        568343           32.73%             0 /  0 /  0
  M7             2542669        205889            8.10%             0 /  0 /  0
  Total         13714730       4866586           35.48%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3150203 um

The obstructions took 15% of M2 to M6's resources away (13,128,342
in the first start), and the demand and
wirelength stayed within 0.2% of run 12b's (4,867,298 and 3,143,945 um), so
the routes that had used the partitions' gaps found room in the spine.

The repair at global route then took 1 hour 53 minutes: slew repair 19
minutes (1,319 violations, 828 cells resized, 323 buffers), and timing
repair 93 minutes (``Took 5586 seconds: repair_timing``). Its lines::

  [INFO RSZ-0094] Found 258 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 3144 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1158 hold buffers.

Setup went from -28.6 ps to -1.6 ps, left on one clock-gate enable
(``_191257_/ENA``), and hold from -39.9 ps (a queue-state scan input,
``count[4]/SI``) to +5.0 ps, the stage's margin. No antenna violation was
found. The whole step took 3 hours 18 minutes on 12 threads and wrote
``5_1_grt.odb`` with 151,221 placed cells.

=================================  ==================  ==================
Item                               Run 12b             Run 14b
=================================  ==================  ==================
Partitions' area in global route   gaps open           M2 to M6 blocked
Iterations to no overflow          over 15             19
Setup after the repair             -19.7 ps            -1.6 ps
Hold after the repair              +5.0 ps             +5.0 ps
Hold buffers of the repair         2,966               1,158
=================================  ==================  ==================

The detailed route was started from this database with ``make top-route``
(12 threads) and is described in section 9.

8 Project Checks Ahead of the Routed Top
========================================

The scan shift was run on run 14's clock-tree database, written as a
netlist by ``tests/scan/write_netlist.tcl``, together with partition run
11's final netlist, to try the top's chains before the final netlist
exists (``tests/scan/scan_shift.py --top torrens_voq`` with both chain
reports). It shifted all 12 chains (8 through the partitions, 3 core chains
of 13,054 to 13,055 flops and the ring chain of 114) without a mismatch::

  SCAN PASS: 12 chains shifted for 13155 cycles

The flat timing script was run on partition run 11 alone
(``tests/hierarchy/flat_timing.sh build/flat_timing_partition
voq_partition``, 3 threads, about one minute a mode and corner). Every mode
and corner passed. Its figures in ``func`` are given below next to
sign-off's.

==================  ====================  ==========================
Corner              Flat timing           ``signoff``, run 11
==================  ====================  ==========================
Slow, setup         +16.9 ps              +15.4 ps
Slow, hold          +11.0 ps              \-
Fast, hold          +8.4 ps               +8.7 ps
==================  ====================  ==========================

Neither is the final check. The scan shift on the final netlists and the
flat timing of the whole hierarchy wait for the top's routed database.

9 Detailed Route of Run 14b
===========================

The detailed route of run 14b was started with ``make top-route`` on 12
threads, 20 iterations at most, from the global-routed database of section
7. Its pin access and track assignment took 21 minutes, and the first
iteration then reported::

  Completing 10% with 6485 violations.
      elapsed time = 00:05:55, memory = 21224.08 (MB).
  Completing 20% with 16986 violations.
      elapsed time = 00:12:27, memory = 22398.76 (MB).
  Completing 30% with 21585 violations.
      elapsed time = 00:19:53, memory = 24812.09 (MB).
  Completing 40% with 27676 violations.
      elapsed time = 00:35:40, memory = 25646.43 (MB).
  Completing 50% with 36686 violations.
      elapsed time = 00:45:19, memory = 25441.14 (MB).

The violations grow as in run 12b (26,729 at 40%), but on 12 threads the
first 40% took 36 minutes against 53 on 8. The run was still in its first
iteration at the end of the working session, which ends it, so the top
still has no routed database.

10 Second Detailed Route of Run 14b (Run 14c)
=============================================

Run 14c is the detailed route of run 14b's global-routed database again,
with ``make top-route`` on 12 threads and nothing else on the machine. Its
pin access took 21 minutes and its first iteration 2 hours 13 minutes::

  Completing 50% with 36686 violations.
      elapsed time = 00:37:35, memory = 25424.48 (MB).
  Completing 80% with 53473 violations.
      elapsed time = 01:24:33, memory = 30477.66 (MB).
  Completing 100% with 63196 violations.
      elapsed time = 02:12:44, memory = 29708.23 (MB).
  [INFO DRT-0199]   Number of violations = 84534.
  [INFO DRT-0267] cpu time = 25:10:25, elapsed time = 02:12:56, memory = 28719.02 (MB), peak = 32377.46 (MB)

The partition's route (run 11) spent 3.7 times its first iteration on the
whole route, which puts the top's at about 8 hours, more than a working
session. Two routes had already been lost that way, so the router was made
to write its database after every iteration. OpenROAD's detailed router
does so, as ``drt_iterN.odb``, when the debug group ``snapshot`` of DRT is
set. ``flow/torrens_voq/route_snapshots.tcl`` sets it for the top's route
(as ``PRE_DETAIL_ROUTE_TCL``, given to ``do-5_2_route`` by ``top.mk``), and
``make top-route TOP_ROUTE_FROM=drt_iterN.odb`` continues from such a file
with ``flow/torrens_voq/route_resume.tcl``. A route read back keeps its
wires: the router's first three iterations then run in its incremental
mode, route only nets without a wire and find the violations, and the later
ones repair them as in an unbroken route. Both scripts were tried on the
platform's gcd design first: snapshots were written after iterations 0 to
2, and a route resumed from iteration 0 found 49 violations and ended with
none after its fourth iteration. A missing snapshot stops the stage
(``ORD-0007``).

Run 14c had been started before the scripts existed. The debug group was
therefore set in the running router through a debugger call to
``set_debug_level DRT snapshot 1`` (gdb, with the other threads held),
after the same call had been tried on a gcd route. The router went on, and
wrote ``drt_iter0.odb`` (313 MB) at the end of its first iteration. Its
snapshots are kept in ``build/torrens_voq/snapshots``.

11 Flat Timing Trial at Global Route
====================================

To try the flat timing script on the whole hierarchy before the top is
routed, run 14b's global-routed database was written as a netlist (without
its physical-only cells, as the final report does) and as SPEF from the
global route's estimated parasitics (``estimate_parasitics -global_routing
-spef_file``). ``tests/hierarchy/flat_timing.sh`` then timed it in ``func``
with partition run 11's final netlist and SPEF in each of the four
partitions (2 threads, about 11 minutes a corner)::

  FIGURE flat_timing func slow setup_ps=-83.7 hold_ps=15.7 inward_setup_ps=38.4 inward_hold_ps=49.3 outward_setup_ps=-83.7 outward_hold_ps=92.5 unannotated=0
  FIGURE flat_timing func fast setup_ps=55.0 hold_ps=-14.6 inward_setup_ps=262.5 inward_hold_ps=-14.6 outward_setup_ps=55.0 outward_hold_ps=39.0 unannotated=0

The worst setup paths are the chain ends of partition 1 to ``scan_out[3]``
(-83.7 ps) and ``scan_out[2]`` (-45.2 ps), which the ingress ports' budget
of 430 ps applies to in ``func``. The top's output buffer of each sits next
to the partition, and its 76 fF wire to the south edge has a slew of
1,424 ps at the port, which the flow's repair does not see, because the
libraries' slew limit applies to the buffer's pin (218 ps there). Every
functional path out of a partition had at least 108 ps. The top's own
worst paths read -12.5 ps (``lane1_ready`` into a clock-gate enable) and
-11.1 ps (head-bank state into a head table's address). At FF, five paths
from the top's write queues and token credits into partition input
registers missed hold by up to 14.6 ps.

The same trial in ``shift`` passed setup at SS (+4,343.8 ps) and met the
same hold misses at FF (-14.6 ps), since the functional paths are timed at
the 10 ns shift clock there too::

  FIGURE flat_timing shift slow setup_ps=4343.8 hold_ps=15.7 inward_setup_ps=4343.8 inward_hold_ps=49.3 outward_setup_ps=5279.3 outward_hold_ps=92.5 unannotated=0
  FIGURE flat_timing shift fast setup_ps=4912.7 hold_ps=-14.6 inward_setup_ps=4912.7 inward_hold_ps=-14.6 outward_setup_ps=5418.0 outward_hold_ps=39.0 unannotated=0

In ``bist`` at SS it read the same as in ``func`` (-83.7 ps on
``scan_out[3]``)::

  FIGURE flat_timing bist slow setup_ps=-83.7 hold_ps=15.7 inward_setup_ps=38.4 inward_hold_ps=49.3 outward_setup_ps=-83.7 outward_hold_ps=92.5 unannotated=0

The fast corner of ``bist`` had not ended when this was written.

The flow's own timing of the same database, with the partition's views,
gave ``scan_out[3]`` +10.6 ps, and the partition's clock to
``scan_out[1]`` 270 ps against 357 ps flat. The views had been written
straight after ``extract_parasitics``, whose results the timer does not use
until they are read back as SPEF: the view session reported 28,949
unannotated drivers and no wire capacitance on the clock nets, so every arc
lacked its wires. ``6796576`` writes and reads the SPEF and stops on a
loaded driver without parasitics (``027074b`` keeps that check to the routed
view, whose clock nets are not ideal). The corrected views of partition run 11
(``build/voq_partition/abstract_final_r11b``) differ from the ones that run
14 was built with as follows.

=======================================  ==============  ==============
Arcs of the 1,243 outputs, 1,313 inputs  Slow view       Fast view
=======================================  ==============  ==============
Clock to output                          +70.1 ps mean   +49.5 ps mean
Input hold requirement                   +48.0 ps mean   +44.3 ps mean
Input setup requirement                  -44.3 ps mean   -40.9 ps mean
=======================================  ==============  ==============

The top's repair therefore met setup into the partitions with about 44 ps
to spare that it did not count, and hold with up to 63 ps less than it
needed, which the flat trial shows as the -14.6 ps at FF. The partition's
own sign-off (run 11) times the partition flat and is not affected. Run 14
goes on with the views it was built with (``TOP_VIEWS=kept``), its sign-off
reads the corrected ones, and the boundary's hold misses are left to an ECO
on the routed database that reads them too.

12 Resumed Detailed Route (Run 14d)
===================================

Run 14d went on from run 14c's snapshot after its second iteration
(``drt_iter1.odb``, 16,363 violations) with ``make top-route TOP_VIEWS=kept
TOP_ROUTE_FROM=drt_iter1.odb`` on 12 threads. Pin access and track
assignment took about 20 minutes. The router's first iteration on the read
database, which it runs in its incremental mode, then took 2 hours 35
minutes (28 hours 39 minutes of CPU, peak memory 34.5 GB) and ended at
17,899 violations, of which 3,102 were M2 spacing, 2,788 M2 end-of-line
keep-out and 1,566 M1 spacing. Its second iteration, also incremental, was
at 50% after 1 hour 12 minutes with the count unchanged, and was stopped.

The cause is the router's schedule. On a database that already has wires,
its first three iterations route only the nets that have none, so they
cannot repair a violation, and at the top each of them is a pass over the
whole die. The platform's gcd showed the same when resumed from its first
snapshot (49, 49 and 49 violations, then 0).

``616dc21`` therefore steps the router one iteration at a time
(``detailed_route -single_step_dr``) in ``route_resume.tcl``: one
incremental pass, which finds the violations, then the router's own repair
schedule from its fourth iteration on, until no violation is left or the
iteration limit is reached. On gcd's snapshot the first pass found 49
violations and the second left none. Snapshots are not written in this
mode.

The following table compares the two ways of going on from a snapshot.

=================================  ====================  ====================
Violations after each pass         Stock resume          Stepped resume
=================================  ====================  ====================
gcd, from ``drt_iter0.odb``        49, 49, 49, 0         49, 0
Top, from ``drt_iter1.odb``        17,899, then stopped  not run
=================================  ====================  ====================

A probe timed the global-routed top of run 14b against the corrected
partition views (``abstract_final_r11b``) with the global route's
parasitics. It read hold -5.3 ps at FF in ``func`` (4 endpoints, from the
write queues into partition input registers) and setup -80.8 ps at SS (10
endpoints, the scan outputs behind a 1,425 ps slew on the top wire). No
clock buffer of the top drives the partitions' clock pins alone, so the
partitions cannot be clocked earlier by a Vt swap, and both misses need
buffers. They were not fixed on run 14.

Run 14's build folder, with its snapshots, was lost with its machine
before the stepped resume could run at the top. The top is built again
from synthesis as run 15 (``torrens_voq_place.rst``), on the corrected
partition views from the start, and with a slew limit of 320 ps on its
output ports, so that the flow's repair buffers the long wires to the scan
outputs.

13 Global Route of Run 15
=========================

Run 15's tree (``torrens_voq_place.rst``, section 17) was global-routed in
the same ``make top-grt`` on 12 threads, M2 to M6 blocked over the
partitions as in run 14b. Pin access took 6 minutes (``Took 376 seconds:
pin_access``) and the route 27 minutes, against 16 and 65 on the old
machine. The congestion reports counted:

=========  ==================  ==========================
Iteration  Overflowing tiles   Tiles with no capacity
=========  ==================  ==========================
5          342                 5
10         25                  1
15         3                   1
=========  ==================  ==========================

The overflow was gone after the 17th extra iteration. The final report::

  M2             1965017        912517           46.44%             0 /  0 /  0
  M4             2387168       1128802           47.29%             0 /  0 /  0
  M6             1737559        561593           32.32%             0 /  0 /  0
  M7             2592637        201744            7.78%             0 /  0 /  0
  Total         13769470       4875111           35.41%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3157475 um

The repair then found 802 slew violations (619 cells resized, 305
buffers), took setup from -156.4 ps (194 endpoints) to -42.3 ps (6
endpoints, TNS -110.3 ps, the worst at ``g_head_table[0]``), and inserted 2,451 hold
buffers, which took hold from -96.7 ps to +5.0 ps, the stage's margin. The
timing repair took 99 minutes (``Took 5964 seconds: repair_timing``) and
the whole step 2 hours 23 minutes.

The same database timed at SS in the session of ``placed_timing.tcl``
(propagated clocks, placement parasitics) read -59.1 ps, TNS -2,172.6 ps
and 91 failing endpoints. No scan output is among them. The worst paths
start at the tail tables' read data and end at the allocator's
``init_slot`` and the write queues' ``entry_next`` registers::

  813.0  813.0   clock network delay (propagated)
   ... u_write_path.g_port[1].u_tail_table.u_table.u_macro/rclk (fakeregfile_64x64)
  653.2 1720.2   clock network delay (propagated)
   ... init_slot[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -59.1   slack (VIOLATED)

The tail table is clocked 160 ps after the register that captures its
data. ``cts_finish.tcl`` hung the four tail tables' clock pins on one clock
net at level 17 of 20, 107 to 133 um from the net's driver
(``FLW-0953``), so their clock wire alone is a long one. The fix is a tap
near each tail table at an arrival no later than the registers' mean,
which changes the tree, and so reruns the tree and global route. It was
not made in run 15, whose detailed route was started as it stands.

=================================  ==================  ==================
Item                               Run 14b             Run 15
=================================  ==================  ==================
Partition views                    run 11, no wires    run 12, extracted
Iterations to no overflow          19                  17
Setup before the repair            -28.6 ps            -156.4 ps
Setup after the repair             -1.6 ps             -42.3 ps
Hold after the repair              +5.0 ps             +5.0 ps
Hold buffers of the repair         1,158               2,451
Whole step                         3 h 18 min          2 h 23 min
=================================  ==================  ==================

The scan shift was run again on run 15's global-routed database, written
as a netlist by ``tests/scan/write_netlist.tcl``, with partition run 12's
final netlist, as in section 8. It shifted all 12 chains without a
mismatch::

  SCAN PASS: 12 chains shifted for 13155 cycles

14 Detailed Route of Run 15
===========================

Run 15's detailed route was started from its global route with ``make
top-route TOP_THREADS=14``, 20 iterations at most, writing a snapshot after
each iteration (section 10). Pin access and track assignment took about 7
minutes, and the first iteration 50 minutes::

  Completing 80% with 54047 violations.
      elapsed time = 00:32:55, memory = 31153.94 (MB).
  [INFO DRT-0199]   Number of violations = 85157.
  [INFO DRT-0267] cpu time = 10:44:24, elapsed time = 00:49:40, memory = 29194.90 (MB), peak = 32844.98 (MB)

The violations by kind and layer after that iteration::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1229      0   1052      0    246      0     65      0
  Metal Spacing     1256   2062      0   5954      0   2990      0    563      0     85      0     20
  Short                0   8710    516   3136     83   3333    152   1013     62    742     31     30
  eolKeepOut           0  16074      0   3767      0   4421      0    564      0     96      0     21

Most are on M2 to M4, the layers of the cells' pin access and the spine's
east-west wires. The count matches run 14c's (84,534), so the corrected
views and the port slew limit did not change the route's difficulty, and
the new machine took the iteration in 50 minutes against 2 hours 13. The
snapshot ``drt_iter0.odb`` was written, and the route was in its second
iteration when this was written. It ends with the working session; a later
session on the same build folder goes on with ``make top-route
TOP_ROUTE_FROM=drt_iterN.odb`` from the last snapshot.

15 Stepped Resume of Run 15
===========================

The build folder of section 14 was still there in the next working session,
and the route was resumed from ``drt_iter0.odb`` with ``make top-route
TOP_THREADS=12 TOP_ROUTE_FROM=drt_iter0.odb``, the first use of the stepped
resume of section 12 at the top. Pin access and track assignment took 401
seconds. The first pass then stopped at once::

  [INFO DRT-0195] Start 0th optimization iteration.
  [ERROR DRT-1231] Pin u_write_path.g_port\[2\].u_write_queue.store\[0\]\[96\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_write_path.g_port\[1\].u_write_queue.wr_cell\[145\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_write_path.g_port\[1\].u_write_queue.wr_cell\[198\]$_DFF_P_/D does not have access point
  [ERROR DRT-1231] Pin u_write_path.g_port\[2\].u_write_queue.commit\[2\]\[30\]$_DFF_P_/D does not have access point
  Error: route_resume.tcl, 60 DRT-1231

The four pins are write-queue flop inputs, and each has one preferred access
point stored in the snapshot (read back with ``getPrefAccessPoints`` in a
separate session). The router started from the global route had no such
error, and the cause inside the router was not found. The route was
therefore started again from the global route (section 16). Stripping the
wires of these pins' nets before the router starts, as is done for an ECO
that meets DRT-1231, was not tried.

16 Detailed Route of Run 15, Second Start
=========================================

The detailed route was started again from run 15's global route with
``make top-route TOP_THREADS=14``, on the same database and settings as in
section 14. Its first iteration repeated section 14's exactly (85,157
violations), in 45 instead of 50 minutes. The router's repair iterations,
which rip up only around violations from the fourth iteration on, then
cleared the rest quickly. The violations after each iteration and its
elapsed time were as follows.

=========  ============  ============
Iteration  Violations    Elapsed
=========  ============  ============
0          85,157        45 min
1          16,566        73 min
2          11,694        52 min
3          724           27 min
4          228           9 min
5          129           8 min
6          77            6 min
7          59            47 min
=========  ============  ============

The seventh iteration, the router's first on its larger guide tiles, ran on
a single thread for its last 30 minutes. The 59 violations it left lie on
M2 to M4::

  Viol/Layer          M2     V2     M3     V3     M4     V4
  CutSpcTbl            0      0      0      1      0      1
  EOL                  0      0      0      0      1      0
  Metal Spacing        2      0     12      0      7      0
  Short               12      1     11      0      3      0
  eolKeepOut           3      0      1      0      4      0

The whole route to that point took 4 hours 33 minutes (pin access and track
assignment 6 minutes), with a peak of 36.0 GB. The eighth iteration was
running when the working session ended, which stops it. The snapshots
``drt_iter0.odb`` to ``drt_iter7.odb`` stay in the build folder, and a later
session on the same folder goes on from ``drt_iter7.odb`` with the resume of
section 15 and its stripped nets. The ECO stage, GDS and ``signoff run`` of
the top did not start.

17 Tail-Table Clocks, Looked At Again
=====================================

Section 13 compared the tail tables' clock (813 ps) with that of the
``init_slot`` registers (653 ps), which are among the earliest registers of
the core clock. A session with the slow corner alone and placement
parasitics on run 15's tree database read the tail tables' clock pins at
814 to 832 ps, against a mean of 761 to 771 ps for the registers that
capture their read data and 754 to 777 ps for those that launch into them.
The tail tables are therefore about 55 ps late against the registers on
their paths, and 160 ps late only against ``init_slot``.

Two fixes were tried and neither was kept.

* Clock nets on M4 to M7 at global route (trial 16a, from run 15's tree,
  2 threads). The block already carried M4 to M7 as its clock layers from
  the platform's floorplan step, and the global route came out identical to
  run 15's (3,157,475 um, the same use on every layer). The clock wire's
  layers are not the cause.
* A tap by arrival in ``cts_finish.tcl``, tried on the tree step alone. A
  buffer moves to the tree net within 30 um of its macro pin whose arrival,
  with the buffer's delay, is nearest the mean arrival of the registers on
  the macro's paths. With the level rule dropped, the partition's macros
  came out 60 to 100 ps late, where the level rule keeps them within 30 ps.
  With the level rule kept and a move made only where it comes closer, the
  partition's tree database was identical to run 12's (same checksum), and
  the top's head-table buffers moved to within 7 ps of their registers. The
  tail tables kept their taps, because the flow's session, with both
  corners loaded, reads them only 10 to 18 ps late (663 to 670 ps against
  651 to 658 ps). Which corner that session's arrivals belong to was not
  settled, so the change was not taken into the flow.

18 Resume of Run 15 from Its Seventh Iteration
==============================================

The next working session found the build folder of section 16 intact and
went on with ``make top-route TOP_THREADS=14 TOP_ROUTE_FROM=drt_iter7.odb``,
the first routed resume with stripped nets. The first attempt passed pin
access and track assignment, and stopped 15 minutes into its first pass on
a scan-enable pin::

  Completing 20% with 1365 violations.
  [ERROR DRT-1231] Pin u_write_path.g_port\[3\].u_write_queue.store\[8\]\[124\]$_DFF_P_/SE does not have access point
  Error: route_resume.tcl, 88 DRT-1231

The recipe took the pin name from the log, and the second attempt stripped
its net (``[INFO FLW-0972] route_resume: 1 nets stripped of their wires``)
and ran without that error. Its passes gave the following counts.

=========  ======================  ============  ============
Pass       Rip-up                  Violations    Elapsed
=========  ======================  ============  ============
0          incremental, guided     3,915         45 min
1          around violations       343           98 min
2          around violations       82            7 min
3          around violations       59            64 min
4          around violations       59            22 min
=========  ======================  ============  ============

The snapshot held 59 violations when it was written (section 16), but the
first pass over the read-back database found 3,915. The shorts, end-of-line
and cut-spacing rows are those of section 16, and the rest is metal spacing
on M1 and M2 that the snapshot did not have::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4
  CutSpcTbl            0      0      0      0      1      0      1
  EOL                  0      0      0      0      0      1      0
  Metal Spacing     1137   2706      0     13      0      7      0
  Recheck              0      8      0      3      0      0      0
  Short                0     15      1     11      0      3      0
  eolKeepOut           0      3      0      1      0      4      0

The repair passes then brought the count back to 59 in 2 hours 50
minutes, with a peak of 40.3 GB, and pass 4 left it there, so the resume
gained nothing on the snapshot. Pass 3 ran on a single thread for most
of its 64 minutes (cpu time 1:13:17 for 1:03:36 elapsed), as the seventh iteration of section
16 did for its last 30. The 129 violations after section 16's fifth
iteration (``5_route_drc.rpt-5.rpt``) lie mostly in two clusters between x
= 190 and 220 um, at y = 160 to 180 um and 230 to 250 um, just below and
above the four head tables (x = 175 to 220 um, y = 198 to 226 um), and many
are between signal vias and the VDD and VSS straps.

The read-back was checked on the partition, whose route takes minutes, in
a scratch folder with the same resume script and its first pass alone, on
4 to 8 threads. The snapshots came from a route of run 12's global route in
the same folder with the top's snapshot hook. The results were as follows.

========================================  ==============  ==============
Database read back                        Router count    After pass 0
========================================  ==============  ==============
Run 12's finished route (``5_2_route``)   0               51
Snapshot after iteration 0                13,436          stopped, DRT-1231
Snapshot after iteration 1, 1 net strip   3,320           3,191
========================================  ==============  ==============

The 51 on the finished route are metal spacing on M1 (12) and M2 (39),
the class that the top gained, although that route's GDS passes the kit's
DRC deck in the partition's sign-off run 12. A snapshot read back kept its
repair on the partition, apart from the pin without access point. Reading a
routed database back therefore adds M1 and M2 spacing markers that the
router had not reported, 51 on the partition's finished route and 3,843 on
the top's snapshot, and at the top their repair is slow because of the
single-threaded passes. Whether the top's
markers were real in the layout was not checked.

The resume writes no snapshot of its own, and 13 passes were left, at 20 to
60 minutes each. It could not end within the working session, so it was
stopped at the start of pass 5, 4 hours 28 minutes after it began, and
nothing of it was kept. ``drt_iter7.odb`` is still the furthest point of
run 15's route.

19 Tail-Table Clocks by Parasitic Estimate
==========================================

Section 17 left open which corner the flow's two-corner session reads. Run
15's tree database (``4_1_cts.odb``) was timed twice with placement
parasitics and the platform's wire estimate (``setRC.tcl``), once with the
slow and fast corners loaded as the flow loads them and once with the slow
corner alone. ``arrival_max_rise`` at the tail tables' ``rclk`` pins was
the same in both (813.0 to 831.0 ps), so in a two-corner session it gives
the slow corner. The difference of section 17 comes from the clock wires'
estimate instead. The tree step's session (``cts_prepare.tcl``) sets
``set_wire_rc -clock -layer M5``, and the separate sessions take the
platform's clock wire, which has about 2.7 times the resistance per um.
One BUFx12 (``clkbuf_macro_10``) drives the clock pins of all four tail
tables over 107 to 133 um, so that one stage holds most of the difference.

The same check on run 15's global-routed database (``5_1_grt.odb``, slow
corner alone, global-route parasitics) gave the clock that the router's
layers give. The figures at tail table 0 were as follows.

=====================================  ==================  ==================
Session                                ``rclk`` arrival    Macro buffer stage
=====================================  ==================  ==================
Tree step, clock wires as M5           663 to 670 ps       \-
Tree database, platform clock wires    816.9 ps            217.1 ps
Global route, routed layers            692.3 ps            138.3 ps
=====================================  ==================  ==================

At global route the tail table's clock comes 95 ps after that of
``init_slot[6]`` (597.8 ps), and the worst path from it still meets setup
by 12.6 ps. The worst setup paths of that session lie elsewhere::

  worst slack max -48.8
  tns max -559.5
  _191570_/ENA (ICGx1_ASAP7_75t_L)     1514.4 1563.2  -48.8 (VIOLATED)
  u_read_path.g_head_table[0].u_head_table.u_macro.u_macro/raddr_in[0] (fakeregfile_64x64) 1525.6 1567.3  -41.8 (VIOLATED)

The tail tables are therefore late because of one long clock wire, which
the tree step's estimate hides, and not because of the corner. A buffer
beside the tail tables, driven from a tree net near them, is the fix that
follows, and the tree step has to time it with the platform's clock wire.
It needs a new tree and global route of the top, and was not made in this
session.

20 Detailed Route of Run 15 to Its Seventh Iteration
===================================================

The route now stops after iteration 7 (``TOP_ROUTE_END_ITERATION``,
commit ``556d215``), so that it writes its database within a working
session. ``make top-route TOP_THREADS=14`` went again from run 15's global
route, with the same stage scripts as section 16, and repeated that
route's counts exactly (85,157 after iteration 0, 16,566, 11,694, 724,
228, 129, 77 and 59). It took 4 hours 14 minutes with a peak of 37.4 GB.
The router's lines at the end were::

  [INFO DRT-0199]   Number of violations = 59.
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 2811358 um.
  Total number of vias = 2178928.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

The top therefore has a routed database (``5_route.odb``) with 59 router
violations and no antenna violation. The ECO stage (``make top-eco``)
read it with extracted parasitics and gave::

  [INFO FLW-0960] eco before slow  setup WNS  -104.57  hold WNS    -6.60
  [INFO FLW-0960] eco before fast  setup WNS   152.12  hold WNS    -5.55
  [INFO FLW-0961] eco before setup violations 305, hold violations 37
  [INFO FLW-0963] eco: 626 swaps for setup, 389 for hold
  [ERROR FLW-0965] eco: slew pin scan_out[3] not found

The Vt swaps left 10 setup paths short of the 15 ps margin and 29 hold
paths short of 5 ps. The stage then stopped in its slew step, whose parser
looks up every slew violator as a cell pin, while at the top the worst are
output ports (``scan_out[3]``). The swaps were not written, and the GDS,
the final report and ``signoff run`` of the top were not reached. The
setup of -104.6 ps at the slow corner is far below the global route's
-42.3 ps and has not been read path by path yet.

21 Open Items
=============

* The ECO stage at the top. Its slew step has to take output ports as
  well as pins (``flow/common/eco.tcl``), then the ECO, GDS and
  ``signoff run`` of run 15's routed database can follow. The routed
  setup of -104.6 ps has to be read path by path.
* The 59 violations of run 15's route (section 20), for a scripted repair
  on the routed database, and the clusters beside the head tables, which
  the tree of trial 16d (``torrens_voq_place.rst``, section 18) may
  remove.
* The tail tables' clock (section 19), a buffer beside them with the tree
  step timed on the platform's clock wire, and the worst global-route
  paths into a clock gate's enable and head table 0's read address
  (-48.8 and -41.8 ps).
* Flat timing of the final netlists, the scan shift on them and the top's
  IR maps, which wait for the top's GDS.
* Runs 12 and 13 rest on partition runs 8 and 9, and run 14 on partition
  run 11, whose folders were lost with their machines. Run 15 rests on
  partition run 12.
