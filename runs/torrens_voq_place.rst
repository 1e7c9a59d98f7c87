.. ----------------------------------------------------------------------------
.. torrens_voq_place.rst : top flow brought to a legal placement
.. ----------------------------------------------------------------------------

=========================================
Run Record: torrens_voq to Placement
=========================================

1 Runs
======

The top RTL was synthesized with the partitions as black boxes and taken
through floorplan, power grid and placement. Runs 1 and 2 used four banks per
partition and a hand-written view of the partition. Run 3 used three banks
per partition and the view that ``make partition-abstract`` writes, one
corner a session. Run 3 started while the partition's own 3-bank placement still
stopped in its placement checks (macros outside its core), so run 3's view
was written from a resized global placement (``3_4_place_resized.odb``). The
partition flow has since placed the 3-bank partition legally (partition run
4 in ``voq_partition_place.rst``), and ``make partition-abstract`` now writes
the view from that database. The outline and
pins are those of the partition's floorplan, but every partition timing
figure below is an estimate.

The runs are listed in the following table. Overflow is that of a global
route (M2 to M7, adjustment 0.25) on the database after global placement.

=====  =========  =============  ========  ========  =========  =========  =====================
Run    Banks      Stage reached  Cells     Die (um)  Overflow   WNS (ps)   Result
=====  =========  =============  ========  ========  =========  =========  =====================
1      4          floorplan      135,097   --        --         --         TAP flops, see run 2
2      4          global place   122,074   499x444   57,114     --         repair stopped
3      3          legal place    115,504   446x423   8,332      -730.1     placed, timing missed
=====  =========  =============  ========  ========  =========  =========  =====================

2 Causes
========

**Repair on scan_en.** After the scan swap, ``scan_en`` is one net with about
38,500 pins. The floorplan's ``repair_timing`` spent 500 s at a WNS of
-77,988 ps on SE pins, which no sizing can mend. Marking the net
``dont_touch`` did not help placement repair. Run on run 2's database,
``repair_design`` still stalled with 20,695 nets left, and a stack sample
showed why::

  pdr::primDijkstra
  stt::SteinerTreeBuilder::makeSteinerTree
  est::EstimateParasitics::updateParasitics
  rsz::RepairDesign::repairNet

Each resized scan flop invalidates the parasitics of the whole net, and its
Steiner tree is built again from 38,500 points. Timing-driven global placement
runs the same repair in each timing pass, which fits the hang of the earlier
timing-driven attempt.

**Core reset.** Synthesis buffered the synchronized core reset (about 2,400
sinks) without locations. After placement repair on run 2's database, its
worst path passed ten stages and reached a partition's ``rst_n`` at 1,023 ps,
where the partition's budget leaves 700 ps.

**Congestion.** A global route of run 2's placement overflowed on the
horizontal layers (M2 30,714, M4 22,073), in a band around the head tables at
the spine's centre. The nets there were mostly partition returns
(``ret_cell``) and write buses (``wr_cell``). The four head tables stood as a
2 x 2 block 56 um tall, blocking M1 to M4 across the one column that every
crossing wire must pass. The west end, with the same block of tail tables,
did not overflow.

3 Fixes
=======

* ``flow.sdc`` sets a false path from ``scan_en``. It switches only under the
  10 ns shift clock and is timed in the ``shift`` mode at sign-off.
* ``fanout_trees.tcl`` runs after global placement. It gives ``scan_en`` a
  placed tree (38,319 pins, 4 levels, 2,340 buffers), groups cut by halving
  along the longer side, BUFx4 leaves of 24 and BUFx8 above. It removes the
  core reset's synthesis buffers back to the synchronizer (289 of them in
  run 2's netlist) and builds the same kind of tree on each net behind the
  flop and its inverter (1,170 and 1,061 pins, 72 buffers each). Placement
  repair then took 93 s.
* The head tables stand in one row of two back-to-back pairs at the spine's
  centre, with a 10.8 um channel between the pairs for facing pins. The
  spine height adds the M4 tracks that the row takes (18.5 um), which gives
  146.07 um for 2,558 crossing wires.
* The target density fell from 0.55 to 0.45. The top's cells fill 31% of the
  free area.
