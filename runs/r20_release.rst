.. ============================================================================
.. r20_release.rst : release 1.2, make signoff from an empty build folder
.. ============================================================================

=====================================================
R20 Release 1.2: make signoff Clean, Both Levels Pass
=====================================================

``make signoff THREADS=8 RECORD=1`` ran once in a fresh clone of commit 0b5f890 with an empty
build folder, with no step done by hand. Its flow differs from R19's (commit f92219a) in four
commits: the ECO's one detailed route a session (af7fce5), the route pictures drawn from the DEFs
(c70a848), the trunk guides made and reverted (bd2021e, f94890a), and the top tree stage's check
of clock nets to one flop (0b5f890, section 1).

Both levels gave ``SIGNOFF PASS``, and all 18 steps of the run passed, in 309 minutes. This run
is release 1.2:

.. code-block:: text

   ref_partition: SIGNOFF PASS ref_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ref_builder: SIGNOFF PASS ref_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   18 passed, 0 failed, 309 min

The run renewed ``runs/signoff.csv`` (``RECORD=1``), and the layout pictures in ``runs/`` are this
run's.

1. Before the run: the top's worst clock slew
=============================================

In R18 the top's clock slew at TT read 58.6 ps against the limit of 60 ps. A session read R18's
routed top with sign-off's TT parasitics, and another R18's database after the tree and hold stages
with the tree stage's own placement estimate at SS, and compared the flops' worst clock slew net by
net (159 nets to flops):

=================  =====  ===========  ======================  ===================
Net                Flops  Width (um)   Estimate at SS (ps)     Routed at TT (ps)
=================  =====  ===========  ======================  ===================
``clknet_3_1_0``   1      60.5         38.0                    58.6
``clknet_3_4_0``   4      54.2         39.1                    47.3
other 157 nets     2-19   up to 55.3   up to 43.7              up to 42.3
=================  =====  ===========  ======================  ===================

(Both nets are ``_clk_east`` nets of the east column's third level.) On every net narrower than
50 um the routed slew came at most 0.9 ps over the estimate. The worst pin's net drove one flop
60 um from its buffer, on M3 beside two signal nets for the whole length: 12.5 fF, of which 10.2
coupling, and 1.85 kohm in the extraction, where the estimate takes 0.104 fF and 28 ohm a micron.
The stage's split looked only at nets to two flops or more, so this net was never checked.

Commit 0b5f890 checks nets to any number of flops at the top, moves a lone flop to a buffer of
its own beside it, and splits nets to flops wider than 50 um (was 60 um). The partition's tree
stage keeps its own limits and nets of two flops or more. Run on R18's placement (4 threads,
scratch folder), the stage split 30 nets in three rounds, the lone flop among them, and left
the widest net at 49.9 um and the worst flop slew at 43.4 ps in its estimate at SS; after setup
repair, the mean clock arrivals of the regions, gates and partition pins moved by at most 1.8 ps
at SS. The release run was then started again on that commit, 13
minutes after the first start on commit e33324f, which was stopped in the partition's global
route.

2. Partition
============

The partition's layout took 120 minutes on 8 threads and repeated R19's partition and
the fixed ECO run on it (``runs/r19_release.rst``, section 4) stage for stage:

- the tree stage took the port registers' worst offset from their mean from 65.6 to 30.8 ps in
  four rounds (estimate at SS);
- global route had no overflow, and detailed route ended with 0 violations at 227,836 um in 54
  minutes;
- the ECO's first extraction read hold -3.1 ps at FF with 25 endpoints under the margin. Round 1
  took 25 hold buffers; its first route session stopped on DRT-1231 and the second routed clean
  (127, 8, 6, 0 violations). Round 2 took 2 buffers and routed clean in one session. The stage
  took 47 minutes, with 27 hold buffers and 0 router violations.

Its sign-off took 44 minutes on 3 threads beside the top's layout and gave ``SIGNOFF
PASS ref_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(a recording run does not judge ``record``).

=================================  ===================  ===================
Figure                             R16 (release 1.1)    R20 (release 1.2)
=================================  ===================  ===================
Setup WNS func SS / TT / FF (ps)   +62.7 / n.r. / n.r.  +74.0 / +259.5 /
                                                        +318.2
Hold WNS SS / TT / FF (ps)         n.r. / n.r. / +8.3   +12.1 / +9.2 / +8.0
Port skew at SS (ps)               49.5                 34.4
Clock slew at TT (ps)              49.5                 37.9
Power at TT, stream window (mW)    36.99                36.45
Drop VDD / VSS, stream window      0.48 / 0.43%         0.49 / 0.51%
DRC markers, router violations     0, 0                 0, 0
LVS                                7 of 7               7 of 7
Placed cells                       38,849               34,180
Cell area (um2)                    4,614.4              4,308.8
=================================  ===================  ===================

