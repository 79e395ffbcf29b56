.. ============================================================================
.. r19_release.rst : release attempt 1.2, stopped by the partition's hold ECO
.. ============================================================================

===================================================
R19 Release Attempt: Partition ECO Route, and After
===================================================

``make signoff THREADS=8 RECORD=1`` ran in a fresh clone of commit f92219a with an empty build
folder. Its flow differed from R18's in three commits: the partition tree's port-register
balance (9e5ecfe), the top's M7 supply pair on the partitions' centre line (ba40cf6), and an ECO
route that takes up the wires of the nets in router violations and routes again, failing on
violations left (f92219a). The three pending rows of R18's miss had been removed for the run.

The partition's ECO stage failed after 128 minutes, as that commit made it fail, and the run was
stopped there. Release 1.2 was not made. Sections 3 to 6 give the cause, the fix and the trials that
followed in the same session.

1. Partition up to the ECO
==========================

The partition repeated the routed trial of section 4 in ``runs/r18_release.rst`` stage for stage
(that trial ran on 6 threads, this run on 8): the tree stage took out the same three delay buffers
(65.6 to 30.8 ps worst port-register offset in its estimate at SS), detailed route ended clean at
227,836 um in 52 minutes, and the ECO's first extraction read the same figures:

.. code-block:: text

   before     func  ss  setup WNS    74.1  hold WNS   -3.4  under 8 ps    6  slew over 0
   before     func  ff  setup WNS   318.6  hold WNS   -3.1  under 8 ps   25  slew over 0

2. The ECO's routes
===================

Round 1 added hold buffers for 25 endpoints and took up the wires of 49 nets. Its routes went as
in the trial, and then on:

=======  =====================================================================================
Route    Result
=======  =====================================================================================
1        stopped at 30% of its first iteration by DRT-1231 (a scan enable pin without access
         point), with 71 violations counted by then
2        the net of that pin taken up: 198, 79, 77, then 71 violations to the last iteration
3        the wires of the 38 nets that the router's report named taken up: 145, 72, then 71
4        the same 38 nets taken up again: the same counts, 71 left
=======  =====================================================================================

The stage then failed with ``eco: 71 router violations left after 4 attempts``. The violations
were 33 shorts, 30 end-of-line keep-outs, 5 metal spacings and 3 end-of-line spacings, mostly on
M2 and M4, on nets of lane 0, the input stage, the crossbar and the gather stage (the trial's
report, which R19's repeated in count and nets).

3. Cause
========

Routes 2 to 4 ran in the session of route 1, and their logs show that the detailed router read
neither the technology nor the design again: called a second time in one session, it keeps its
own copy of the design and takes only some of the database's changes. A test in the same session
as the trial (scratch folder, 6 threads) had read the trial's ECO database in a new session, taken
up the same 38 nets and routed once: 96, 1 and 0 violations, in 20 minutes.

4. Fix: one route a session
===========================

The ECO now runs as OpenROAD sessions in a row (``flow/partition/eco.py``). A session either
extracts, reports and repairs and then routes the changed nets, or only routes again, and each
ends after its one detailed route. A route stopped by DRT-1231, or one that leaves violations,
takes up the wires of the nets that the router names, and the next session routes again; a
round's fourth failed route fails the stage. The state between sessions (step, round, route,
buffer counter, original instance count, setup WNS before the repair) is a file beside the work
database. The top's three ECO stages run the same scripts.

The fix ran on R19's build folder from its detailed route, on 8 threads:

.. code-block:: text

   eco: round 1 attempt 1 stopped by DRT-1231 on scan_enable_leaf_net_44
   eco: session for step route, round 1, attempt 1
   (route 2, new session: 127, 8, 6, 0 violations, 14 minutes)
   eco: 2 endpoints under the hold margin: {u_control/commit_crossbar$_SDFF_PN0_/D} ...
   eco: round 2 buffers 2 endpoints by insert_buffer

Round 2 routed clean in its first session, and the next session's extraction left no endpoint
under the margin. The stage took 44 minutes in four sessions (38 minutes in R18), and ended as
the trial had after its second round, now with no router violation:

.. code-block:: text

   round 2    func  ss  setup WNS    74.0  hold WNS   12.1  under 8 ps    0  slew over 0
   round 2    func  ff  setup WNS   320.1  hold WNS    8.0  under 8 ps    0  slew over 0
   repair rounds                  2
   hold buffers added             27
   router violations              0

