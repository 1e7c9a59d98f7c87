.. ----------------------------------------------------------------------------
.. voq_partition_route.rst : partition clock tree, routing and GDS
.. ----------------------------------------------------------------------------

=========================================
Run Record: voq_partition to GDS
=========================================

1 Runs
======

Run 5 took the partition from synthesis through the clock tree, routing and
the final report to a GDS, with the flow of commit ``3fbb670`` and the RTL of
``85414ba``. Its scan flops were swapped in but not yet stitched, because the
stitching script was finished while run 5 was in detailed routing. Run 6 is
the same flow with the chains stitched after global placement. It placed
with two chains of 1,727 and 1,726 flops, needed 3,186 hold buffers after
the tree (the shift paths add short paths), and was stopped in the second
detailed-routing iteration (12,747 violations after the first) for want of
time. Sections 2 to 5 give run 5's figures, and sections 6 to 8 run 7's.

The stages took the following times on 4 threads.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis              2 min       19,622 cells before scan
Floorplan and grid     3 min       core 189.324 x 135.270 um
Placement              13.5 min    WNS +19.2 ps, 54% utilization
Clock tree and repair  5.4 min     2,135 hold buffers, WNS +15.6 ps, hold +10.0 ps
Global route           12.7 min    no overflow, 45 more hold buffers
Detailed route         145.9 min   1 violation from iteration 8 to 64
Final report and GDS   6.5 min     WNS -1.25 ps, no hold violation
=====================  ==========  ============================================

2 Clock Tree
============

The first clock tree stopped in its timing repair::

  [INFO RSZ-0046] Found 3389 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4782 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Its worst hold slack was -56.5 ps at ``wd_in`` of a data macro. The macro
clock pins had been taken off the tree builder's macro tree and joined to the
nearest leaf net of the register tree, whose drivers stood 63 to 123 um away
across the logic band. That unbuffered wire clocked the macros about 100 ps
after the flops that feed them, and the macros need 50 ps of hold. The
builder's own macro tree was no better. Its macro latencies at FF spread from
178 to 323 ps against a flop mean of 190 ps, and the worst hold slack at the
macro inputs was -112.7 ps before repair.

Each macro clock pin now gets a BUFx12 of its own beside the pin, driven from
the nearest net three levels above the flops' leaf level. The choice was made
on the tree of the first attempt, as measured in the following table (FF
corner, placement parasitics, before repair).

==================================  ===================  ======================
Macro clock                         Macro latency (ps)   Worst hold at macro
                                                         inputs (ps)
==================================  ===================  ======================
Leaf net, no buffer                 203 to 271           -98.9
Builder's macro tree                178 to 323           -112.7
Level 2 net, buffer at the pin      129 to 168           +6.8
Level 3 net, buffer at the pin      144 to 185           -14.8
==================================  ===================  ======================

The flops' latency at FF was 127 to 153 ps (mean 138). With the level 2
choice the repair inserted 2,135 hold buffers and ended at +15.6 ps setup and
+10.0 ps hold, the hold margin set for the flat timing of the hierarchy.

3 Routing
=========

Global routing used at most 46% of M3 and had no overflow. Detailed routing
went from 15,044 violations after iteration 0 to 179 after iteration 3 and to
1 after iteration 8, which it kept to the last iteration (64), an hour of
the 2.4 hour route. The violation is a metal spacing on M4 at a pin of a
link macro::

  violation type: Metal Spacing
    srcs: inst:g_bank\[1\].u_cell_bank.u_link.u_macro net:g_bank\[0\].u_cell_bank.read_link\[0\]
    bbox = (54.5490, 94.3200) - (54.5730, 94.3680) on Layer M4

The route now stops after iteration 20 (``DETAILED_ROUTE_END_ITERATION``), and
a violation that is left goes to the ECO stage.

4 Results
=========

The flow's final report at the slow corner, with extracted parasitics::

  worst slack max -1.25
  tns max -1.25
  hold violation count 0
  Design area 14159 um^2 55% utilization.

The sign-off run on run 5 is given in section 5.

5 Sign-off
==========

``signoff run signoff/voq_partition.toml`` ran on run 5's GDS and database
(``build/signoff/voq_partition_unstitched``). The checks that failed are
listed below with the tool's own lines. Lock, design, placement, grid, size,
equivalence (with ``scan_en`` at 0), LVS, crossings, power, macros,
parasitics, electrical, corners and DRC passed. The DRC deck ran on 56 of the
die's 280 windows, and its 23,542 markers lie in 13 rules that stock blocks
break too, which the check does not judge. The remaining checks (clocks and
the constraint checks) were still running when this record was written.

