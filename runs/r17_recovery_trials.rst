.. ============================================================================
.. r17_recovery_trials.rst : trials for hold and repair buffer recovery
.. ============================================================================

===========================================
R17 Trials: Hold and Repair Buffer Recovery
===========================================

R16's routed block holds 26,110 hold buffers, 5,812 in each partition copy and 2,862 at the top
(``runs/census_r16.rst``). The trials below ran on R16's build folder (commit e4db664) and on
scratch copies of it, stage by stage, to find where the buffers come from and what removes them.
They were judged at the tree stage or at global route. None was routed in detail, and none is a
release: the release that follows from them is R18, at commit b35f24e.

1. Where the hold buffers come from
===================================

The census of R16 gives the partition's hold buffers by the class of path that they fix. The bank
macros' inputs take 3,633 of the 5,812, at 4.7 buffers a chain. The macros' clock pins arrive on
average 57.5 ps after the launching flops' at FF, and the macro's typical view asks 50 ps of hold.
Every buffer was BUFx2, since the platform bars the kit's hold cells (``*xp*``) and the partition's
repairs did not free them.

The same census estimates each chain's hold slack at FF without it. 593 of the partition's 834
scan shift chains and 63 of its 76 register-to-register chains would pass sign-off without their
buffers. They were inserted by the tree stage on placement parasitics with a 15 ps margin.

2. Stage estimates against the sign-off
=======================================

The per-endpoint hold slack at FF of R16's tree-stage database (placement estimate) was compared
with that of its final database (extracted SPEF), both in func with the scan enable free, so that
the shift paths count too. The table gives the routed slack less the estimate, for endpoints that
the estimate put within 30 ps of a miss.

=============  ===================  =========  ======  ===============  =======
Level          Estimate             Endpoints  Mean    5th percentile   Worst
=============  ===================  =========  ======  ===============  =======
ref_partition  tree stage           4,925      +0.7    -4.1             -17.6
ref_partition  global route         4,658      -0.4    -4.9             -19.3
ref_builder    tree and hold stage  2,830      +0.7    -8.2             -20.7
=============  ===================  =========  ======  ===============  =======

The partition's tree-stage margin is set from this to 10 ps, which leaves the few endpoints beyond
it to global route and the hold ECO. The top's hold stages keep their 10 ps, since their spread is
twice the partition's.

The top's stage logs read hold WNS of -131.6 ps (SS) and -290.7 ps (FF) after the tree and -154.2
and -223.2 ps on the final database, against sign-off's +10.2 and +5.2 ps. These sessions load both
corners at once, and the divided clock ``aclk`` then gets the slow corner's latency up to its
divider at FF too (637.4 ps in place of about 380). On R16's final database, with its SPEF read
for each corner and hold from and to ``aclk`` set false, the same session read +0.6 ps at SS and
+5.2 ps at FF. The FF figure equals the sign-off's; the 9.6 ps at SS was not traced. The hold
repairs themselves run one corner a session and are not affected.

3. Tree-stage trials in the partition
=====================================

Each trial ran the partition's tree stage on a placed database. The first started from R16's
placement, the others from a placement with the scan enable tree of section 4.

==========  =============================================  ===========  ===================
Trial       Change                                         Hold cells   Macro clock, SS/FF
==========  =============================================  ===========  ===================
R16         BUFx2 alone, margin 15, BUFx4 macro buffer     5,793        n/a
T1          HB cells freed, nets over 40 ps or 50 um       2,534        n/a
            split
T2          T1 on the new placement                        2,537        +74.0 / +39.7
T3          T2, macro buffer BUFx12 on the root net        2,351        +39.5 / +26.8
T4          T2, macro buffer BUFx12 beside the leaf        2,372        +53.3 / +32.1
T5          T4, hold margin 10 ps                          1,927        +53.4 / +32.1
==========  =============================================  ===========  ===================

The last column is the mean arrival of the 16 macro clock pins less the mean of the 3,700 flops, in
the placement estimate. T3 was rejected: the root net ``clknet_0_clk_regs`` then drove 18 loads
and 88 fF with a slew of 115 ps, its BUFx12s took 86 to 113 ps, and the latest flop moved from
455.5 to 499.1 ps at SS. T5 is the release's tree stage. Its hold WNS after repair was +14.8 ps at
SS and +8.4 ps at FF in the estimate.

T1 and T2 were taken to global route on 8 threads with no overflow. T2 read +25.5 ps of setup at
SS and +11.3 ps of hold at FF after its route repair, against R16's +26.4 and +10.1.

4. Scan enable tree
===================

``repair_design`` buffered the partition's scan enable, with its 3,757 SE pins, with 718 buffers,
mostly BUFx2. The placement stage now splits the pins by recursive bisection of their locations
into 157 groups of at most 24 under a BUFx4f each, and those into 14 groups under a BUFx12f.
``repair_design`` then added 15 buffers on the port's net, 186 in all. The placed database had no
slew or capacitance violator in its report.

5. Top clock layers
===================

A trial gave the top's clock nets the layers M5 to M7 for global routing (M4 to M7 in R16), from
synthesis to global route in a scratch folder with R16's partition views. Global route had no
overflow, and setup read -0.5 ps at SS after the route repair, against +12.9 ps in R16. The guides
of the trunk nets changed as follows.

