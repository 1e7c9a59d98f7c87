.. ----------------------------------------------------------------------------
.. floorplan.rst : top-level floorplan, outline and power grid
.. ----------------------------------------------------------------------------

==============================
Torrens-VOQ Top Floorplan
==============================

1 Arrangement
=============

The top ``torrens_voq`` is a near-square die that holds the four hardened
partitions, the eight queue-table register files and the top's own cells.
Partitions 0 and 1 form the north row in orientation R0, and partitions 2
and 3 form the south row in orientation MX, so that every partition's pin edge
faces the horizontal spine between the rows. The two partitions of a row are
10.08 um apart, which is the 10 um gap rounded up to the 0.144 um step on
which the M3 and M5 tracks of both levels agree.

The spine runs the full width of the die and holds the top's logic. The
tables stand in back-to-back pairs, the west table of a pair facing its pins
west (R0) and the east one facing them east (MY). The tail tables form a
2 x 2 block at the west end of the spine next to the ingress registers. The
head tables form one row of two pairs at the spine's centre, between the read
command pins of the west and east partitions, with a 10.8 um channel between
the pairs for the pins that face each other. Every wire that crosses the
spine passes the head tables, and the tables block M1 to M4, so a single row
is used because it takes half the spine height of a 2 x 2 block. The placer is
left to arrange the allocator, write queues, queue state, scheduler and lane
merges along the spine, because they follow their pins and tables without
regions.

An east column, about 50 um wide, holds the lane outputs and the lane pins.
The 40 x 40 um keep-out of the process monitor and thermal sensor lies at its
north end, in the northeast corner of the die. It has a placement blockage,
routing obstructions on M1 to M7 and no rows, and no bump pad overlaps it.

2 Outline
=========

The outline is computed by ``flow/torrens_voq/outline.tcl`` from the
partition's abstract and the top's synthesized netlist after the scan flops
are in. The spine height is the larger of two bounds. Every signal pin of a
partition is a wire that crosses the spine's centre once, because the write
buses and commands reach the east pair and the merged returns of the west
pair reach the east column. Those wires run east-west on M4 (0.048 um pitch)
and M6 (0.064 um pitch), which give 36.5 tracks per um, and 55% of these
tracks are left for them after local routing, pin access and supply straps.
The head-table row takes M4 over its height and a 2.16 um pin-access margin
on each side (32.3 um), so the spine grows by the M4 share (57%) of that
height. The second bound is the area that the top's cells need at 55%
utilization after 15% growth for the clock tree and repair, less the area
beside the partitions in the channels and the east column.

The derivation is given in the following table for the partition abstract
with three banks and the top's netlist of the RTL freeze (``2_outline.txt``
of top run 14).

=================================  ========================  =================
Item                               Rule                      Value
=================================  ========================  =================
Partition outline                  abstract                  191.538 x 137.430 um
Crossing wires                     partition pins            2,558
Spine height for wires             2,558 / (36.5 x 0.55)     146.04 um
                                   + 32.3 x 0.57
Top standard-cell area             scan netlist              22,540 um2
Register-file area                 8 x 8.36 x 28             1,873 um2
Spine height for cells             area bound                76.99 um
Spine height                       larger, whole rows        146.07 um
Core width                         2 x 191.538 + 10.08       443.178 um
                                   + 50, whole sites
Core height                        2 x 137.430 + 146.07,     421.200 um
                                   whole rows
Die                                core + margins            445.770 x 423.360 um
=================================  ========================  =================

The margins are 1.296 um on the west and east sides and 1.08 um on the south
and north sides. They hold the pins outside the rows. The spine is set by its
wires, so the die follows the partition's outline and changes only when the
partition's outline or pin count does.

At the RTL freeze (commit ``18c87c1``) this core was written into the top's
``config.mk`` as ``VOQ_FROZEN_CORE``. The floorplan keeps it from then on and
stops when the derived core area differs from it by more than 3%
(``flow/common/frozen_outline.tcl``).

3 Pins
======

Pins alternate between two layers of the edge's direction, each on its own
track, at an even step along the part of the edge given below.

==========================================  ======  ==========  ==========================
Pins                                        Edge    Layers      Stretch
==========================================  ======  ==========  ==========================
``in<p>_*``, port 0 northmost               West    M4, M6      Spine, 1 um from each end
``lane<l>_*``, lane 0 northmost             East    M4, M6      Core bottom to 2 um below
                                                                the keep-out
Clock, resets, ring, TAP, test and scan     South   M5, M3      Mouth of the channel
                                                                between the south partitions
==========================================  ======  ==========  ==========================

Within a port or lane the bits lie together in the order valid, ready,
descriptor bit 0 to 31 and cell bit 0 to 255, from north to south.

4 Power Grid
============

The top's grid is built by ``flow/torrens_voq/pdn.tcl``. Its straps are
listed in the following table. Each supply has every second strap of a layer.

======  ==========  =========  =========  ===================================
Layer   Direction   Width      Pitch      Where
======  ==========  =========  =========  ===================================
M1, M2  horizontal  0.018 um   0.54 um    Rails of the top's rows
M5      vertical    0.120 um   5.4 um     Spine, channels and east column
M6      horizontal  0.288 um   5.4 um     Spine, channels and east column
M7      vertical    0.544 um   5.4 um     Spine, channels and east column
M8      horizontal  1.500 um   5.0 um     Whole die
M9      vertical    1.500 um   5.0 um     Whole die
======  ==========  =========  =========  ===================================

The M8 straps cross each partition's M7 supply straps, which are its supply
pins, and are joined to them there. The register files carry their supply on
M4 stripes, which the M5 straps cross. Vias from M6 upward are given a cut
pitch (0.08 um up to V7, 0.114 um for V8) because the default arrays place
cuts closer than the rules allow.

Supply enters from the chip's bump array at a 50 um pitch. The bumps stand
half a pitch in from the die corner, with VDD and VSS alternating like a
chessboard, and each has a 16 um pad. The M8 and M9 straps are as dense as
the rules allow for wide metal (2.0 um at most, 1.0 um apart), because the
mesh carries most of the top's drop. VDD straps of M9 are centred 1.25 um
and VSS straps 3.75 um off the 5 um grid of the bump centres, so every pad
covers three straps of its own supply. ``flow/torrens_voq/bumps.tcl`` makes the
part of every M9 strap of the bump's own net under its pad a supply pin of the
block, and writes three feed points along each such piece for the drop
analysis. The bump whose pad would overlap the keep-out is left out. The top's
share of the static drop limit is 2.0% at the peak workload's power, and the
partition's share is 0.4%.
