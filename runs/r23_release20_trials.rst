.. ============================================================================
.. r23_release20_trials.rst : release 2.0 trials with spare cells
.. ============================================================================

======================================================
R23 Release 2.0 Trials: Spare Cells and Revision Cells
======================================================

The trials R23 place release 2.0's spare clusters and revision cells at both levels and read the
two causes that release 1.2 left open. They ran on commits a59e678 and a2aea6c and the uncommitted state
just before the first. None is a release run: release 2.0 is not signed off.

1. Spare Stage on Release 1.3's Databases
=========================================

The stage ``3_1_spares`` was first run on copies of R22's partition and top databases up to the
power grid, on 4 threads, with the new RTL at the top. The partition went through the tree stage,
the top through its tree and four hold stages. The top was placed with the partition's placed
views, since those are what a trial can have before the partition is routed.

The stage placed the clusters below, 14 cells in two rows of about 3 um each (three rows where the
free sites are narrow), and checked their legality itself, since ``check_placement`` rejects a
database whose other cells are not yet placed:

=========  ======================  ===============================
Level      Clusters by zone        Bound
=========  ======================  ===============================
Partition  west 4, band 16,        every row site within 19.76 um,
           lane 6, channel 8       every register within 18.52 um
Top        west 14, east 14,       every row site within 19.06 um,
           north 27                every register within 18.14 um
=========  ======================  ===============================

The partition holds 476 spare cells (54.0 um\ :sup:`2`) and 34 new ``clk`` sinks, and the top 779
(90.7 um\ :sup:`2`) with 55 ``clk`` and 9 ``aclk`` sinks. At the top the 20 um bound in columns 18 um
wide takes a cluster every 23.5 um, so the spares are 3.5% of its placed cells, against about 2%
in the plan. The eight revision pairs lie abutting in one row at x 160.70 to 163.30 um, y 371.25
um, under the ``s_axi_rdata`` pins.

The spare flops are dont_touch, and that broke more than the tree builder. Any buffering of a net
on their SE or SI pins stopped the run:

.. code-block:: text

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_bank2/g_slot\[0\].word_q\[6\]$_DFF_P_/QN'.
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_east_08_flop/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_enable_east

The first came from the partition's hold repair on a chain into ``spare_channel_02_flop/SI``, the
second from the top's placement repair of the scan enable. The stages now lift dont_touch from the
spare flops only around the steps that buffer or move their pins (scan stitching, the scan enable
tree, port buffers, the tree build, slew repairs and hold repairs) and set it again right after.
Every spare and revision cell was compared between the spare stage's database and those after
placement, the tree and the top's hold stages: master, place, orientation, tie connections and
dont_touch were unchanged.

The spare flops were balanced as ordinary sinks. At SS after the tree they arrived at 368 to 392
ps in the partition (other registers 347 to 418 ps), at 918 to 964 ps on the top's ``clk`` (916 to
965 ps) and at 1127 to 1143 ps on ``aclk`` (1125 to 1143 ps). All 34 and 64 spare flops are on
chains, which are now 466 or 467 flops long in the partition and 632 or 633 at the top.

The partition's figures against R22 are listed below (ps at SS unless named).

==========================================  ===============  ===============
Figure                                      R22              With spares
==========================================  ===============  ===============
Placement setup WNS / hold WNS              +153.4 / -6.5    +155.4 / -6.6
Cells at placement                          31,256           31,753
Cells and macros over core, placement       50.37%           50.66%
Setup after the tree, SS / FF               +74.4 / +301.2   +121.9 / +309.0
Hold after the tree, SS / FF                +14.8 / +9.0     +22.9 / +5.6
Hold buffers of the tree stage              1,598            1,667
Cells and macros over core, after the tree  52.18%           52.5%
==========================================  ===============  ===============

At the top the placed views gave a setup miss after the tree, -90.4 ps at SS, with or without the
spares (-117.4 ps without them, on the same netlist and views). The worst path ends at
``u_partition2/rst_n``, whose setup arc in the placed view is 353.9 ps: the partition's reset net
has no buffer tree before its own tree stage. With R22's routed views the same stage met +27.0 ps.
The spares are not the cause, and the top is therefore judged only with routed partition views.