========================  ===================================  ===================================
Net                       R16                                  Trial
========================  ===================================  ===================================
``clknet_trunk_channel``  259.9 um on M4                       259.9 um on M6
``clknet_trunk_west_4``   90.1 um on M4, 53.6 um on M2 and M3  139.7 um on M2, 50.8 um on M3
other trunk nets          M5, with 10 to 15 um on M4           M5, with 9 to 11 um on M6
========================  ===================================  ===================================

The change was not taken. The channel's delay estimate (18.4 ohm and 0.070 fF a micron) comes from
its extracted route on M4 and would no longer hold on M6, and ``clknet_trunk_west_4``, which runs
from the west column to the north strip between the histogram macros, still left the layer range.

Two more sessions on the trial's tree-stage database found where the net leaves the range. A first,
full global route with the layers M5 to M7 put ``clknet_trunk_west_4`` on M5, M6 and M7 (107.2,
136.2 and 26.2 um) with 18.8 um on M4, and routing it again alone in an incremental pass kept that
route. After the stage's route repair, which adds buffers and routes the changed nets
incrementally, it lay 200.1 um below M5, and routing it again alone brought it back to the same
200.1 um. The likely cause is that the repair's nets fill the net's corridor on M5 to M7 between
the histogram macros, which block M1 to M4, so that the router leaves the range; the congestion map
of that corridor was not read. Pinning the trunk's layers stays open.

6. Power at full input rate
===========================

The sign-off's power window was set to the workload's sustained stream, from ``stream_start_ns``
to ``stream_end_ns`` (195 to 2,028 ns of the 18,483 ns run). ``signoff run --only power,ir`` on
R16's databases gave the figures below at TT. The top's run counts each partition copy with the
22.38 mW of R16's whole-run report, so its full-load drop comes from R18.

=============  =========  ==========  ======  =====  ===========  ==============
Level          Window     Total (mW)  Macros  Logic  Of it clock  Drop VDD/VSS
=============  =========  ==========  ======  =====  ===========  ==============
ref_partition  whole run  22.38       19.20   3.18   1.23         0.39 / 0.32 %
ref_partition  stream     36.99       19.24   17.75  4.40         0.48 / 0.43 %
ref_builder    whole run  106.85      9.60    7.72   2.84         1.23 / 1.36 %
ref_builder    stream     108.75      9.60    9.61   3.20         1.22 / 1.37 %
=============  =========  ==========  ======  =====  ===========  ==============

At the top, the macro column holds the eight register files alone, and the partitions' 89.52 mW
is in the total. The partition's limit is 0.75 % and the top's 2.25 %.

7. Timing-driven placement buffers
==================================

The partition's timing-driven global placement keeps the buffers of its virtual repair: 1,055
``place`` buffers a copy in R16, the largest class of repair buffers after the scan enable's. A
trial ran the release's partition flow (commit b35f24e) from its power grid to the tree stage on 4
threads with ``-keep_resize_below_overflow 0``, so that placement kept none of them.

=====================================  =========  =====
Figure                                 R18 flow   Trial
=====================================  =========  =====
``place``, ``wire``, ``load_slew``     1,071      332
Cells after placement                  31,256     31,377
Setup WNS after placement, SS (ps)     +153.4     +61.0
Setup WNS after the tree, SS (ps)      +72.9      +57.6
Hold buffers of the tree stage         1,927      2,452
=====================================  =========  =====

The change was not taken. It saved 739 repair buffers a copy but cost 525 more hold buffers and 92
ps of setup at placement, and the cell count rose.

8. Top grid at full input rate
==============================

To read the top's drop at full input rate before R18, the partition's sign-off ran in a scratch
checkout on R16's partition with the stream window (``SIGNOFF PASS``, 36.99 mW), and the top's
``power`` and ``ir`` checks then ran on R16's top beside it. The top drew 167.2 mW, and its drop
read 1.77% on VDD and 2.24% on VSS against 2.25%, both at a partition copy.

The voltage map and the branch currents showed the cause. The grid analysis feeds each copy's
current in on its M6 supply straps at the copy's centre line (x = 144.48 um). From there it ran
2.4 um along the copy's 0.288 um wide M6 straps to the nearest VSS M7 strap at x = 142.08 um, and
that M6 carried up to 3.7 mA a strap. The VDD strap lay 1.3 um nearer.

A trial rebuilt the top's grid on R16's final layout with the M7 pairs moved by 1.856 um, so that
one pair straddles the centre line (VSS at 143.936 um, VDD at 145.024 um), and ran the same grid
analysis with the same instance powers on it. The same rebuild with the old offset gave R16's
figures exactly.

==========================  ===========  ===========
Grid                        VDD drop     VSS drop
==========================  ===========  ===========
M7 offset 3.84 um (R16)     1.77 %       2.24 %
M7 pair on the centre line  1.48 %       1.64 %
==========================  ===========  ===========

The pdn stage now derives the M7 offset from the partition's centre (commit after b35f24e, so not
in R18). Its grid on R16's floorplan passes the connectivity check.