* The global-route layer adjustments stay at the platform's 0.25. The
  overflow sat on M2 and M4 at one place, which a lower adjustment would
  only hide.
* Timing-driven global placement stays off. It repairs before the trees
  exist, so it would meet the 38,500-pin net again, and a repair pass takes
  1.5 to 2.5 minutes even without it.
* The top has its own ``place_checks.tcl``. It accepts exactly three kinds of
  unconstrained pin: the reset ports and their synchronizers' first stages,
  which are bounded by ``set_max_delay`` alone, the SE pins behind the false
  path, and the scan outputs, which have no driver until the chains are
  stitched (38,332 in all). Anything else still fails it.
* The tables' placement blockages are gone. Taps and end caps are placed in
  every row, and run 3's first detailed placement failed with
  ``[WARNING DPL-0004] Placed in rows check failed (898)`` where the 2.16 um
  blockages covered rows that the 1.08 um macro halo had left. The rows'
  halo now keeps the strip clear. Run 3 was finished by removing the two
  blockages from its resized database and repeating detailed placement, so
  its global placement still had them. That repeat ran with
  ``SKIP_REPORT_METRICS=1``, because the power estimate in the metrics report
  takes about 8 minutes a stage at this size.

4 Results
=========

The effect of the fixes is given in the following table.

==========================================  ==================  ==================
Item                                        Run 2               Run 3
==========================================  ==================  ==================
Floorplan timing repair                     500 s               25 s
Global placement (threads)                  22.5 min (4)        26.2 min (8)
Weighted routing congestion, best           1.43                1.33
Global-route overflow, M2 / M4 / M6         30,714 / 22,073 /   3,681 / 3,605 /
                                            2,649               961
Placement repair                            stopped, 10,695     93 s
                                            nets left
Legal placement                             no                  yes
==========================================  ==================  ==================

Run 3's detailed placement is legal (``[INFO FLW-0941] place checks:
constraints, macros and supplies are clean``). Its timing at the slow corner
with placement parasitics, from the flow's own report
(``3_place_timing.rpt``), is::

  worst slack max -730.1
  tns max -862673.4

Of 3,593 failing endpoints, 539 fail only through the core reset. Without the
reset's paths the worst slack is -295.9 ps and the TNS -317,704 ps, led by
``lane1_ready`` into the 288 bits of ``lane1_cell`` (8 stages). That figure
comes from a separate session on the same database with the reset's flop left
out, not from the flow.

The ten worst paths are listed in the following table. Stages count the cells
on the data path, buffers included.

=====  ==========  ====================  ==========================  ======
Rank   Slack (ps)  Start                 End                         Stages
=====  ==========  ====================  ==========================  ======
1      -730.1      ``core_rst_n`` flop   ``lane0_valid``             14
2      -647.2      ``core_rst_n`` flop   ``lane1_valid``             14
3      -585.5      ``core_rst_n`` flop   ``lane3_valid``             12
4      -535.0      ``core_rst_n`` flop   ``lane1_cell[38]`` flop     17
5      -534.4      ``core_rst_n`` flop   ``lane1_cell[41]`` flop     17
6      -534.2      ``core_rst_n`` flop   ``lane1_cell[36]`` flop     17
7      -533.9      ``core_rst_n`` flop   ``lane1_cell[35]`` flop     17
8      -532.1      ``core_rst_n`` flop   ``lane1_cell[13]`` flop     16
9      -531.5      ``core_rst_n`` flop   ``lane1_cell[39]`` flop     17
10     -529.9      ``core_rst_n`` flop   ``lane1_cell[37]`` flop     17
=====  ==========  ====================  ==========================  ======

On path 4 the reset reaches the leaf of its second tree at 710 ps. The two
trees run in series because the reset's one inverter was a leaf of the first
tree. The rest of the path is logic in front of the lane's output register.

``signoff run signoff/torrens_voq.toml --early`` on run 3's ``3_place.odb``,
with the views of section 1 given by ``-D partition_views``, passed lock,
placement (taps of all 128,068 cells in rows), exceptions, constrained and
sdc in 14 minutes, and ended with ``SIGNOFF PARTIAL``. Its notes name the 8
undriven scan outputs and the three resets that only ``set_max_delay``
bounds.

