.. ----------------------------------------------------------------------------
.. partition_budgets.rst : port budgets of voq_partition
.. ----------------------------------------------------------------------------

========================================
Torrens-VOQ Partition Port Budgets
========================================

1 Boundary
==========

The partition ``voq_partition`` has a registered boundary. Every input is
sampled by a flip-flop next to its pin and every output is launched by one.
The read slot ``rd<l>_slot`` is the only exception on the top's side: it
leaves the head-table macro of lane l without a register and enters a
partition register directly. Its companion ``rd<l>_valid`` comes from a top
register.

A path across the boundary therefore runs from a register at one level to a
register at the other within one core clock period of 1,067 ps. After the
setup uncertainty of 32 ps, 1,035 ps remain, and the budgets below divide
them between the top and the partition. Delays count from the mean clock
arrival at the partition's registers, so clock skew between the two levels
is part of the top's share.

2 Figures Used
==============

The budgets rest on the following figures at the slow corner (SS, 0.63 V,
100 C) unless stated otherwise.

============================================  ==========
Item                                          Value
============================================  ==========
Clock to QN of ``SDFHx1``, SS                 55 to 70 ps
Clock to QN of ``SDFHx1``, FF                 29 ps
Setup of ``SDFHx1``, SS                       about 25 ps
``fakeregfile_64x64`` read, typical view      218 ps
Derate on a macro with a typical view only    10%
Spine wire, repeated on M5 and M6, SS         about 1 ps/um
Longest spine run, register to partition pin  about 300 um
============================================  ==========

3 Budgets
=========

Inputs from top registers (write buses, token credits, BIST start, reset and
identity) must cover the top register's clock to output
and up to 300 um of repeated wire, about 370 ps, plus the skew between the
levels. The top is given 700 ps, which leaves the partition 335 ps for its
input buffer, the wire to the flip-flop and setup.

The read slots start at the head-table macro. Its clock to output is
218 ps, or 240 ps late with the 10% derate, and the wire from the head
tables at the centre of the spine to the farthest partition pin adds about
250 ps. The input delay is 500 ps, and its minimum is the early macro delay
of 196 ps, rounded down to 190 ps. The read valids share the maximum of
500 ps, but they are launched by a top register, so their minimum is the
20 ps of every registered input.

Outputs go to top registers, and the read returns of the west partitions
must reach the east column through the lane merge within the cycle. That is
about 340 um of wire and two gates before the top register's setup, so the
top is given 800 ps. The partition keeps 235 ps for clock to output and the
output buffer.

Minimum delays protect hold. An input can not arrive earlier than the top
register's fastest clock to output, so 20 ps is assumed. An output has a
minimum delay of 0 ps, because the partition's own clock to output covers the
top register's hold and the 8 ps hold uncertainty.

The scan ports and the test controls ``test_mode`` and ``scan_en`` take the
boundary budgets in the ``func`` and ``bist`` modes, where the controls are
held at 0. In the ``shift`` mode the clock period is 10 ns and they take 4 ns
each way, as the top's scan ports do. The implementation flow times
``scan_en`` and ``test_mode`` against the functional clock with no outside
delay, because they switch only under the shift clock.

The resulting port delays are listed in the following table.

================================================  ========  ========  ========  ========
Ports                                             In max    In min    Out max   Out min
================================================  ========  ========  ========  ========
``wr<p>_*``, ``free_credit``, ``bist_start``      700 ps    20 ps     ..        ..
``rst_n``, ``partition_id``                       700 ps    20 ps     ..        ..
``test_mode``, ``scan_en`` (``func``, ``bist``)   700 ps    20 ps     ..        ..
``test_mode``, ``scan_en`` (``shift``)            4,000 ps  20 ps     ..        ..
``rd<l>_slot``                                    500 ps    190 ps    ..        ..
``rd<l>_valid``                                   500 ps    20 ps     ..        ..
``ret<l>_*``, ``free_valid``, ``free_entry``      ..        ..        800 ps    0 ps
``bist_done``, ``bist_fail``                      ..        ..        800 ps    0 ps
``scan_in``, ``scan_out`` (``func``, ``bist``)    700 ps    20 ps     700 ps    0 ps
``scan_in``, ``scan_out`` (``shift``)             4,000 ps  20 ps     4,000 ps  0 ps
================================================  ========  ========  ========  ========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. The top must meet the complement of each budget at its own level.