* structure: the unstitched scan ports, and ``test_mode``, which nothing in
  the partition reads and is now allowed with its reason::

    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[1]
    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], test_mode

* routing: the one spacing violation of section 3::

    fail rules/Metal_Spacing/M4: 1 ... g_bank[0].u_cell_bank.read_link[0] and inst:g_bank[1].u_cell_bank.u_link.u_macro at 54.561 94.344 um

* ir: the drop is over the partition's 0.4% share at two clock buffers on
  the pin edge (map in ``runs/ir/voq_partition_VDD.png`` and ``_VSS.png``,
  drawn by ``make ir-maps`` from the check's own voltages)::

    fail drop/VDD: 0.53943 % (at most 0.4), 3.78 mV at clkbuf_3_1__f_clk_regs (42.498, 1.35)
    fail drop/VSS: 0.47443 % (at most 0.4), 3.32 mV at clkbuf_3_1__f_clk_regs (42.498, 1.62)

* bench: the partition's bench list lacked the BIST fault plusargs that the
  top's had (fixed in ``c1ee3ec``)::

    fail run/test=bist,seed=8: BENCH FAIL cycle 176 (187.300 ns): this run needs +link_fault_write=N with N of 1 or more

* gatesim: every run on the synthesized netlist fails from the random and
  all-ones starts at an assertion of the top's RTL, which the partition's
  bench simulates around the partition's netlist. The assertion is guarded
  by the unit's reset, but that reset is itself a register that starts
  random, so it fires before the core reset has reached the unit. The run
  read the top's RTL from a working tree in which the next timing changes
  were being written, although this assertion was the same in both::

    fail synth/test=workload,seed=1: fails from seed1, ones: %Error: slot_allocator.sv:241: Assertion failed in torrens_voq_tb.dut.u_write_path.u_slot_allocator.g_port[1]: 'assert' failed.

* slack: one output misses by 1.1 ps in the two modes with the functional
  clock, at SS. Every hold check and every other setup check passed::

    fail output_setup/func/SS: -0.001076 ns (at least 0), free_entry[22]$_DFF_P_/QN to free_entry[22]; 1 of 1241 endpoints miss
    fail output_setup/bist/SS: -0.001076 ns (at least 0), free_entry[22]$_DFF_P_/QN to free_entry[22]; 1 of 1241 endpoints miss

6 Run 7
=======

Run 7 is the partition with its scan chains stitched and the M5 straps at
half their former pitch, on the RTL of ``8b44ed8`` (the partition's own RTL is
that of run 5) and the flow of the commit that records it. It ran on 8 threads
from synthesis to GDS.

**IR drop.** Run 5's drop of 0.54% sat at single clock buffers, each with
about 55 uA, which reach the M5 straps only through the thin M1 and M2 rails.
At a 5.4 um strap pitch a cell can sit 2.7 um of rail from the nearest strap.
The M5 straps now repeat every 2.7 um, which halves that run of rail and the
current through each via stack. The M5 pins at the edge step around the
straps as before.

The stages took the following times on 8 threads.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis              2 min       19,622 cells before scan
Floorplan and grid     3 min       core 189.324 x 135.270 um
Placement              10 min      2 chains of 1,727 and 1,726 flops, WNS
                                   +5.6 ps, 54.1% utilization
Clock tree and repair  8 min       3,043 hold buffers, WNS +0.4 ps, hold
                                   +9.5 ps
Global route           15.8 min    no overflow, 664 more hold buffers
Detailed route         90.8 min    14,013, 3,510, 3,050, 161, 4, then 1
                                   violation to iteration 20
Final report and GDS   5 min       WNS +21.6 ps, no setup or hold violation
=====================  ==========  ============================================

The stitched chains add short paths between neighbouring flops, so the tree
needed 3,043 hold buffers against run 5's 2,135. The one routing violation
is the same as run 5's, and its cause is now known. The link macros of banks
0 and 1 are stacked with no gap (bank 1 from 52.32 to 94.32 um, bank 0 from
94.32 to 136.32 um), and the violation lies at bank 0's lowest pin on M4,
where any M4 access stays within the spacing rule of the macro below::

  violation type: Metal Spacing
    srcs: inst:g_bank\[1\].u_cell_bank.u_link.u_macro net:g_bank\[0\].u_cell_bank.read_link\[0\]
    bbox = (54.5280, 94.3200) - (54.5520, 94.3680) on Layer M4

The effect of the two changes is given in the following table.

==================================  ====================  ====================
Item                                Run 5                 Run 7
==================================  ====================  ====================
Scan chains                         not stitched          2, stitched
M5 strap pitch                      5.4 um                2.7 um
Hold buffers after the tree         2,135                 3,043
Detailed route (threads)            145.9 min (4)         90.8 min (8)
Final WNS at SS (flow)              -1.25 ps              +21.6 ps
Static drop, VDD and VSS            0.54%, 0.47%          0.29%, 0.26%
Routed utilization                  55.3%                 55.7%
SLVT share of the routed cells      11.3%                 20.5%
==================================  ====================  ====================

7 Sign-off of Run 7
===================

``signoff run signoff/voq_partition.toml`` on run 7 passed lock, design,
placement, grid, size, structure, LVS, equivalence, crossings, coverage
(100% of lines and branches), parasitics, electrical, corners, macros, bench,
power, DRC, mutants (29 of 30, and 16 of 20 in control logic), the RTL
check, exceptions, clocks, constrained and sdc. IR drop and the gate-level
runs now pass, and their pending rows were removed. The record check asked
for ``runs/signoff.csv``. A second full run with ``--record`` wrote its 27
figures and ended with::

  SIGNOFF OPEN voq_partition (not signed off): 25 passed; open: routing, slack

What stays open is listed below with the tool's lines.

* routing: the violation of section 6::

    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: g_bank[0].u_cell_bank.read_link[0] and inst:g_bank[1].u_cell_bank.u_link.u_macro at 54.540 94.344 um

* slack: every setup check passes (+10.5 ps at SS in func and bist). Hold at
  FF misses by 0.35 ps at two inputs in each mode::

    fail hold/func/FF: -0.000349 ns (at least 0), wr0_cell[14] to u_write_crossbar.bus_cell[14]$_DFF_P_/D; 2 of 7964 endpoints miss, by 0.00041 ns in all

The other figures of the run are a drop of 2.06 mV (0.29%), 40.4 mW at the
peak workload, a clock skew of 55 ps and a clock arrival of 233 ps at SS.
``scan_shift.py`` shifted both chains of the final netlist (``SCAN PASS: 2
chains shifted for 1827 cycles``).

8 Run 8
=======

Run 8 is the partition on the flow of ``8a85f19`` (the ECO stage is new),
with the RTL of run 7. Three changes answer run 7's misses:

* The lower of the two stacked link macros stands 1.08 um below the upper
  one, so the upper macro's lowest M4 pin can be reached.
* The clock tree and global route repair hold to 16 ps instead of 10 ps,
  which covers the 4 ps by which sign-off read hold worse than the flow.
* The scan chains take the flops of one clock branch in runs of up to 64.

The stages took the following times on 8 threads. The synthesized netlist
is run 7's.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Floorplan and grid     2 min       channels 13.34 um (pair) and 6.67 um (link)
Placement              10 min      2 chains of 1,789 and 1,664 flops, WNS
                                   -74.8 ps, 54.1% utilization
Clock tree and repair  5 min       3,305 hold buffers, WNS +1.8 ps, hold
                                   +15.8 ps
Global route           11 min      no overflow, 383 more hold buffers, WNS
                                   +10.7 ps
Detailed route         86 min      14,196, 3,432, 2,896, 138, 4, then 0
                                   violations in iteration 5
ECO                    4 min       30 Vt swaps, WNS -10.93 to +15.32 ps
Final report and GDS   4 min       WNS +15.32 ps, no setup or hold violation
=====================  ==========  ============================================

The detailed router ended without a violation, so the gap removed the M4
spacing violation of runs 5 and 7. The placement's worst paths are the
return outputs, whose 800 ps output delay leaves 235 ps from the clock edge
to the pin, through the flop, an inverter and the output buffer::

  -74.83  ret3_desc[31]$_DFF_P_  to  ret3_desc[31] (output port)

The repair after the tree met them, but after detailed routing five of them
missed by up to 10.93 ps at SS in the ECO stage's extraction. The stage
swapped 30 cells on those paths to a faster Vt, which brought setup to
+15.32 ps and left hold at FF at +10.02 ps. Both are within the stage's
margins (15 ps and 10 ps), so no hold swap was needed. The ECO's log gives::

  [INFO FLW-0960] eco before slow  setup WNS   -10.93  hold WNS    20.94
  [INFO FLW-0960] eco before fast  setup WNS   113.57  hold WNS    10.02
  [INFO FLW-0962] eco: max round 1, 27 paths short of 15 ps, 27 swaps
  [INFO FLW-0962] eco: max round 2, 3 paths short of 15 ps, 3 swaps
  [INFO FLW-0960] eco after  slow  setup WNS    15.32  hold WNS    20.94

The first ECO wrote the database on which it had run the extraction, and the
extraction had rewritten the wires. The final DEF had lost all 47,654 patches
of the routed database and most of its M2 segments, and sign-off's LVS found
five M2 shapes of the database missing from the GDS::

  fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 2.277 um, ...

The extraction now runs in a session of its own that writes only the SPEF
(commit ``8a85f19``). The ECO was run again on run 8's routed database and
made the same 30 swaps, the final DEF keeps its 47,654 patches, and the
partition's abstract came out the same, file for file.

The ECO stage swaps Vt only, because the flavours of a cell share one
layout, so the routing stays as it is. Two attempts to repair with new
buffers on run 7's routed database left the detailed router with over
590,000 violations in its first iteration (and one crash). On run 7's
database with a 16 ps hold target the Vt swaps raised hold at FF from +3.72
to +9.06 ps with 978 swaps, and the 64 endpoints left had no slower cell on
their paths.

9 Sign-off of Run 8
===================

With no miss left, the rows ``voq_partition:routing`` and
``voq_partition:slack`` were removed from ``signoff/pending``. ``signoff run
signoff/voq_partition.toml -j 8 --record`` then passed every check that
applies to the partition in 28 minutes and rewrote ``runs/signoff.csv``::

  SIGNOFF PASS voq_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures against run 7's are given in the following table.

==================================  ====================  ====================
Item                                Run 7                 Run 8
==================================  ====================  ====================
Setup slack, SS, func and bist      +10.5 ps              +15.4 ps
Hold slack, FF, every mode          -0.35 ps              +10.3 ps
Routing violations                  1 (M4 spacing)        0
Static drop                         0.29%                 0.31% (2.16 mV)
Power at the peak workload          40.4 mW               40.6 mW
Clock skew                          55 ps                 58 ps
Clock arrival at SS                 233 ps                229 ps
Routed utilization                  55.7%                 55.7%
SLVT share of the routed cells      20.5%                 20.6%
Mutants, all and control            29/30, 16/20          29/30, 18/20
==================================  ====================  ====================

``scan_shift.py`` shifted both chains of the final netlist (``SCAN PASS: 2
chains shifted for 1889 cycles``). The equivalence check notes that 6 of
12,650 compare points, the bit 56 inputs of the link macros, rest on 20,000
random cycles rather than a proof.

10 Run 9: Scan Hops Buffered
============================

Run 9 is run 8's synthesized netlist and floorplan, placed again with the
flow of ``2da1adf``: the stitcher cuts the chains at equal counts
(``b4de637``) and then buffers every scan hop longer than 15 um with a
``BUFx2`` beside the launching flop, as the top already did. It ran with
``make partition-finish PARTITION_WORK=build/voq_partition_r9`` on 8
threads, beside run 8's folder, which the top's run 12 rests on.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Placement              17 min      2 chains of 1,727 and 1,726 flops, 82 hops
                                   buffered, WNS +34.0 ps, TNS 0, 54.2%
                                   utilization
Clock tree and repair  8 min       3,313 hold buffers, WNS +26.8 ps, hold
                                   +15.7 ps
Global route           16 min      no overflow, 833 more hold buffers
Detailed route         75 min      14,603, 3,717, 3,341, 184, 15, then 0
                                   violations in iteration 6
ECO                    5 min       29 setup and 13 hold swaps
Final report and GDS   4 min       WNS +15.11 ps, no setup or hold violation
=====================  ==========  ============================================

The placement's worst path is again a return output, now met::

  ret2_cell[53]$_DFF_P_ to ret2_cell[53] (output port)   200.97 arrival, 235.00 required, 34.03 slack (MET)

The flop's inverted output drives an inverter and the output buffer only,
where run 8's return flops also drove scan inputs up to 77 um away (-74.8
ps). The ECO's log gives::

  [INFO FLW-0960] eco before slow  setup WNS    -4.14  hold WNS    19.41
  [INFO FLW-0960] eco before fast  setup WNS   123.04  hold WNS     2.39
  [INFO FLW-0963] eco: 29 swaps for setup, 13 for hold
  [INFO FLW-0960] eco after  slow  setup WNS    15.11  hold WNS    19.41
  [INFO FLW-0960] eco after  fast  setup WNS   125.35  hold WNS     9.50