5 Open Items
============

* The inverter of the reset should stand next to its flop, so that both
  polarities get one tree from the root instead of two in a row.
* ``lane<l>_ready`` drives the pop of 288 output bits within the 505 ps that
  its input delay leaves. A registered ready at the lane output would remove
  that path.
* The core reset needs replicas in the RTL. The synchronizer's last flop
  gates ``in*_ready`` and ``lane*_valid`` and drives the partitions'
  ``rst_n``, and its trees alone take 710 ps on path 4, more than the 505 ps
  that the lane outputs allow. Copies of the last stage, one at each
  partition and at each group of ports, all sampling the first stage, would
  add no reset latency. Synthesis merges equal registers, so the copies need
  a keep attribute.
* The remaining overflow lies in a strip over the head tables' pin channel
  and the channel mouths between the partitions. A wider pin channel, or the
  two head pairs moved apart on either side of the partitions' channel, are
  the next trials.
* The partition's placement at three banks must pass its own checks. The
  abstract then comes from its ``3_place.odb``, which changes neither the
  LEF nor the top's synthesis.
* Clock tree, routing, hold, IR drop and the sign-off modes' slack were not
  run. Global placement still ends with ``could not reach target``.

6 Run 4
=======

Run 4 placed the RTL of ``85414ba``, which replaces the single core reset
net by twelve replica registers and keeps ``lane_ready`` off the lane
output's data. It used the flow of ``3fbb670`` without the scan stitching
(the chains were not yet stitched at the top) and the abstract of the placed
3-bank partition, so its partition timing is an estimate. The top's own
logic synthesized to 116,495 cells. The detailed placement was repeated
once by hand, because the merged ``place_checks.tcl`` needed the top's list
of accepted unconstrained pins, which was then added to the configuration.

The effect on the flow's placement report at SS is given in the following
table.

============================  ===================  ============================
Item                          Run 3                Run 4
============================  ===================  ============================
Worst setup slack             -730.1 ps            -599.5 ps
Total negative slack          -862,673 ps          -131,199 ps
Largest core reset tree       one net, two trees   read path replica, 1,859
                              in series, 710 ps    pins, 2 levels a polarity
============================  ===================  ============================

The failing endpoints fall into four classes, read from a separate timing
session on the placed database (``report_checks`` by group):

==============================================  ====================  =========================================
Endpoints                                       Worst slack (ps)      Cause
==============================================  ====================  =========================================
``lane<l>_valid``                               -599.5 to -251.8      gate with ``core_rst_n``, placed far from
                                                                      the pin, 349 ps of wire to the pin
``in<p>_ready``                                 -314.6 to -183.3      ``port_enable`` through three OR gates
                                                                      from ``init_done``
``lane_ready`` into ``read_pointer``            -280.5                the same gate, reached over long wires
queue state tallies (DR-12)                     -268.6                register to register inside
                                                                      ``u_queue_state``
==============================================  ====================  =========================================

The lane data outputs meet their budget with 266 ps to spare, so the lane
output registers are placed at their pins. The paths that fail all pass a
gate that combines a port signal with one far flop (``core_rst_n``,
``init_done``), which the placer puts between the two. The next RTL change
gives each port and lane a gate register of its own, which has a single load
and is placed at it, and pipelines the tally update. It was being written
when this record was made and has not been placed.

7 Runs 5 to 8
=============

Runs 5 to 8 placed the RTL after the port gates, the lending hand-over and
the pick's register copies of commit ``67c78dd``, with the scan chains
stitched (chains 8 to 10 of 12,664 flops on ``clk``, chain 11 of 114 flops
on ``ring_clk``) and placed trees for ``scan_en`` and each reset replica.
Runs 5 and 6 used the abstract of the placed partition, runs 7 and 8 that of
the routed partition (run 7 of ``voq_partition_route.rst``). The results of
the flow's placement report at SS are given in the following table, with the
cause of the worst path read from a separate timing session on each placed
database.