The partition then went on to GDS and views in R19's folder, and ``signoff run
signoff/ref_partition.toml -j 8`` on it (not a release: the clone's flow files had been replaced
by the fix, and the run did not record) gave 28 checks passed and only ``record`` failed, on the
cell area (4,308.8 against R16's recorded 4,614.4 um2) and the power (36.45 mW in the stream
window against R16's 22.38 mW over the whole run), which a recording run renews:

=================================  ==================
Figure                             R19 partition, fix
=================================  ==================
Port skew at SS (ps)               34.4
Clock slew at TT (ps)              37.9
Setup WNS func SS / TT / FF (ps)   +74.0 / +259.5 /
                                   +318.2
Hold WNS SS / TT / FF (ps)         +12.1 / +9.2 / +8.0
Power at TT, stream (mW)           36.45
Static drop                        0.51%
DRC markers, router violations     0, 0
LVS                                7 of 7
Placed cells, cell area (um2)      34,180, 4,308.8
=================================  ==================

5. Trunk layers, third attempt (reverted)
=========================================

Commit bd2021e made the top's global route take the trunk's layers from a route of its own
(``flow/top/global_route.tcl``); commit f94890a reverts it, for the cost in setup below. A first
global route gives the tree M5 to M7, and the six trunk
nets other than the channel's (whose estimate is an M4 wire) keep its guides. The stage's own route
(tree on M4 to M7) and its route repair follow, with the trunk's 21 cells locked so that the
repair's placement cannot move them; before the save, each of the six nets gets the first route's
guides back, and the detailed router routes inside them. The stage fails if a net's pins changed.
The first attempt (R17, section 5) gave the whole tree M5 to M7; the second routed
``clknet_trunk_west_4`` again alone after the repair. An earlier form of this one, without the
locks, failed on its own check: the repair's placement had moved ``clkbuf_trunk_west_3`` by
1.1 um, out of the first route's guides.

A trial ran the stage on R18's tree-stage database (6 threads, scratch folder) and then the top's
detailed route (7 threads). Guide lengths of the stage's own route, against the restored ones:

========================  =================================  =================================
Net                       Stage's route (um)                 First route, restored (um)
========================  =================================  =================================
``clknet_trunk_west_4``   M4 131.7, M5 74.1, M6 43.3         M5 104.3, M6 149.3
``clknet_trunk_east``     M4 13.7, M5 254.8                  M5 259.4, M6 9.1
other four                M4 2.3 to 13.7, M5 to M7           M5 to M7
========================  =================================  =================================

(M1 to M4 guides of 1.7 to 3.4 um at each net's pins are left out.) Global route had no overflow,
and setup read +11.9 ps at SS after the route repair, against +12.4 ps in R18. Detailed route ended
with 0 violations at 175,576 um (R18: 175,023 um) in 36 minutes. Each of the six nets had at most
1.3 um below M5, at its pins; in R18's route ``clknet_trunk_west_4`` had 26.0 um on M2 to M4 and
the others 7 to 9 um on M4. Extracted at SS, 17 of the trunk's 20 loads came 1.3 to 10.4 ps
earlier than in R18, and three later: partition 0's root by 0.3 ps, the north strip's root by
0.6 ps and the clock divider's gate by 2.4 ps. In R18 the north strip's net was already mostly on
M5 and M6, as the router had chosen it.

The top's three ECO sessions then ran on the trial's route with the new ECO scripts (12 threads):
func at FF took two rounds and 7 hold buffers with no router violation (hold +5.4 ps), func at SS
found nothing to repair, and the shift session, first stopped unfinished and later run again from
the func SS session's database, took one round and 17 hold buffers for 25 AXI inputs (hold -10.5
to +5.4 ps at FF) with no router violation. But the routed setup WNS at
SS read +8.8 ps, against +72.6 ps at the same point of R18. The worst path ran from the input port
``fs_side[25]`` to ``u_input/beat_side[25]``, a north strip register, through three HB4xp67 hold
buffers where R18 had two: the stage's repair had added ``hold6669``. Its estimates had read the
global router's own route of the trunk, with ``clknet_trunk_west_4`` on 131.7 um of M4, and so
clocked the north strip later than the guides that the route then followed.

The stage's estimates now give the six trunk nets the star model that the tree stage balanced
them with (18.9 ohm and 0.106 fF a micron, ``clock_wires.tcl``), in place of the router's own route.
A second trial from the same database, on 12 threads: setup +14.0 ps at SS after the route repair,
250 hold buffers from the stage (R18: 229), and no third buffer on ``fs_side[25]``. Detailed route
ended with 0 violations at 175,518 um in 28 minutes. Extracted before any ECO, setup at SS read
+16.5 ps, still 56 ps under R18's. The worst path ran inside the north strip, from
``u_histogram/d_index[4]`` to ``u_histogram/d_word[20]``, and its first cell after the launching
register was ``u_histogram/hold6128``, an HB4xp67 hold buffer of 109 ps that the stage's repair
had added. Why the stage's hold repair wanted it, where R18's did not, was not read.

Both trials held the trunk above M4, but both cost setup at SS that R18 did not lose, for a cause
not yet found. Commit f94890a reverts the trunk's guides (bd2021e), and the second trial's estimate
change was not committed, so the next release keeps R18's global route stage. This was the third
attempt at fixed trunk layers. The target stays open: its best figure is R18's own route, where
the router put ``clknet_trunk_west_4`` on M5 to M7 but for 26.0 um on M2 to M4.

6. Layout pictures
==================

The route pictures had been drawn from the GDS with M2 to M7 shown, which at the picture's scale
hid the macros and the partitions' outlines. ``flow/route_picture.py`` now draws both levels from
their DEFs: cells coloured by unit, macros filled dark, outlines framed, and fill, decap and tap
cells and wires left out; at the top, each partition instance gets the partition's own routed
cells and 16 macros. Drawn from R18's databases (the last routed pair), the top shows the 72 macros,
the four partition outlines, the west and east columns and the north strip.

7. Next
=======

Release 1.2 needs one clean ``make signoff THREADS=8 RECORD=1`` on commit f94890a or later, which
holds the one-route-a-session ECO and R18's global route stage. The ECO has not run in a release;
at the top, its three sessions ran on the first trunk trial's route (section 5).