(n.r.: not in R16's record.) R16's stream-window figures come from R17. Power at TT in the
stream window by part: macros 19.24 mW, clock network 4.52, sequential 5.45, combinational 7.24,
leakage 0.06 (of the whole).

The partition's worst setup path at SS runs from ``u_gather/g_lane[1].values_q[5]`` into the
first compare stage of lane 1's sorter (``u_sort.stage1[21]``), 0.79 ns of data through 16
cells after the register. The capture register sits behind the sort stage's clock gate and the
launch register behind the gather lane's gate, and the capture clock arrives 99 ps before the
launch clock.

3. Top
======

The top's layout took 143 minutes on 12 threads, the partition's sign-off beside it: global
placement 7, tree and hold 5, global route 8 (no overflow; setup +10.6 ps at SS after the route
repair), detailed route 26 (0 violations, 175,596 um). The ECO then ran its three stages with one
detailed route a session, none of them with a router violation:

==============  =======  ======  =======  ===================================================
ECO stage       Minutes  Rounds  Buffers  Hold WNS before and after (ps)
==============  =======  ======  =======  ===================================================
func at FF      53       3       41       -54.9 to +5.0 at FF; 31 endpoints, 21 of them in
                                          ``u_axi``, most on SI pins
func at SS      18       1       14       +4.1 to +6.6 at SS; 10 pins over the slew limit
                                          repaired
shift at FF     17       1       6        -0.0 to +5.0 at FF
==============  =======  ======  =======  ===================================================

The stage's tree split 23 nets in two rounds, and its last check found no net to flops over
45 ps or 50 um in its estimate (worst 44.9 ps, widest 47.8 um). Routed setup at SS read +46.5 ps
before the ECO, against +72.6 ps in R18 at the same point.

The top's sign-off took 27 minutes on 12 threads and gave ``SIGNOFF PASS ref_builder: 29
passed; not applicable: frozen, antenna, rebuilt, faults, record``, its levels check among them.

=================================  ===================  ===================
Figure (ps unless given)           R16 (release 1.1)    R20 (release 1.2)
=================================  ===================  ===================
Setup WNS func SS / TT / FF        +17.9 / +185.5 /     +47.4 / +222.2 /
                                   +274.6               +285.8
Hold WNS func SS / TT / FF         +10.2 / +8.9 / +5.2  +7.2 / +4.6 / +5.0
Clock slew at TT                   43.1                 43.9
Power at TT (mW)                   106.85 (whole run)   165.09 (stream)
Drop VDD / VSS, stream window      1.77 / 2.24% (R17)   1.62 / 1.61%
DRC markers, LVS                   0, 7 of 7            0, 7 of 7
=================================  ===================  ===================

Shift mode gives the same hold figures. The top's clock slew, 58.6 ps in R18, is 43.9 ps, at
``u_histogram/d_word[1]`` in the north strip.
The drop at full load, 1.75% and 2.21% in R18, is 1.62% and 1.61% with the M7 supply pairs on
the partitions' centre line (commit ba40cf6), as the rebuild of R16's grid had estimated (R17).
Of the 165.09 mW at TT in the stream window, 155.41 are the macros' and partitions' (4 x 36.45
for the copies, 9.61 for the register files), 3.22 the top's clock network, 4.13 its sequential
and 2.33 its combinational cells.

The top's worst setup path at SS runs from the AXI4-Lite input ``s_axi_bready`` to
``u_axi/write_address_held`` through five ``HB4xp67`` hold buffers (0.61 ns of them), which the
port's minimum input delay on ``aclk`` asks for in hold.

4. Block
========

========================================  ===================  ===================
Figure                                    R16 (release 1.1)    R20 (release 1.2)
========================================  ===================  ===================
Hold buffers, partition / top / block     5,812 / 2,862 /      1,664 / 3,157 /
                                          26,110               9,813
Port and repair buffers, partition / top  2,163 / 2,501        1,631 / 2,487
Placed instances without fill             192,251              173,844
Logic cells                               131,857              132,541
Flat setup / hold WNS, func SS (ps)       +17.9 / +10.2        +0.4 / +7.2
Flat hold WNS, func FF (ps)               +5.2                 +5.0
========================================  ===================  ===================

The hold buffers are classified by path and stage in ``runs/census_r20.rst``. ``make
flat-timing`` passed in both modes at SS and FF. Its worst setup path in func at SS, +0.4 ps, is
the scan input ``scan_in[28]`` to an SI pin in partition 3, a shift path that func mode also
times; paths across a level hold by at least +17.7 ps (partition to top, FF). ``make level-skew``
passed: the copies' means lie 7.1 to 9.3 ps before the top's at SS and 12.9 ps before to 0.9 ps
after it at FF, and the top's and the copies' port registers within 23.0 and 34.4 ps of their
means at SS.

The own checks passed: flat timing, level skew, throughput and latency (16 positions a cycle, L =
17), instance count, mutant proofs, floorplan, scan shift at both levels, SLVT share (12.2% in the
partition, 7.8% at the top) and xprop. The buffer census (``runs/census_r20.rst``), the hand-off (13
files written and read back against their manifest: abstract, three Liberty models and three SPEF,
two SDC, pins, netlist and GDS) and the check that the withdrawn macro is in no netlist, view or
macro list passed after them.

5. Time
=======

=========================================================  =======
Step                                                        Minutes
=========================================================  =======
Partition layout, 8 threads                                120
Top layout, 12 threads (partition sign-off beside, 44)     143
Top sign-off, 12 threads (27), own checks beside it        36
Buffer census                                              4
Hand-off and withdrawn-macro check                         6
Total                                                      309
=========================================================  =======

R16, release 1.1, took 264 minutes. The partition's layout took 5 minutes more than in R16 (115)
and its ECO 47 minutes in three sessions; the top's ECO took 88 minutes in its three stages
(R18: 77), 53 of them at FF in func with three rounds.