=====  ==========  ==========  =========  =========  ==============================================
Run    RTL         Abstract    WNS (ps)   Failing    Worst path
=====  ==========  ==========  =========  =========  ==============================================
4      85414ba     placed      -599.5     \-         lane gate on ``core_rst_n``
5      67c78dd     placed      -42.0      53         tail table read data to ``entry_next``
6      8b44ed8     placed      -90.9      222        write arbiter loop, unsized gates
7      8b44ed8     routed      -88.3      215        ``bist_active`` to the selects of 8 tables
8      d1bb346     routed      -223.3     32         BIST write data, 30 buffers in series
=====  ==========  ==========  =========  =========  ==============================================

Run 5 met the target of -53 ps. Its TNS was -1,009 ps, and the allocator's
hand-over, which failed by 150 ps in a trial before the lending cycle, no
longer appears. Commit ``8b44ed8`` then added one reset register in front of
the top's unit replicas, which fixes a functional fault, and its two
placements missed by about 90 ps on paths that had passed in run 5.

In run 6 the write arbiter's loop from ``candidate_valid`` to
``candidate_bank`` passed an INVx1 driving 17.9 fF with a 193 ps slew, so
the placement's estimate rests on gates that the post-tree repair will size.
In run 7 ``bist_active`` reached the collar selects of the eight tables
through eight BUFx24 and BUFx16 buffers in series (1,068 ps), which commit
``d1bb346`` answered with a select register beside each table.

Run 8 removed those paths and the write arbiter's. Its 32 failing endpoints
fall into two classes::

  -223.3  u_bist_controller.write_value_q  to  g_port[2].u_tail_table ... wdata_in[12]
  -82.8   lane3_ready                      to  g_lane_output[3] ... store_fill[6]

Synthesis shares one NOR2 of the select and the BIST write value across the
64 data pins of a table. The placement's repair buffered that net along the
macro's pin edge as a chain of 30 BUFx3 in series, 27 ps each, where a tree
of three levels would do. The lane paths run from ``lane_ready`` through the
FIFO's fill count.

8 Clock Tree on Run 8
=====================

``make top-cts`` then built the top's clock tree on run 8 and repaired it in
39 minutes on 8 threads. Each table's clock pins got a buffer of their own
(``cts_finish``), three levels above the flops' leaf level. The repair
brought setup at SS from -254.6 ps to -31.4 ps, with 10 endpoints left at
clock-gate enables, but stopped short on hold::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 39515 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 3297 hold buffers.
  worst slack max -31.4
  worst slack min -79.2

The hold repair began at -103.7 ps and a TNS of -439,599 ps, and its worst
endpoint stayed the scan input of ``w2_dest[5]`` in port 2's ingress. The
stitched chains join neighbouring flops that can sit on different gated
branches of the tree, so a shift path between them sees the skew of two
branches. This run is a trial, and routing was not started.

9 Hold After Run 8's Tree
=========================

A separate timing session at FF on run 8's tree (``4_cts.odb``, placement
parasitics) counted the endpoints that still missed hold after the repair
and read the clock paths of two of them. Of 32,348 failing endpoints, 9,155
were scan inputs and 22,843 D pins, 10,063 of these from a lane's return
register into its FIFO entries. Both kinds have the same cause. A flop behind
one of the 830 clock gates was clocked up to 150 ps after a free flop::

  held_cell[5]   CLK  413.3 ps  free register tree
  store[2053]    CLK  573.1 ps  behind clock gate _186444_
  w2_index[1]    CLK  391.3 ps  free register tree
  w2_dest[5]     CLK  540.2 ps  behind clock gate _186476_

Commit ``fcb0b00`` answers both. The scan chains now take the flops of one
clock branch in runs of up to 64, so that a chain changes branch only
between runs, and the top's tree builder is given ``-balance_levels`` for the
levels below the gates. Neither has been measured on a tree yet.

10 Run 9
========

Run 9 placed the RTL of ``0822d2e`` on the routed partition's abstract
(run 7) with the flow of ``fcb0b00``. The BIST write value is registered at
each table, and ``lane_ready`` meets the FIFO only at a final choice between
two fills worked out from registers. The top's scan chains came out at
12,670, 12,704 and 12,633 flops on ``clk`` and 114 on ``ring_clk``. A timing
session at SS on the placed database gave the following result, against run
8.

=======================  ==================  ==================
Item                     Run 8               Run 9
=======================  ==================  ==================
Worst setup slack        -223.3 ps           -192.5 ps
Total negative slack     -2,728 ps           -210.7 ps
Failing endpoints        32                  5
=======================  ==================  ==================