2. Checks
=========

``scripts/check_floorplan.py`` gained the items ``spares:contents``, ``kinds``, ``clusters``,
``masters``, ``fixed``, ``dont_touch``, ``ties``, ``outputs``, ``compact`` (a cluster's box at most
10 um wide plus tall), ``distance``, ``clocks``, ``scan_enable`` and ``chains``, and at the top
``revision:cells``, ``side_by_side``, ``wiring`` and ``value``. On R22's placed databases, which hold
no spares, every new item failed, as it must (FLOORPLAN FAIL on 13 items in the partition and 17 at
the top, with revision value 0x00). On the new placed databases both levels gave FLOORPLAN PASS,
with the revision read from the layout as 0x03. The damage cases now also move a spare cell 30 um,
retype one to RVT, clock a spare flop behind a gate, put its SE on the tie-low, open an input,
load an output, leave a cell PLACED, clear dont_touch, remove a cell, take a spare flop off its
chain and split a revision pair; the check failed on every listed item at both levels.
``scan_shift.py`` passed 8 of 8 partition chains and 4 of 4 top chains on the placed netlists with
the spares in.

3. RTL and Bench
================

ECO 1 moved from its patch into ``rtl/``, the model, the bench and the tests, with revision 0x03.
The model tests passed (55), the RTL comparison 10 of 10, xprop 10 of 10, and the bench 10 of 10
runs at the top (``test=region15`` among them) and all runs at the partition. Coverage of the top
is 99.6% of lines and 99.1% of branches, and mutants 93.3% (control 95%), with survivors only in
code that this change did not touch. The top synthesizes to 12,130 cells, with both cells of all
eight revision pairs kept by ``(* keep *)``. With the revision set to 0x02 in a scratch copy, every
one of the 10 top runs failed at its ``ID`` read.

4. The Two Open Items of Release 1.2
====================================

4.1 Flat setup on ``scan_in[28]``
---------------------------------

R22's flat timing held by +0.5 ps at SS in func on ``scan_in[28]`` to the SI pin of
``u_partition3/u_input/beat_data[107]``:

.. code-block:: text

      1   54.1   15.4   31.2  714.4 v wire2720/Y (BUFx12f_ASAP7_75t_R)
      1    0.6   66.2  603.7 1318.1 v u_partition3/hold3837/Y (HB4xp67_ASAP7_75t_R)

Every top scan input enters on the south edge of the die (x 9.6 to 32.6 um), and the partitions'
scan inputs lie on their south edges at x 7.7 to 21.1 um. The net from ``wire2720``, one BUFx12f
at y = 9.2 um in the west column, runs 267 um up the column to partition 3's pin at y = 259.2 um
with no repeater, because the top's placement repair took the longest wire that the slew limit
allows. At placement its estimate put 468 ps of slew on the partition's pin, where the
partition's shift-mode hold repair had put an HB4xp67 right at the pin. The partition's placed
and routed views show only part of this (setup +471 ps at the top), so it showed only in flat
timing.

Commit a59e678 first cut every top wire at 150 um at placement (``repair_design
-max_wire_length 150``), the shortest length at which the resizer reports no delay penalty
(RSZ-0065). On R22's top at placement this put 89 buffers on 34 nets and took the slew at
partition 3's pin from 468.5 to 136.5 ps; the top's worst setup at placement moved from +73.1 to
+70.5 ps. In the top trial of section 5.3, flat timing after detailed route held the paths from
the scan ports into the partitions by +238.4 ps (R22: +0.5 ps), but missed setup by 19.7 ps on
one path that the cut had changed:

.. code-block:: text

     2   10.4   44.2   86.1  911.4 v place3480/Y (BUFx3_ASAP7_75t_L)
     2   26.1   15.7   58.2  969.5 v wire4070/Y (BUFx16f_ASAP7_75t_R)
     1    0.6   32.8  207.3 1176.8 v u_partition0/hold4285/Y (HB4xp67_ASAP7_75t_R)
                74.3   14.1 1236.0 v u_partition0/u_input/u_beat_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                            -19.7   slack (VIOLATED)

