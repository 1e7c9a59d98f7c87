.. ----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ----------------------------------------------------------------------------

===========================
Torrens-VOQ Run Table
===========================

1 Runs
======

Every run that decided something is listed in the following table, with the
record that describes it. Timing is the worst setup slack (WNS) and total
negative slack (TNS) at the slow corner from the flow's own report. Hold,
global-route overflow and DRC are given only where the run reached the stage
that measures them. Area is the standard-cell area of the placed design.

========================  ======  =============  ========  =======  ======  ========  ======  ==========
Level, run                Banks   Stage          WNS (ps)  TNS      Hold    Overflow  DRC     Cell area
========================  ======  =============  ========  =======  ======  ========  ======  ==========
voq_partition, run 1      4       placed         +18       0        \-      \-        \-      3,997 um2
voq_partition, run 2      4       placed         +22       0        \-      \-        \-      4,044 um2
voq_partition, run 3      4       placed         +27       0        \-      \-        \-      4,041 um2
voq_partition, run 4      3       placed         +53.4     0        \-      \-        \-      3,328 um2
torrens_voq, run 1        4       floorplan      \-        \-       \-      \-        \-      \-
torrens_voq, run 2        4       global place   \-        \-       \-      57,114    \-      22,461 um2
voq_partition, run 5      3       GDS            -1.25     -1.25    0 viol  0         1       3,625 um2
voq_partition, run 6      3       stopped        \-        \-       \-      0         \-      \-
torrens_voq, run 3        3       placed         -730.1    -862673  \-      8,332     \-      see record
torrens_voq, run 4        3       placed         -599.5    -131199  \-      \-        \-      see record
torrens_voq, run 5        3       placed         -42.0     -1009    \-      \-        \-      see record
torrens_voq, run 6        3       placed         -90.9     -3346    \-      \-        \-      see record
voq_partition, run 7      3       GDS            +21.6     0        0 viol  0         1       3,696 um2
torrens_voq, run 7        3       placed         -88.3     -4274    \-      \-        \-      see record
torrens_voq, run 8        3       placed         -223.3    -2728    \-      \-        \-      see record
torrens_voq, run 8        3       clock tree     -31.4     -150     -79.2   \-        \-      see record
voq_partition, run 8      3       GDS            +15.32    0        0 viol  0         0       see record
torrens_voq, run 9        3       placed         -192.5    -210.7   \-      \-        \-      see record
torrens_voq, run 10       3       placed         -54.1     -1029    \-      \-        \-      see record
torrens_voq, run 11       3       placed         -284.2    -83287   \-      \-        \-      see record
torrens_voq, run 12       3       placed         -38.0     -38.0    \-      \-        \-      see record
torrens_voq, run 12       3       clock tree     -27.2     -44.9    -32.1   \-        \-      see record
voq_partition, run 9      3       GDS            +15.11    0        0 viol  0         0       see record
torrens_voq, run 12b      3       global route   -19.7     -19.7    +5.0    0         \-      see record
torrens_voq, run 13       3       placed         +1.1      0        \-      \-        \-      see record
torrens_voq, run 13       3       clock tree     -37.8     \-       -40.5   \-        \-      see record
voq_partition, run 10     3       GDS            +17.53    0        0 viol  0         0       see record
voq_partition, run 11     3       GDS            +17.53    0        0 viol  0         0       see record
torrens_voq, run 14       3       placed         -97.6     -2753.8  \-      \-        \-      see record
torrens_voq, run 14       3       clock tree     -5.0      \-       -42.9   \-        \-      see record
torrens_voq, run 14b      3       global route   -1.6      -1.6     +5.0    0         \-      see record
torrens_voq, run 14c      3       detailed rt.   \-        \-       \-      0         84,534  see record
voq_partition, run 12     3       GDS            +15.62    0        0 viol  0         0       see record
torrens_voq, run 15       3       placed         -127.2    -4446.5  \-      \-        \-      see record
torrens_voq, run 15       3       clock tree     -1.0      \-       -45.3   \-        \-      see record
torrens_voq, run 15       3       global route   -42.3     -110.3   +5.0    0         \-      see record
torrens_voq, run 15       3       detailed rt.   \-        \-       \-      0         85,157  see record
torrens_voq, run 15       3       detailed rt.   \-        \-       \-      0         59      see record
torrens_voq, trial 16a    3       stopped        \-        \-       \-      0         \-      see record
torrens_voq, run 15       3       stopped        \-        \-       \-      0         59      see record
torrens_voq, run 15       3       routed         -104.6    \-       -6.6    0         59      see record
torrens_voq, run 15       3       ECO, GDS       -66.6     -341.6   -5.8    0         59      see record
torrens_voq, trial 16e    3       global route   +0.05     0        +5.0    0         \-      see record
torrens_voq, run 16       3       global route   +0.20     0        +5.0    0         \-      see record
voq_partition, run 13     3       GDS            +16.98    0        0 viol  0         0       see record
torrens_voq, run 17       3       clock tree     -41.3     -73.3    -33.8   \-        \-      see record
torrens_voq, run 17       3       global route   -23.5     -23.5    -11.6   0         \-      see record
torrens_voq, run 17       3       routed         -92.7     \-       -19.7   0         8       see record
torrens_voq, run 17       3       ECO, GDS       -17.3     -125.5   -14.1   0         8       see record
torrens_voq, run 18       3       clock tree     -64.3     -120.0   -0.4    \-        \-      see record
torrens_voq, trial 18a    3       clock tree     -22.9     -215.7   -11.6   \-        \-      see record
torrens_voq, trial 18b    3       clock tree     -232.2    -762.6   -21.2   \-        \-      see record
torrens_voq, run 18       3       global route   -42.6     -44.6    -0.7    0         \-      see record
torrens_voq, run 19       3       placed         -32.8     -9122    \-      \-        \-      see record
torrens_voq, run 19       3       clock tree     -17.9     -753.8   -11.9   \-        \-      see record
torrens_voq, run 19       3       global route   -48.9     -15597   \-      0         \-      see record
torrens_voq, run 20       3       placed         -174.8    -64196   \-      \-        \-      see record
torrens_voq, run 21       3       placed         -91.8     -23545   \-      \-        \-      see record
torrens_voq, run 21       3       clock tree     +10.7     0        -25.1   \-        \-      see record
torrens_voq, run 21       3       global route   \-        \-       \-      6         \-      see record
torrens_voq, run 21       3       stopped        \-        \-       \-      6         \-      see record
torrens_voq, trial 21a    3       stopped        \-        \-       \-      53        \-      see record
torrens_voq, trial 21b    3       global route   \-        \-       \-      0         \-      see record
torrens_voq, trial 21c    3       global route   +10.0     0        -35.1   0         \-      see record
voq_partition, run 14     3       GDS            +15.11    0        0 viol  0         0       see record
torrens_voq, run 22       3       clock tree     +8.7      0        -22.7   \-        \-      see record
torrens_voq, run 22       3       global route   +10.1     0        -49.2   0         \-      see record
torrens_voq, run 22       3       routed         -88.3     \-       -69.3   0         12      see record
torrens_voq, run 22       3       ECO            -1.45     \-       -60.8   0         12      see record
========================  ======  =============  ========  =======  ======  ========  ======  ==========

