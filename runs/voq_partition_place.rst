.. ----------------------------------------------------------------------------
.. voq_partition_place.rst : partition flow brought up to placement
.. ----------------------------------------------------------------------------

=========================================
Run Record: voq_partition to Placement
=========================================

1 Runs
======

The runs below took the partition RTL through synthesis, floorplan and
placement with ``make partition-place`` on 4 threads. Timing is at the slow
corner with ideal clocks and placement parasitics. No run went past
placement, so hold, global-route overflow and DRC were not measured.

The figures of each run are given in the following table.

=====  ==================  =======  =========  ======  ======  =====  =========  ======
Run    Netlist             Stage    Core (um)  WNS     Flops   ICGs   Cell area  Util.
=====  ==================  =======  =========  ======  ======  =====  =========  ======
1      names lost          placed   215.9      +18 ps  3,697   9      3,997 um2  54.1%
2      names kept          placed   216.0      +22 ps  3,737   9      4,044 um2  54.2%
3      RTL update          placed   215.9      +27 ps  3,737   9      4,041 um2  54.2%
4      3 banks             placed   189.3      +53 ps  3,453   8      3,328 um2  54%
=====  ==================  =======  =========  ======  ======  =====  =========  ======

The core height was 154.44 um in runs 1 to 3 and 135.27 um in run 4, and TNS
was 0 ps in every run. Runs 2 and 3
synthesized different revisions of the partition RTL. A later revision gave
a netlist with the same figures as run 3.

2 Clock Gates
=============

The first synthesis of the partition had no ``ICGx1`` in its cell
statistics. Before mapping, every register with an enable also had a
synchronous reset that takes priority over it (``$_SDFFE_``, 1,070 flops),
which Yosys ``clockgate`` does not gate, and the wide data registers had no
enable at all (2,538 ``$_DFF_P_``). The ASAP7 flip-flops have no reset pin, so the
reset ends up in the data logic in any case. The synthesis script now
legalizes the reset flops to ``$_DFFE_PP_`` first, which folds the reset into
the enable, and ``clockgate`` then found 9 groups of 4 or more flops. The
input and output registers of the write buses and read returns still load in
every cycle and are not gated.

3 Register Names
================

The netlist of run 1 named its flip-flops ``_42203_`` and so on, because the
legalization above made new cells after ``rename -wire`` had named the old
ones. Names such as ``bank_number[2]$_DFF_P_`` came back in run 2 once the
renaming was moved after the clock gates. Run 2 has 40 more flip-flops than
run 1, and the cause has not been looked into.

4 Supplies and Scan Enable
==========================

During the flow's bring-up the placement checks stopped with
``[ERROR FLW-0940] place checks: 10568 faults``. Every fault was a supply pin
of a buffer that timing repair had added (``place10951/VDD is not
connected``). The check now runs ``global_connect`` before it looks.

The same bring-up showed ``scan_en`` as the worst path, at -2.9 ps: 700 ps
outside the partition, then three buffer levels to 3,700 ``SE`` pins and a
65 ps setup. ``scan_en`` changes only under the 10 ns shift clock, so the
implementation constraints give it the whole functional cycle, while the
sign-off modes keep its 700 ps and 4 ns budgets.

5 Worst Paths
=============

In run 1 the worst paths ran from the registered bank number through the
write crossbar's bank compare and the four-way data select into the data
macros.

::

    bank_number[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        91.9   91.9
    _26168_/Y (OR5x1_ASAP7_75t_SL)                       125.3  300.1
    place9644/Y (BUFx5_ASAP7_75t_L)                      104.8  560.5
    _34504_/Y (OA211x2_ASAP7_75t_SL)                      42.9  698.8
    g_bank[3].u_cell_bank.u_cell_low.u_macro/wd_in[106]   45.0  966.8
    slack (MET)                                                  18.2

The path has 14 levels, and the compare result fans out to 87 loads through
two buffers. In run 3 the worst paths are output ports instead, with 235 ps
inside the partition:

::

    bist_fail$_DFF_P_ to bist_fail           slack  26.9 ps
    ret1_cell[190]$_DFF_P_ to ret1_cell[190] slack  39.5 ps
    ret0_cell[41]$_DFF_P_ to ret0_cell[41]   slack  46.0 ps

Each of them is a flip-flop, the inverter behind its QN, a repair buffer and
the output buffer. The return registers are spread over the logic band, away
from their pins, and the clock tree will move these paths too.

6 Three Banks
=============

Run 4 is the same flow on the RTL with ``BANKS_PER_PARTITION`` = 3, which
the cell count set (Torrens-VOQ Block Specification, section 9). The first
attempt stopped at the macro step because ``place_macro`` snapped the macros
0.018 um above the core. The macro script now keeps one M4 track free at the
north and east core edges. The figures of run 4 are given below.

=========================  =======================================
Item                       Run 4
=========================  =======================================
Cells after synthesis      19,622 and 9 macros
Core                       189.324 x 135.270 um
Placed cells               22,501, of which SLVT 24.0%
Worst setup slack, SS      +53.4 ps (``ret2_desc[30]`` output port)
``signoff run --early``    PARTIAL, 5 of 5 checks passed
=========================  =======================================

The worst paths are again output ports: a flip-flop, its inverter, a repair
buffer and the output buffer, with the ideal clock.

7 Not Checked
=============

Hold, clock skew, routing, IR drop and the sign-off modes' slack were not
run. ``signoff run --early`` judged the constraints and taps only.
