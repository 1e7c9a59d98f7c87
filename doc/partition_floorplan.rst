.. ----------------------------------------------------------------------------
.. partition_floorplan.rst : outline, macros, pins and grid of voq_partition
.. ----------------------------------------------------------------------------

==================================
Torrens-VOQ Partition Floorplan
==================================

1 Outline
=========

The partition is a 1.4:1 rectangle whose core holds the standard cells and
the nine SRAM macros at 54% utilization. The flow computes the outline from
the synthesized netlist after the flip-flops have been replaced by scan
flip-flops. The cell area is raised by 10% for the clock tree, timing repair
and hold buffers that come after placement. At the RTL freeze (commit
``18c87c1``) the derived core was written into the partition's ``config.mk``
as ``VOQ_FROZEN_CORE``, and the floorplan keeps it from then on; the
derivation still runs, and a netlist whose derived core area differs from
the frozen one by more than 3% stops the floorplan
(``flow/common/frozen_outline.tcl``).

The derivation for the frozen 3-bank netlist is given in the following table
(partition run 10, ``2_outline.txt``).

==========================================  ===============
Item                                        Value
==========================================  ===============
Cell area with scan flip-flops              2,993 um2
Allowance for tree, repair and hold         10%
Macro area (6 x 256x128, 3 x 256x64)        10,534 um2
Core area at 54%                            25,604 um2
Core, width x height                        189.378 x 135.270 um
Margin, each side                           1.08 um
Die, width x height                         191.538 x 137.430 um
==========================================  ===============

The width is rounded up to whole sites (0.054 um) and the height to whole rows
(0.270 um). The margin keeps the pins below the first row. Synthesis of the
frozen RTL is not fully repeatable (``runs/voq_partition_route.rst``): the
other netlist that it gives derives a core of 189.324 x 135.270 um, 0.03%
less area, and is placed in the frozen core.

2 Macros
========

The macros form one row along the north edge of the core, with no rotation.
The two data macros of a bank face each other across a pair channel, the west
one mirrored (MY) and the east one not (R0), because the pins of
``fakeram_256x128`` lie on one long edge. The link macros of two neighbouring
banks are stacked in one column between the pairs, both in R0, with their pins
toward a link channel on their west side. Macros that meet back to back keep a
gap of 1.08 um, and so do the two stacked link macros: the lower one stands
1.08 um below the upper one and reaches that far below the data macros. Runs 5
and 7 abutted them, and the upper macro's lowest pin then had no M4 access
that kept its spacing to the lower macro (one M4 spacing violation). With an odd bank count the last link macro stands alone at the
east end.

The west-to-east order for the three banks that are built is listed below.

=====  ==========================================  ==============
Slot   Content                                     Space after
=====  ==========================================  ==============
1      Bank 0 data pair                            link channel
2      Link macros of banks 0 and 1                gap
3      Bank 1 data pair                            gap
4      Bank 2 data pair                            link channel
5      Link macro of bank 2                        none
=====  ==========================================  ==============

The width left after the eight macro columns (133.8 um) and the gaps is
shared so that a pair channel, which carries the pins of two data macros, is
twice as wide as a link channel. One M4 track (0.048 um) is kept free at the
north and east core edges, because the macros are moved onto the routing
tracks when they are placed. The channel widths follow from the outline
above. The rows under the macro row and 2.16 um
below it are removed and a placement blockage covers the band, so that the
channels carry only the macros' wires and no cell lands out of reach of a tap.

3 Pins
======

All signal pins lie on the south edge, which faces the spine, on M3 and M5 in
turn at an even step along the edge. They are grouped from west to
east as follows: write buses, read commands, tokens by bank, reset, identity,
BIST and test pins with the clock among them, and read returns. Inside the
write and return groups, the same bit of the four ports or lanes sits
together, because one crossbar multiplexer gathers exactly those bits. An M5
pin that would fall on an M5 supply strap moves to M3.

4 Power Grid
============

The grid is given in the following table. The M7 straps are the partition's
supply pins, which the top's M8 mesh reaches from above.

=====  ============  ==========  =========  ======================
Layer  Width         Pitch       Offset     Use
=====  ============  ==========  =========  ======================
M1     0.018 um      0.54 um     0          Rails on the cell rows
M2     0.018 um      0.54 um     0          Rails on the cell rows
M4     (macro)       ..          ..         SRAM supply stripes
M5     0.120 um      2.7 um      0.300 um   Straps, pairs
M6     0.288 um      5.4 um      0.513 um   Straps, pairs
M7     0.416 um      5.4 um      1.0 um     Supply pins, pairs
=====  ============  ==========  =========  ======================

The M6 to M7 vias use a cut pitch of 0.08 um, because the default array puts
the cuts 34 nm apart where the rules want 45 nm. Signals are routed on M2 to
M6.

The M5 straps are twice as dense as those above them, because the drop of the
partition is set by the thin M1 and M2 rails between a cell and the nearest
M5 strap. With a 5.4 um pitch, the static drop reached 0.54% at single clock
buffers, where the partition's share of the limit is 0.4% (run 5).
