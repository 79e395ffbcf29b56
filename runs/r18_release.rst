.. ============================================================================
.. r18_release.rst : release attempt 1.2, make signoff from an empty build folder
.. ============================================================================

========================================================
R18 Release Attempt: Buffer Recovery, make signoff Clean
========================================================

``make signoff THREADS=8 RECORD=1`` ran once in a fresh clone of commit b35f24e with an empty build
folder, with no step done by hand. Its flow differs from R16's in the partition's placement and
tree stages and in the power window (``runs/r17_recovery_trials.rst``):

- the scan enable's 3,757 SE pins get a two-level tree of 157 BUFx4f and 14 BUFx12f;
- every partition clock net to flops over 40 ps (SS estimate) or 50 um is split;
- each bank macro's clock buffer is a BUFx12 in place of a BUFx4;
- the partition's hold repairs may use the kit's hold cells, and the tree stage's margin is 10 ps;
- the sign-off's power window is the workload's sustained stream at both levels.

The partition failed its sign-off on port skew, so release 1.2 was not made. The fix and a grid
change for the top's drop at full load followed in commits 9e5ecfe and ba40cf6 (section 4).

1. Partition
============

The partition's layout took 100 minutes on 8 threads, with detailed route clean (228,075 um) and
one ECO round of 20 hold buffers. Its sign-off took 46 minutes on 3 threads beside the top's
layout and gave ``SIGNOFF FAIL ref_partition (not signed off): 27 passed; failed: clocks``:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 1499 s
         fail port_skew/func/SS/clk: 0.058953 ns (at most 0.05), u_control/reading$_SDFF_PN0_/CLK
         at 0.3984, mean 0.3394; 22 of 438 port registers over

The table compares R18's partition with R16's.

===============================  ==========  ==========
Figure                           R16         R18
===============================  ==========  ==========
Hold buffers                     5,812       1,987
Port and repair buffers          2,163       1,631
Placed cells                     38,849      34,506
Cell area (um2)                  4,614.4     4,342.6
Setup WNS, func SS (ps)          +62.7       +59.5
Hold WNS, FF (ps)                +8.3        +8.2
Clock slew at TT (ps)            49.5        37.3
Port skew at SS (ps)             49.5        59.0
Power at TT, stream (mW)         36.99       36.50
Drop VDD / VSS, stream           0.48/0.43%  0.49/0.51%
===============================  ==========  ==========

R16's stream figures come from R17 (section 6 there). The hold buffers are 1,927 from the tree
stage, 40 from global route and 20 from the ECO. The port and repair buffers are 388 port buffers,
1,055 from timing-driven placement, 171 in the scan enable tree and 17 others.

The port registers on the ungated branch ``clk_regs`` (control, crossbar enables, bank
``word_ready``) were the late ones, and the input stage's registers behind their gate the early
ones. In the placement estimate at SS the branch's leaves came 53 to 68 ps after the port
registers' mean, against 45 to 57 ps in R16. The split copies and the larger macro buffers load
the branch's upper nets, which the tree builder had delayed by a chain of seven buffers to meet
the gated branches.

The own checks beside the top's sign-off passed except ``make level-skew``: flat timing,
throughput, instance count, mutant proofs, floorplan, scan shift at both levels, SLVT share, xprop
and the buffer census. The hand-off step was still running when this record was written.

2. Top
======

The top's layout took 134 minutes on 12 threads: global placement 8, tree and hold 6, global route
9, detailed route 26 (175,023 um), ECO func FF 39 (2 rounds, 6 cells), func SS 19 (slew repair)
and shift FF 19. It holds 2,634 hold buffers, against 2,862 in R16: 2,178 from the func FF
session, 42 from the func SS session, 167 from the shift session, 230 from global route and 17
from the ECO (``make buffer-census``). Its
setup WNS at SS was +72.7 ps after routing, against +26.5 ps in R16 at the same point.

The top's sign-off took 34 minutes on 12 threads and gave ``SIGNOFF FAIL ref_builder (not
signed off): 28 passed; failed: levels``. The levels check fails because the partition's report
says FAIL; every other check passed, DRC with 0 markers and LVS 7 of 7 among them.

=================================  ===================  ===================
Figure (ps unless given)           R16                  R18
=================================  ===================  ===================
Setup WNS func SS / TT / FF        +17.9 / +185.5 /     +72.7 / +220.7 /
                                   +274.6               +283.0
Hold WNS func SS / TT / FF         +10.2 / +8.9 / +5.2  +6.2 / +6.0 / +5.3
Clock slew at TT                   43.1                 58.6
Power at TT (mW)                   106.85 (whole run)   165.26 (stream)
Drop VDD / VSS                     1.23 / 1.36%         1.75 / 2.21%
=================================  ===================  ===================

The top's clock slew of 58.6 ps lies 1.4 ps under the limit of 60 ps. Of the 165.26 mW, 146.0 are
the four partition copies, 9.6 the register files and 9.65 the top's logic, 3.26 of it its clock
tree.

3. Block
========

The block's hold buffers fell from 26,110 in R16 to 10,582 (4 x 1,987 + 2,634), under the target
of 12,900. Its port and repair buffers fell from 11,153 to 9,028 (4 x 1,631 + 2,504). ``make
instance-count`` gives 174,662 placed instances without fill, against 192,251 in R16, and 132,541
logic cells.

``make level-skew`` failed on the same port registers, now seen from the top: in each copy
``u_control/reading`` came 58.9 ps after the copy's port-register mean at SS. The copies' means lay
30.5 to 31.5 ps before the top's at SS and 10.6 to 26.6 ps before it at FF, within the limit of 50
ps, and the top's own port registers within 34.7 ps (SS) and 30.7 ps (FF) of their mean. ``make
flat-timing`` passed: in func, setup +18.2 ps at SS (a path from the top into a partition) and
hold +6.2 ps at SS and +5.3 ps at FF.

4. What followed
================

Commit 9e5ecfe takes delay buffers out of the tree builder's chains while that brings the port
register farthest from the mean nearer to it. On R18's placement the tree stage took out three
(28.9, 24.8 and 33.1 ps) and the worst offset in the estimate fell from 65.6 to 30.8 ps, where
R16's 62.5 and R18's 67.8 gave 49.5 and 59.0 ps at sign-off. The macros came 10 ps after the flops'
mean in place of 53 ps, and the stage inserted 1,598 hold buffers.

A trial took the partition on that commit from R18's placement to GDS and views on 6 threads in a
scratch folder, beside R18's top, and ran ``signoff run --only clocks,slack`` on it:

.. code-block:: text

   port_skew/func/SS/clk | 0.034433 ns (at most 0.05), u_input/beat_data[191]$_DFF_P_/CLK at 0.2993,
                           mean 0.3337; 0 of 438 port registers over
   slew/func/TT          | 37.908 ps (at most 60)

Port skew read 34.4, 24.5 and 20.3 ps at SS, TT and FF, and slack passed with setup +74.0 ps at SS
and hold +8.0 ps at FF. The trial's hold ECO, however, ended with 71 router violations (33 shorts,
30 end-of-line keep-outs) after two rounds, where R18's ended with none, and ``eco.tcl`` saved the
database without failing. The routing and DRC checks were not run on it. The ECO stage must fail
or route again on violations before the next release.

Commit ba40cf6 puts one M7 supply pair of the top on the partitions' centre line, where the grid
analysis feeds their current in (R17, section 8).