``signoff run signoff/voq_partition.toml -j 8 -D work=build/voq_partition_r9
--record`` took 28 minutes and rewrote ``runs/signoff.csv``::

  SIGNOFF PASS voq_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  ====================  ====================
Item                                Run 8                 Run 9
==================================  ====================  ====================
Setup slack, SS, func and bist      +15.4 ps              +17.7 ps (output)
Hold slack, FF, every mode          +10.3 ps              +9.1 ps
Routing violations                  0                     0
Static drop                         0.31% (2.16 mV)       0.32% (2.23 mV)
Power at the peak workload          40.6 mW               40.8 mW
Clock skew                          58 ps                 49 ps
Clock arrival at SS                 229 ps                232 ps
Routed utilization                  55.7%                 55.8%
SLVT share of the routed cells      20.6%                 20.2%
Mutants, all and control            29/30, 18/20          29/30, 18/20
Chains                              1,789 and 1,664       1,727 and 1,726
==================================  ====================  ====================

Run 9's worst hold at FF (+9.1 ps, ``wr3_desc[13]`` to a write-crossbar
register) is 1 ps under the ECO's hold margin of 10 ps, which the margin
meant to keep for flat timing (4 to 6 ps worse than the block alone).
``scan_shift.py`` shifted both chains of run 9's final netlist (``SCAN PASS:
2 chains shifted for 1827 cycles``), and ``check_floorplan.py`` passed on its
placement (``FLOORPLAN PASS: voq_partition``). The routed utilization is
over the 54% placement target by the hold buffers, as in run 8; the
placement itself is at 54.2%.