``in_valid`` leaves the beat check at the north end of the west column for all four partitions.
In R22 one BUFx3 drove its 174 um to partitions 0 to 2; the cut added a BUFx16f stage in front of
partitions 0 and 1, and the enable arrives at the partition's first clock gate, whose clock comes
early. R22's worst path from the top into a partition held by +60.3 ps.

Commit a5ce02c then replaced the cut by repeaters on the scan inputs alone: a BUFx4 at each
partition pitch (84.48 um) on the scan inputs of partitions 1 to 3, by the west column's east edge,
behind any buffer that global placement put on the way. On R22's top at placement this gave 38
repeaters, 68.4 ps of slew at partition 3's pin, and the top's worst setup at placement unchanged at
+73.1 ps. With the partition of section 5.1 the same stage gave 37 repeaters and +56.1 ps at
placement (+53.5 with the cut) and +27.3 ps after the tree (+24.8), but global route read -1,565.4
ps at SS and -1,009.1 ps at FF before its repair, on 218,186 um of wire, where the version with the
cut read -30.7 ps on 208,005 um. The session's work stopped before the path was read. The cut was
therefore put back (the last commit of this landing), and the 19.7 ps miss at partition 0's beat
clock gate stays open: the release run's flat timing after the hold ECO decides it.

4.2 Hold buffers on the top's input ports
------------------------------------------

R22's routed top at FF in func, on ``fs_data[317]``:

.. code-block:: text

          8.6    0.6  272.3 ^ u_input/beat_data[768]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 0.0  272.3 v input external delay
   ...
         14.3    1.6  313.4 ^ u_input/beat_data[317]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 8.0  321.4   clock uncertainty
                 0.0  321.4   clock reconvergence pessimism
                 5.6  327.0   library hold time
                        2.7   slack (MET)

The port's minimum delay counts from the clock pin of the register nearest the mean arrival
(``at_mean_arrival``), timed with the early derate, and the capture register's clock is timed with
the late derate. The two clock paths part after the second trunk buffer, and no common path is
credited. The 5% derates on about 290 ps of latency at FF put the capture 41 ps after the
reference, against a mean offset of the input registers of -9.2 ps from the top's mean (1,024
``beat_data`` registers, -18.9 to -1.1 ps). With the hold uncertainty (8 ps) and hold time (5.6
ps) each input needs about 20 to 50 ps of data delay, which the hold stage gives with one or two
delay cells. Clocking the input registers earlier would remove the need, but the port registers
must lie within 30 ps of the mean at every corner, and they already span 28.7 ps at FF in R22.
The need is therefore set by the port budget's method and the derates, and no cause inside the
flow was found. What raised the count from R18 to R20 was not read, since R18's databases no
longer exist. Release 2.0's count is read in section 5.

5. Trial Layout
===============

5.1 Partition
-------------

The partition was built from its synthesized netlist to its routed views in a copy of the tree
just before commit a59e678 (the same scripts but for one comment line), on 8 threads, in 91
minutes beside CI and the top's trials. Global route had no overflow, detailed route ended with 0 violations, and the hold ECO
took 10 buffers in one round. The figures against R22 are listed below (ps).

=====================================  =====================  =====================
Figure                                 R22                    R23
=====================================  =====================  =====================
Setup WNS at SS / TT / FF (sign-off)   +74.0 / n.r. / n.r.    +107.8 / +277.9 /
                                                              +335.6
Hold WNS at SS / TT / FF (sign-off)    +12.1 / +9.2 / +8.0    +21.7 / +12.5 / +8.0
Port skew at SS (sign-off)             34.4                   27.8
Clock slew at TT (sign-off)            37.9                   40.7
Power at TT, full rate (mW, estimate)  36.45                  36.67
Drop (sign-off, estimate)              0.49% / 0.51%          0.56%
Final cells (SLVT share)               34,180 (12.2%)         34,767 (12.0%)
Synthesized cells, counted             30,883, 29,813         30,883, 29,813
Detailed route wire                    227,836 um             230,455 um
Hold ECO                               27 buffers, 2 rounds,  10 buffers, 1 round,
                                       38 min                 23 min
Clock latency of the views, SS / FF    n.r.                   296.8 / 185.1
=====================================  =====================  =====================