The partition runs 1 to 4 are described in ``voq_partition_place.rst``, runs
5 to 7 in ``voq_partition_route.rst``, and the top runs in
``torrens_voq_place.rst``. Run 5's timing is the flow's final report with
extracted parasitics, its hold column the count of hold violations, and its
DRC count that of the detailed router. Run 6 adds the stitched scan chains to
run 5 and was stopped in its second detailed-routing iteration. Run 7 routes
the stitched chains with the denser M5 straps to a GDS, and its area is the
standard-cell area of the routed design. The top's runs 1 and 2 rest on a
hand-written view of the 4-bank partition and stopped before a legal
placement, so they have no timing. Run 3 rests on a view of the 3-bank
partition written from its resized global placement, so its partition
timing is an estimate. Overflow is that of a trial global route after
placement. The top's runs 5 and 6 rest on the abstract of the placed
3-bank partition, and runs 7 and 8 on that of partition run 7. The clock-tree row of
runs 8 and 12 are the flow's own report after the tree's repair, and their
hold column gives the worst hold slack in ps. Partition run 8 adds the ECO stage after
detailed routing, and its timing is the flow's final report after the ECO.
The top's runs 9 and 10 rest on the abstract of partition run 7 and runs 11
and 12 on that of partition run 8, and their timing comes from a separate timing
session at SS on the placed database. Partition run 9 places run 8's netlist
again with the scan hops buffered and goes to GDS like run 8. The top's run 12b is run 12's
tree, global-routed with M4 to M7 derated by 0.10 (``torrens_voq_route.rst``);
its timing is the global route's repair report. Run 13 is the top on the
committed flow and the abstract of partition run 9, and its placed timing
comes from the same separate session as runs 9 to 12. Partition run 10
rebuilt the partition from RTL on a new machine, and run 11 is run 10 with
the ECO's slew swaps (``voq_partition_route.rst``, sections 11 and 12).
Run 14c is the detailed route of run 14b's global route, restarted, and its
DRC column is the router's count after its first iteration, where it was
when this was written (``torrens_voq_route.rst``, section 10). Run 14d went on
from its snapshot after the second iteration and was stopped (section 12 of
the same record). Partition run 12 rebuilt the partition from RTL on a new
machine, after run 11's and run 14's folders were lost with the old one, and
top run 15 is the top rebuilt on run 12's views (``torrens_voq_place.rst``,
section 17). Its DRC columns are the router's counts after its first
iteration (``torrens_voq_route.rst``, section 14) and, in the route's
second start, after its seventh (section 16), where it stood when the
working session ended. Trial 16a global-routed run 15's tree with clock
nets held to M4 to M7 and was stopped in its repair, since its route was
identical to run 15's (section 17). The last run 15 row is the resume of its route from
``drt_iter7.odb`` in the next session, which read 3,915 violations back,
repaired them to 59 and was stopped in its fifth pass (section 18). The
routed row is the route's third start, which stopped after iteration 7 and
wrote its database. Its timing is the ECO stage's reading with extracted
parasitics before any swap (setup at SS, hold the worst of SS and FF),
and the stage stopped before writing (section 20).
The ECO, GDS row is run 15 after the ECO stage, timed by ``signoff``
(setup and TNS at SS, hold the worst of SS and FF, section 21). Trial 16e is
run 15's placement with run 16's local gated nets, through the tree and the
global route, and its timing is the global route's repair report (section
22).
Run 16 adds the output-port buffers to trial 16e, and its row is the
global route's repair report.
Run 17's routed row is the ECO stage's reading with extracted parasitics
before any swap, and its DRC column the router's count after iteration 7.
Its ECO, GDS row is timed by ``signoff`` (setup and TNS at SS, hold at FF,
``torrens_voq_route.rst``, sections 25 to 27).
Run 18 is run 17's synthesis with the flow of ``f6e4abb``, and trials 18a
and 18b are its placement with clock gates cloned in the tree hook, which
was not kept. Their rows are the flow's repair reports
(``torrens_voq_route.rst``, section 30).
Runs 19 to 21 change the lane registers (``8034967``, ``4298bc2``,
``6f0a90a``). Their placed rows are ``make top-placed-timing`` with ideal
clocks, and the others the repairs' final lines; run 19's hold repair after
the global route was stopped before its end, and run 21's global route
gives its overflow only, since its repair did not end within the working
session (``torrens_voq_route.rst``, sections 32 to 34). The stopped run 21
row is its global route started again in the next session, twice, and
stopped in the repair for slew. Trial 21a is that route without the clock
nets' layer range, stopped in its 14th extra iteration, with the
overflow count after the 10th. Trials 21b and 21c derate M2 and M3 by 0.20, and M4 to M7 by
0.05, on 7 threads; both cleared their overflow and were stopped in the
repair. Trial 21c's setup is its timing repair's final line and its hold
the hold repair's line at the stop (section 35).
Partition run 14 is ``make signoff`` in a clean checkout of ``e0fb883``,
which rebuilt the partition from RTL and signed it off
(``voq_partition_route.rst``, section 15).
Top run 22 is the same ``make signoff`` going on to the top. Its rows are
the flow's report after the tree and the global route's final repair lines,
setup after its timing repair and hold after its hold repair. The first
start of its global route was stopped in the hold repair, and the second
ran to its end from the same tree database. The routed and ECO rows are the ECO
stage's readings of the detailed route's extraction before and after its
swaps, with the router's count after iteration 10 (``torrens_voq_route.rst``, sections 36 to 38).