The top's run 12 stays on the abstract and GDS of run 8, whose ports and
outline run 9 shares; the top's next run takes run 9's.

11 Run 10: Rebuilt on a New Machine
===================================

The build folders of runs 8 and 9 were lost with their machine, so run 10
rebuilt the partition from RTL with ``make partition-finish`` on 8 threads,
on the flow of ``e9a94ff`` (run 9's flow and RTL). Its synthesis gave
another netlist than run 9's (section 13): 19,652 cells, a core of 189.378
um instead of 189.324 um, and 12.3% SLVT cells at placement instead of
about 24%.

The stages are given in the following table.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis              1 min       19,652 cells
Floorplan and grid     2 min       core 189.378 x 135.270 um
Placement              8 min       2 chains of 1,727 and 1,726 flops, 40 hops
                                   buffered, WNS +40.5 ps, TNS 0, 54.2%
                                   utilization
Clock tree and repair  4.5 min     3,336 hold buffers, WNS +31.5 ps, hold
                                   +15.9 ps
Global route           7.7 min     no overflow, 351 more hold buffers
Detailed route         71 min      14,680, 3,742, 3,204, 158, 6, then 0
                                   violations in iteration 5
ECO                    3 min       no path short of its margin, no swap
Final report and GDS   5 min       WNS +17.53 ps, no setup or hold violation
=====================  ==========  ============================================

The ECO's log gives::

  [INFO FLW-0960] eco before slow  setup WNS    17.53  hold WNS    13.84
  [INFO FLW-0960] eco before fast  setup WNS   134.88  hold WNS    10.29
  [INFO FLW-0963] eco: 0 swaps for setup, 0 for hold

The placement's worst path is the ``bist_fail`` output (+40.5 ps).
``scan_shift.py`` shifted both chains of the final netlist (``SCAN PASS: 2
chains shifted for 1827 cycles``), ``check_floorplan.py`` passed on the
placement (``FLOORPLAN PASS: voq_partition``), and ``cell_metrics.sh`` read
54.2% utilization and 12.3% SLVT cells placed, 55.7% and 10.7% routed.

``signoff run signoff/voq_partition.toml -j 3 --record`` on run 10 passed
every check it reached but one, the slew limit at FF in each mode::

  fail slew/func/FF: 3 pins over; worst _27003_/A2 0.3201 ns (at most 0.32), _26989_/C1 0.32 ns (at most 0.32)

The pins are loads of one net, driven by a ``BUFx10`` (LVT) with 74 loads.
The flow's own extraction read 307.1 ps at the same pin, so the flow's
repair had no reason to act. The sign-off run was stopped after its
``rtl`` check, when its folder was renamed (below), so it wrote no record.

12 Run 11: Slew Repaired by the ECO
===================================

Run 11 is run 10's routed database with the ECO stage of ``8126db7``: the
driver of a pin over 95% of the 320 ps limit takes the next faster Vt, under
the same hold floor as the other swaps. Run 10's folder was copied and
``make partition-finish`` reran the ECO and the final stage only. The ECO's
log gives::

  [INFO FLW-0963] eco: 0 swaps for setup, 0 for hold
  [INFO FLW-0964] eco: 1 swaps for slew, 0 pins left over 304 ps
  [INFO FLW-0960] eco after  slow  setup WNS    17.53  hold WNS    13.84
  [INFO FLW-0960] eco after  fast  setup WNS   134.88  hold WNS    10.29

The same commit runs Yosys on one thread (section 13). Run 10's netlist
(md5 ``01ce8c8b``) is the one that nine of ten single-thread syntheses gave,
so the folder's stage stamps were renewed by hand rather than rebuilt, and
run 11 became ``build/voq_partition``, on which the top's run 14 rests.

``signoff run signoff/voq_partition.toml -j 3 --record`` on run 11 took 58
minutes and rewrote ``runs/signoff.csv``::

  SIGNOFF PASS voq_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures against run 9 are given in the following table.

==================================  ====================  ====================
Item                                Run 9                 Run 11
==================================  ====================  ====================
Setup slack, SS, func and bist      +17.7 ps              +15.4 ps (output)
Hold slack, FF, every mode          +9.1 ps               +8.7 ps
Worst slew at FF (limit 320 ps)     \-                    318.1 ps
Routing violations                  0                     0
Static drop                         0.32% (2.23 mV)       0.31% (2.18 mV)
Power at the peak workload          40.8 mW               40.2 mW
Clock skew                          49 ps                 44 ps
Clock arrival at SS                 232 ps                231 ps
Routed utilization                  55.8%                 55.7%
SLVT share of the routed cells      20.2%                 10.7%
Mutants, all and control            29/30, 18/20          29/30, 18/20
Chains                              1,727 and 1,726       1,727 and 1,726
==================================  ====================  ====================

The survivors are again mutants 23, 101 and 106. The IR maps in
``runs/ir`` were drawn again from this run's voltages. Sign-off still reads
318.1 ps at FF, 0.6% under the limit, because its extraction reads about 4%
above the flow's.

Run 11 is also the partition of the RTL freeze. The freeze (``681245c``)
wrote the core that run 10's floorplan derived, 189.378 x 135.270 um, into
``config.mk`` as the frozen core. The same floorplan on run 10's netlist then
kept that core at 100.0% of the derived area, so its outline is run 10's,
and the stage stamps of run 11 were renewed by hand for the changed
``config.mk`` and floorplan script rather than rebuilt.

13 Run 12: Rebuilt on a New Machine
===================================

The build folders of run 11 and of the top's run 14 were lost with their
machine, so run 12 rebuilt the partition from RTL with ``make
partition-abstract`` on the flow of ``616dc21`` (8 threads), which runs the
whole flow, the ECO stage and the three one-corner views. Synthesis gave
the 19,631-cell netlist (md5 ``fe9a6417``) that the clean-clone CI run had
given before (section 14), not run 11's, and the frozen outline held it.
The new machine ran the whole flow in 49 minutes.

The stages are given in the following table.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis              1 min       19,631 cells
Floorplan and grid     2 min       core 189.378 x 135.270 um (frozen)
Placement              5 min       2 chains of 1,727 and 1,726 flops, WNS
                                   +31.4 ps, 54.2% utilization
Clock tree and repair  2.5 min     3,052 hold buffers, WNS +21.7 ps, hold
                                   +15.9 ps
Global route           4 min       no overflow, 285 more hold buffers
Detailed route         31 min      13,436, 3,320, 3,071, 157, 17, 1, 1, then 0
ECO                    1 min       11 setup, 2 hold and 2 slew swaps
Final report and GDS   2.5 min     WNS +15.62 ps, TNS 0
=====================  ==========  ============================================

The ECO's log gives::

  [INFO FLW-0960] eco before slow  setup WNS    -0.03  hold WNS    22.85
  [INFO FLW-0960] eco before fast  setup WNS   128.62  hold WNS     7.31
  [INFO FLW-0963] eco: 11 swaps for setup, 2 for hold
  [INFO FLW-0964] eco: 2 swaps for slew, 0 pins left over 304 ps
  [INFO FLW-0960] eco after  slow  setup WNS    15.62  hold WNS    22.85
  [INFO FLW-0960] eco after  fast  setup WNS   134.01  hold WNS     9.76

``scan_shift.py`` shifted both chains of the final netlist (``SCAN PASS: 2
chains shifted for 1827 cycles``), and ``cell_metrics.sh`` read 54.2%
utilization and 24.0% SLVT cells placed, 55.6% and 20.9% routed.
``signoff run signoff/voq_partition.toml -j 3 --record`` took 29 minutes
and rewrote ``runs/signoff.csv``::

  SIGNOFF PASS voq_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures against run 11 are given in the following table.

==================================  ====================  ====================
Item                                Run 11                Run 12
==================================  ====================  ====================
Setup slack, SS, func and bist      +15.4 ps              +14.3 ps
Hold slack, FF, every mode          +8.7 ps               +8.2 ps
Routing violations                  0                     0
Static drop                         0.31% (2.18 mV)       0.25% (1.74 mV)
Power at the peak workload          40.2 mW               40.5 mW
Clock skew                          44 ps                 39 ps
Clock arrival at SS                 231 ps                232 ps
Routed utilization                  55.7%                 55.6%
SLVT share of the routed cells      10.7%                 20.9%
Mutants, all and control            29/30, 18/20          29/30, 18/20
Chains                              1,727 and 1,726       1,727 and 1,726
==================================  ====================  ====================

The survivors are again mutants 23, 101 and 106. Run 12's three views
(``build/voq_partition/abstract_final``) are written with the extracted
parasitics, and the top's run 15 is built on them.

14 Run 13: Read Valid Hold Budget
=================================

The partition's SDC and sign-off port entry gave ``rd<l>_valid`` the 190 ps
minimum input delay of the head-table macro's read data, although the top
launches it from the register ``command_valid`` (29 ps clock to output at
FF). About 160 ps of hold margin that the four valid pins counted on did
not exist. ``c0fbe1d`` gives ``rd*_valid`` the 20 ps minimum of every
registered input and keeps 190 ps for ``rd*_slot``. The machine was new
again, so run 13 rebuilt the partition from RTL (``make partition-finish``
at ``c0fbe1d`` with the top's status crossings of ``cb27880``, which the
partition does not use, 8 threads). It took 62 minutes.

The stages are given in the following table.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis              1 min       19,643 cells (md5 ``01ce8c8b``)
Floorplan and grid     2 min       core 189.378 x 135.270 um (frozen)
Placement              7 min       2 chains of 1,727 and 1,726 flops, WNS
                                   +40.5 ps, 54.2% utilization
Clock tree and repair  3.5 min     3,338 hold buffers, WNS +31.5 ps, hold
                                   +15.9 ps
Global route           5.5 min     no overflow, 353 more hold buffers, WNS
                                   +25.6 ps
Detailed route         34 min      14,674, 3,446, 3,057, 145, 3, then 0
ECO                    1 min       1 setup, 3 hold and 1 slew swaps
Final report and GDS   2.5 min     WNS +16.98 ps, TNS 0
=====================  ==========  ============================================

The ECO stage's own report::

  [INFO FLW-0960] eco after  slow  setup WNS    16.98  hold WNS    14.73
  [INFO FLW-0960] eco after  fast  setup WNS   135.32  hold WNS    10.71

``signoff run signoff/voq_partition.toml -j 3`` on run 13 took 35 minutes::

  SIGNOFF PASS voq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures against run 12 are given in the following table.

==================================  ====================  ====================
Item                                Run 12                Run 13
==================================  ====================  ====================
Setup slack, SS, func and bist      +14.3 ps              +14.6 ps
Hold slack, FF, every mode          +8.2 ps               +8.7 ps
Routing violations                  0                     0
Static drop                         0.25% (1.74 mV)       0.31% (2.16 mV)
Power at the peak workload          40.5 mW               40.2 mW
Clock skew                          39 ps                 45 ps
Clock arrival at SS                 232 ps                230 ps
Routed utilization                  55.6%                 55.7%
SLVT share of the routed cells      20.9%                 10.7%
Mutants, all and control            29/30, 18/20          29/30, 18/20
==================================  ====================  ====================

The SLVT shares come from ``tests/metrics/cell_metrics.sh`` (12.3% placed,
10.7% routed). Run 13's views in ``build/voq_partition/abstract_final`` are
written by ``flow/common/block_views.tcl``, and the top's run 17 is built
on them.

15 Run 14: Sign-off from a Clean Checkout
=========================================

Run 14 is ``make signoff JOBS=8`` in a fresh clone of ``e0fb883`` with an
empty build folder, on a new machine. It rebuilt the partition from RTL,
signed it off, wrote the three one-corner views, and went on to the top's
synthesis on those views. The top's flow runs for more than a working
session and was stopped in its global route (run 22 of
``torrens_voq_route.rst``, section 36). Synthesis gave run 12's netlist
(19,631 cells, md5 ``fe9a6417``), and the flow took 53 minutes.

The stages are given in the following table.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis              2 min       19,631 cells (md5 ``fe9a6417``)
Floorplan and grid     1.5 min     core 189.378 x 135.270 um (frozen)
Placement              6 min       2 chains of 1,727 and 1,726 flops, WNS
                                   +31.4 ps, 54.2% utilization
Clock tree and repair  3 min       3,052 hold buffers, WNS +21.7 ps, hold
                                   +15.9 ps
Global route           4.5 min     no overflow, 289 more hold buffers, WNS
                                   +14.0 ps
Detailed route         32 min      13,412, 3,565, 3,018, 148, then 0
ECO                    1 min       12 setup swaps, none for hold or slew
Final report and GDS   3 min       WNS +15.11 ps, TNS 0
=====================  ==========  ============================================

The ECO stage's own report::

  [INFO FLW-0960] eco after  slow  setup WNS    15.11  hold WNS    23.44
  [INFO FLW-0960] eco after  fast  setup WNS   134.37  hold WNS    10.16

``signoff run signoff/voq_partition.toml -j 8`` followed at once and took
13 minutes. Its ``record`` check held the main figures to those of
``runs/signoff.csv`` (29 of 29 items)::

  SIGNOFF PASS voq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures against run 13 are given in the following table.

==================================  ====================  ====================
Item                                Run 13                Run 14
==================================  ====================  ====================
Setup slack, SS, func and bist      +14.6 ps              +13.4 ps
Hold slack, FF, every mode          +8.7 ps               +6.7 ps
Routing violations                  0                     0
Static drop                         0.31% (2.16 mV)       0.25% (1.74 mV)
Power at the peak workload          40.2 mW               40.5 mW
Clock skew                          45 ps                 40 ps
Clock arrival at SS                 230 ps                232 ps
Routed utilization                  55.7%                 55.6%
SLVT share of the routed cells      10.7%                 20.8%
Mutants, all and control            29/30, 18/20          29/30, 18/20
Coverage, lines and branches        100%, 100%            100%, 100%
==================================  ====================  ====================

The worst setup path is the output register of ``ret3_cell[4]`` against its
port budget, and the worst hold path runs from ``wr1_desc[30]`` into the
write crossbar's bus register. The survivors are again mutants 23, 101 and
106. ``scan_shift.py`` shifted both chains of the final netlist (``SCAN
PASS: 2 chains shifted for 1827 cycles``). The three views in
``build/voq_partition/abstract_final`` were written in a session a corner,
and the fast view's clock to output at ``ret0_cell[0]`` starts at 224 ps
against 379 ps in the slow view.

16 Open Items
==============

* Run 8's chains (1,789 and 1,664 flops) broke the project's own balance
  target of 1%, because the chains were cut between whole runs of a clock
  branch. ``check_floorplan.py`` on run 8's placement fails on it::

    chains on clk range from 1664 to 1789 flops
    FLOORPLAN FAIL: 1 faults in voq_partition

  A clean-clone CI run on ``ca3df6d`` failed on the same fault. Run 9's
  chains (1,727 and 1,726) meet the target. The top's run 12 still rests on
  run 8.
* The partition's synthesis does not repeat exactly. Seven threaded
  syntheses of the same inputs gave three netlists (19,631, 19,650 and
  19,652 cells; cores 189.324 and 189.378 um wide). The designs first
  differ after the first ``splitnets`` of ``flow/common/synth.tcl``, where
  only the order of the new wires changes; ``opt_merge`` then keeps other
  cells and ABC maps another structure. ABC alone, on one saved input,
  repeated exactly. With ``YOSYS_MAX_THREADS = 1`` (``8126db7``) nine of ten
  syntheses gave run 10's netlist and one gave the 19,631-cell netlist, so
  the spread is narrowed but not removed, and a rebuild may still land on
  another netlist. The clean-clone CI run on ``0a75640`` (one thread, in
  ``/tmp/ci_test``) gave the 19,631-cell netlist (md5 ``fe9a6417``, core
  189.324 um, 23.9% SLVT cells and +34.0 ps at placement), so the checkout
  path may also play a part. That was not tested further. Run 14, in a
  fresh clone at another path, gave the same 19,631-cell netlist.
* The ECO stage swaps Vt only. A miss that needs a new buffer still needs a
  new route.