(n.r.: not in R22's record.) Its sign-off, ``signoff run signoff/ref_partition.toml`` on 4
threads, gave ``SIGNOFF FAIL ref_partition (not signed off): 28 passed; failed: record``: every
check passed, ``equiv``, ``rtl``, ``lvs`` and ``bench`` among them, and only ``record`` failed,
since the run did not renew ``runs/signoff.csv`` and its figures differ from R22's. The floorplan
check on the routed database (``check_floorplan.py`` on ``6_final.odb``) passed once its
utilization left the fill out (52.6% of the core), with every spare as placed and the largest
register distance 18.52 um. The scan shift simulation passed all eight chains of the final
netlist.

5.2 Top: two clusters in each pin channel
-----------------------------------------

The top was first built from commit a59e678's scripts with R22's routed partition views. Its
global route took 39 extra iterations (R22: 17), and the stage stopped at legalization after the
repair:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 274576 um
   [INFO RSZ-0038] Inserted 803 buffers in 149 nets.
   [ERROR DPL-0036] Detailed placement failed.

Before the repair, setup at SS was -2,606 ps and slew reached 5.3 ns on the histogram's nets. The
nets with the longest detours were the write data of the register files, such as
``u_histogram/u_copy1_macro0.write_data[35]``, 59 um between its pins and 814 um as routed. Their
drivers and loads lie where R22 put them, so the routing across the register files had lost
capacity. Global route was then run on three variants of the north strip's clusters, from the
spare stage to global route, each on 5 or 6 threads:

========================================  ==========  ==========  ========  ==============
North strip clusters                      Iterations  Wire (um)   Largest   Top hold
                                                                  register  buffers
========================================  ==========  ==========  ========  ==============
R22, no spares                            17          205,357     n/a       2,659 + 218
Two in each pin channel, one in each gap  39          274,576     18.14     2,520 + 204
None in the register file block           18          207,192     77.98     2,596 + 202
One in each gap only                      21          207,800     31.05     2,391 + 193
One in each pin channel and each gap      22          207,875     18.58     2,385 + 191
========================================  ==========  ==========  ========  ==============

(Largest register: distance in um to the nearest cluster on the placed database. Hold buffers: the
func FF session and the other three.) The last arrangement keeps every row site within 19.33 um
of a cluster and routes as R22 did, and commit a2aea6c takes it: 51 clusters at the top, 719 spare
cells, 51 ``clk`` and 5 ``aclk`` spare flops. After global route's repair its worst setup at SS
was -0.2 ps (R22: +10.6 ps), on ``fs_side[26]`` through three HB4xp67 hold cells of 106 to 141
ps each (section 4.2).

5.3 Top with the partition of section 5.1
-----------------------------------------

The top was then built with commit a2aea6c's scripts (the 150 um cut of section 4.1 included) and
the routed views of the partition of section 5.1, on 8 threads. Its placed database passed the
floorplan check with 719 spares (3.24% of its cells), every register within 18.58 um of a cluster
and the revision read as 0x03, and the scan shift simulation passed its four chains (630 or 631
flops, 56 spares in all). The figures against R22 follow (ps at SS unless named).

======================================  =========================  =========================
Figure                                  R22                        R23
======================================  =========================  =========================
Setup after the tree and its repair     +27.0                      +24.8
Hold buffers, func FF session + others  2,659 + 218                2,738 + 207
Func FF hold TNS before its repair      -49,439                    -48,400
Setup after the hold stages             +25.8                      +24.3
Global route iterations and wire        17, 205,357 um             24, 208,005 um
Setup after global route's repair       +10.6                      +15.0
Detailed route wire and violations      175,596 um, 0              177,680 um, 0
======================================  =========================  =========================

Flat timing (``make flat-timing``) was run on the detailed route's database, with its own
extraction, before the top's hold ECO. Setup held by +238.4 ps from the scan ports into the
partitions and missed by 19.7 ps at partition 0's beat clock gate (section 4.1), and hold held by
+2.4 ps. The hold ECO stages had not ended when the session's work stopped, so the top was not
signed off and its routed figures are those of the detailed route.

6. Not Run
==========

No run of release 2.0 has been made with ``make signoff``. The top's sign-off, flat timing, level
skew, the buffer census, the hand-off and its pin check against release 1.2 have not been run on
release 2.0's layout.