Four of the five endpoints are lane paths, and the worst is new::

  -192.5  lane0_ready  to  g_lane_output[0] ... delivered
  -12.1   lane3_ready  to  g_lane_output[3] ... delivered
  -3.8    lane1_ready  to  g_lane_output[1] ... fill_ready[9]
  -2.2    lane0_ready  to  g_lane_output[0] ... fill_ready[9]
  -0.1    g_partition[1].u_partition/scan_out[0]  to  scan_out[2]

The delivery register feeds the credit return and the status count, and the
placer put lane 0's copy next to them, so the path from the pin ran through
five gates and seven wire buffers (280 ps of them). Commit ``3d879ec``
registers ``lane_ready`` on its own with no logic in front and makes the
delivery the AND of that copy and a copy of the valid, which is the same
function one cycle later, as before. The BIST write data and the FIFO's fill
count (run 8's two classes) no longer fail. The ``fill_ready[9]`` registers
are the FIFO's fill count, which synthesis named after the kept net that
feeds them.

11 Run 10
=========

Run 10 placed the RTL of ``3d879ec`` (the delivery sample) with the flow and
abstract of run 9. The delivery paths passed, and the placement read -54.1 ps
at SS, TNS -1,028.6 ps, with 51 failing endpoints. 41 were lane paths, and
the worst ran through eight gates from the pin::

  -54.1  lane1_ready  to  g_lane_output[1] ... fill_ready[9]   (fill count)
  -29.2  lane2_ready  to  g_lane_output[2] ... write_pointer[3]
  -20.9  u_write_path.candidate_valid[0]  to  candidate_bank[8]   (10 endpoints)

  lane1_ready  INV  OR3  INV  AND3  AO21  NAND2  OR3  INV  D

The kept nets of ``0822d2e`` held the two fills apart, but technology mapping
still built the final choice out of shared terms of ``lane_ready``, because
it knows nothing of the port's arrival at 530 ps. Commit ``56f925c`` puts a
skid register behind each lane's port register instead. The FIFO hands a
word on whenever the skid register is empty, so ``lane_ready`` reaches only
the port and skid registers and the delivery sample, and the FIFO's pointers
and fill depend on registers alone. The bench's figures did not change.

12 Run 11
=========

Run 11 placed the RTL of ``56f925c`` (the skid register) on the abstract of
partition run 8, with the flow of ``296d262``, which buffers scan hops longer
than 15 um beside the launching flop (1,306 of them). The chains came out at
13,056, 13,081 and 13,026 flops on ``clk``. The placement read -284.2 ps at
SS, TNS -83,287 ps, with 710 failing endpoints, all from ``lane0_ready``
into the port register's data::

  -284.2  lane0_ready  to  lane0_desc[3]$_DFF_P_/D
  -226.5  lane0_ready  to  lane0_cell[215]$_DFF_P_/D

The port register was written in two branches, one loading the skid word
and one the FIFO's word, and synthesis put ``lane_ready`` into the data
select of all 288 bits instead of into one enable. Commit ``e99ebe4`` gives
each of the two registers one enable, and chooses the port register's word
by the skid's valid alone. A trial clock tree on run 11 was stopped, since
its placement no longer stood for the RTL.

13 Run 12
=========

Run 12 placed the RTL of ``e99ebe4`` with the flow and abstract of run 11.
The top's own logic synthesized to 120,303 cells, 4,046 more than at
``d1bb346``, of which 1,152 are the flops of the four skid registers. The chains
came out at 13,066, 13,092 and 13,005 flops on ``clk``, and 1,243 scan hops
longer than 15 um were buffered. A timing session at SS on the placed
database gave the following result.

=======================  ==================  ==================
Item                     Run 10              Run 12
=======================  ==================  ==================
Worst setup slack        -54.1 ps            -38.0 ps
Total negative slack     -1,028.6 ps         -38.0 ps
Failing endpoints        51                  1
=======================  ==================  ==================

Run 12 is within the target of -53 ps. The one failing endpoint is a scan
output, whose port is driven over a long wire that placement repair left
unbuffered (a 1,259 ps slew at the pin), which the repair after the tree
will size::

  -38.0  g_partition[1].u_partition/scan_out[0]  to  scan_out[2]

No lane path fails. The routability-driven global placement reverted to its
best snapshot after 41 routability iterations, with an estimated 26% of
tiles overflowed and the top 0.5% of tiles at 1.26 to 1.31 times their
capacity, so the top's routing is expected to be congested.

14 Clock Tree on Run 12
=======================

``make top-cts`` built the top's clock tree on run 12 with ``-balance_levels``
(commit ``fcb0b00``) in 2 minutes and repaired it in 20 minutes on 8
threads. The tables' clock pins hang at level 16 of the tree's 19. The
repair's lines::

  [INFO RSZ-0094] Found 99 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 15394 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 9034 hold buffers.
  worst slack max -27.2
  worst slack min -32.1

Its result against the trial tree on run 8 is given in the following table.

=================================  ====================  ====================
Item                               Run 8                 Run 12
=================================  ====================  ====================
Setup after repair, SS             -31.4 ps              -27.2 ps
Setup endpoints before repair      276                   99
Hold endpoints before repair       39,515                15,394
Hold before repair, WNS and TNS    -103.7, -439,599 ps   -81.1, -287,213 ps
Hold buffers inserted              3,297                 9,034
Hold after repair, WNS and TNS     -79.2, -42,686 ps     -32.1, -783 ps
=================================  ====================  ====================

The hold repair of run 12 stopped at a scan input of port 3's write queue,
and the setup misses left are at clock-gate enables (the worst on
``_192208_/ENA``). Routing was not started.

15 Run 13
=========

Run 13 is the first top run on the committed flow of ``6b9c940`` from
synthesis on: the abstract of partition run 9, the stitcher that cuts the
chains at equal counts and buffers long hops (``2da1adf``), and the RTL of
``e99ebe4``. It ran with ``make top-cts TOP_WORK=build/torrens_voq_r13
PARTITION_WORK=build/voq_partition_r9`` on 8 threads in 62 minutes
(synthesis 7, global placement 17, detailed placement 11, clock tree and
repair 18). The top synthesized to the same 120,303 cells as run 12. The
chains came out at 13,054, 13,055 and 13,054 flops on ``clk`` and 114 on
``ring_clk``, and 1,238 hops were buffered. The same timing session as for
run 12, at SS on the placed database with the abstract of partition run 9,
now committed as ``flow/common/placed_timing.tcl`` (``make
top-placed-timing``), gave::

  worst slack max 1.1
  tns max 0.0
  failing endpoints 0

Its worst path is again a scan output in the functional mode, from
partition 1's chain to ``scan_out[2]`` (+1.1 ps), and the next is
``scan_out[3]`` (+1.3 ps).

==============================  ==================  ==================
Item                            Run 12              Run 13
==============================  ==================  ==================
Placed worst setup slack        -38.0 ps            +1.1 ps
Placed TNS                      -38.0 ps            0
Hold endpoints after the tree   15,394              13,477
Hold buffers of the tree        9,034               8,021
Setup after the tree's repair   -27.2 ps            -37.8 ps
Hold after the tree's repair    -32.1 ps            -40.5 ps
==============================  ==================  ==================

The placement meets the target of -53 ps at both levels on the committed
flow. Run 13 was not routed; its build folder was lost with its machine.

16 Run 14
=========

Run 14 is the top on the RTL of ``18c87c1`` (ingress valid and
``lane_ready`` off the clock gates' long paths), the flow of ``8126db7``
(12 threads, Yosys on one thread) and the abstract of partition run 11,
made with ``make top-grt`` from an empty folder. Synthesis gave 119,820
cells, against 120,303 for run 13. The stitcher cut three core chains of
13,054, 13,055 and 13,054 flops and a ring chain of 114, and buffered 1,250
hops. The separate timing session on the placed database
(``make top-placed-timing``) read::

  worst slack max -97.6
  tns max -2753.8
  failing endpoints 71

The failing endpoints are the queue state's tally registers behind
``queue_track`` (from -97.6 ps) and the head tables' read addresses behind
the scheduler's ``match_bank_copy`` (-80.3 ps). Neither path was touched by
``18c87c1``. The worst is a 21-gate path whose cells still have their
synthesis sizes, such as an ``AND3x1`` with 254.8 ps of output slew, so it
is a path for the repair after the tree rather than an RTL change. The
placement misses the -53 ps target, which run 13 met, and no clock-gate
enable is among its failing endpoints.

A trial of the same RTL on the placed partition's abstract
(``build/torrens_voq_t14``) showed why the top's tree must be built on the
routed partition's view. The placed view gives the partition's clock pin a
``max_clock_tree_path`` of 711 ps, because its clock nets have no tree yet,
and the tree builder balanced the top's flops to it with 1,658 delay
buffers, 111 levels deep (setup -1,486 ps before repair). On run 11's view
(173 to 195 ps) run 14's tree has 18 levels and 125 delay buffers.

The tree and its repair took 20 minutes on 12 threads. The repair's
lines::

  [INFO RSZ-0094] Found 536 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 12968 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 6863 hold buffers.
  worst slack max -5.0
  worst slack min -42.9

The timing session of ``flow/common/placed_timing.tcl`` on the tree's
database with propagated clocks (``VOQ_PROPAGATED=1``), the method of run
12b's figures in ``torrens_voq_route.rst``, read -39.8 ps, TNS -889.4 ps and
65 failing endpoints: 18 write-queue ``entry_next`` registers, 12 head-table
read addresses (from -39.8 ps), 9 ``init_slot`` and 7 ``holding_ports``
registers, and 12 clock-gate enables. No ingress valid input reaches a
failing clock-gate enable any more, and the worst from a ``lane_ready``
input is -8.2 ps, against -46.2 ps and -33.0 ps on run 12b's global-routed
database. The worst enables now start at a write queue's ``order_valid``
register (-15.3 ps).

=================================  ==================  ==================
Item                               Run 13              Run 14
=================================  ==================  ==================
Placed worst setup slack           +1.1 ps             -97.6 ps
Hold endpoints after the tree      13,477              12,968
Hold buffers of the tree           8,021               6,863
Setup after the tree's repair      -37.8 ps            -5.0 ps
Hold after the tree's repair       -40.5 ps            -42.9 ps
=================================  ==================  ==================

Run 14's global route is described in ``torrens_voq_route.rst``, sections
6 and 7. With M2 to M6 blocked over the partitions (run 14b) it ended
without overflow, and its repair left setup at -1.6 ps and hold at +5.0 ps.

17 Run 15
=========

Run 14's build folder was lost with its machine, so the top was built
again from synthesis as run 15, with ``make top-grt`` on 12 threads, on the
flow of ``82793fe`` and the three views of partition run 12
(``voq_partition_route.rst``, section 13), which carry the partition's
extracted parasitics. ``82793fe`` also limits the slew at the top's output
ports to 320 ps (``torrens_voq_route.rst``, section 12). Synthesis gave run
14's netlist again (119,820 cells, md5 ``4a5c2455``), and the stitcher cut
the same chains (13,054, 13,055 and 13,054 flops on ``clk``, 114 on
``ring_clk``) and buffered 1,242 hops. Synthesis to the tree took 34
minutes (synthesis 4, floorplan 2, placement 17, tree and repair 11).

``make top-placed-timing`` on the placed database read::

  worst slack max -127.2
  tns max -4446.5
  failing endpoints 80

The failing endpoints are again the queue state's tally registers behind
``queue_track`` (from -127.2 ps). The placement misses the -53 ps target
as run 14 did, by more, and the paths are left to the repair after the
tree. The repair's lines::

  [INFO RSZ-0094] Found 517 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 14722 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 1234 hold buffers.
  worst slack max -1.0
  worst slack min -45.3

The following table compares the two runs.

=================================  ==================  ==================
Item                               Run 14              Run 15
=================================  ==================  ==================
Partition views                    run 11, no wires    run 12, extracted
Placed worst setup slack           -97.6 ps            -127.2 ps
Placed TNS                         -2,753.8 ps         -4,446.5 ps
Hold endpoints after the tree      12,968              14,722
Hold buffers of the tree           6,863               1,234
Setup after the tree's repair      -5.0 ps             -1.0 ps
Hold after the tree's repair       -42.9 ps            -45.3 ps
=================================  ==================  ==================

Run 15's global route is described in ``torrens_voq_route.rst``, section
13.

18 Clock Tree Trials on Run 15's Placement
==========================================

The two clusters of run 15's detailed-route violations beside the head
tables (``torrens_voq_route.rst``, section 18) were read on its tree
(``4_cts.odb``). In a 12 x 9 um window at x 203 to 215 um and y 234 to
243 um sit 16 clock gates, each driving four ``queue_head_bank`` flops, and
50 BUFx24 clock buffers, since every gate has a root buffer and two branch
buffers of its own. The cluster below the tables is of another kind. A 7 x
8 um window there holds 26 BUFx12f wire buffers of partition return bits
(``ret_cell[2171]`` to ``[2200]``) side by side. The tree step's log shows
why the gates carry so many buffers::

  [WARNING CTS-0132] -balance_levels is obsolete.
  [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
  [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_L.
  [INFO CTS-0028]  Total number of sinks: 4.
  [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The builder takes BUFx24 for every buffer and gives even a 4-flop gated
net an H-tree of one level. Of the 832 nets that it built, 670 got 3
buffers each, and the tree has 5,320 buffers. The option
``-balance_levels`` in ``CTS_ARGS``, which was meant to balance the levels
below the gates (section 14), has no effect in this OpenROAD.

Three trees were built in scratch folders from run 15's placement, on one
thread and the flow of ``556d215``. Trial 16b leaves every gated net with at
most 16 loads and a half perimeter of at most 30 um out of the tree
(``set_cts_config -skip_nets``, 655 nets) and drops ``-balance_levels``.
Trial 16c adds ``VOQ_MACRO_LEVELS=1``, so that the tables' clock buffers
join the tree one level above the leaves. Trial 16d is trial 16b with each
such gate sized for its load (ICGx2 up to 8 loads, ICGx4 above). The
slew is the worst at a load of those gates, at the slow corner with
placement parasitics. The following table compares them.

=================================  ==========  ==========  ==========  ==========
Item                               Run 15      Trial 16b   Trial 16c   Trial 16d
=================================  ==========  ==========  ==========  ==========
Clock buffers                      5,320       3,355       3,355       3,355
Setup endpoints before repair      517         376         371         373
Setup before repair                -219.5 ps   -189.2 ps   -154.4 ps   -195.0 ps
Setup after the tree's repair      -1.0 ps     -0.5 ps     +0.7 ps     -0.0 ps
Hold after the tree's repair       -45.3 ps    -46.9 ps    -45.7 ps    -36.9 ps
Hold buffers                       1,234       1,247       1,255       1,218
Worst slew at a local gate's load  \-          144.9 ps    \-          51.2 ps
Latest register clock arrival      814.0 ps    \-          \-          752.5 ps
=================================  ==========  ==========  ==========  ==========

Trial 16b's ICGx1 gates reach 145 ps of slew at 13 loads, which trial 16d
brings to 51 ps. In trial 16c the tail tables still joined nets 49 to 72 um
away, and their hold stayed the worst endpoint (``wdata_in[45]`` of tail
table 1), so 16c is not taken. In the hot window of trial 16b, 5 of the 50
BUFx24 are left and the cell area falls from 79 to 59 um2, while the pin
count falls only from 2,032 to 1,860, because the queue state's own logic
is dense there. Trial 16d saves 1,965 BUFx24 (about 860 um2) and 61 ps of
clock insertion delay. It is not yet in the flow. The top's settings are
inputs of its tree stage, so the change would start the top again from
the tree, and run 15's routed database is first taken through its ECO and
sign-off. Whether trial 16d removes the route's clusters is not known
until a detailed route is run on it.

19 Open Items
=============

* The top's routing, GDS and sign-off have not been run to the end; see
  ``torrens_voq_route.rst``.
* The repair after run 15's tree left setup at -1.0 ps and hold at -45.3
  ps; the repair at global route took them to -42.3 ps and +5.0 ps, with
  the tail tables clocked 160 ps after their capturing registers
  (``torrens_voq_route.rst``, section 13).
* The top's size stays on the pending list (119,820 cells at runs 14
  and 15 against 48,000).
