.. ============================================================================
.. r15_release.rst : release run, make signoff from an empty build folder
.. ============================================================================

======================================
R15 Release Run: make signoff, Clean
======================================

``make signoff THREADS=8 RECORD=1`` ran once in a fresh clone of commit 42ab2cf with an empty
build folder, with nothing else running on the machine. It rebuilt both levels from the RTL to
GDS and views, ran ``signoff`` on each level with ``--record``, ran the own checks beside the top's
sign-off, then wrote the hand-off views and checked them for the withdrawn macro. Its flow is the
first full build with the top placed routability-driven (fa02b31), the wide clock leaves split in
the tree stage (3f9ac70) and the three ECO sessions of the routed top (func FF, func SS with slew
repair, shift FF).

One change was made while it ran. Its first top layout finished at 02:45 and the top's sign-off
would read ``signoff/pending`` at its start. The pending row of R14 (port skew at FF) would have
failed the run as a row under which nothing fails, so ``make level-skew`` was run on a copy of
that build's flat sessions (func at SS and FF, the flow's own extraction), which gave port skew
13.4 ps at FF and 53.6 ps at SS. The run's make was paused for about three minutes while the row
was moved to SS and the clone was brought to commit b9d5421, which changed ``signoff/pending``
alone. No input of a layout stage changed.

Steps
=====

=====================  ======  ========  =============================================================
Step                   Result  Time      Figures
=====================  ======  ========  =============================================================
partition_layout       pass    90 min    synthesis to GDS and views; detailed route 36 min (0
                                         violations, 230,235 um), hold ECO 2 rounds (19 buffers) 38 min
signoff_partition      pass    23 min    ``SIGNOFF PASS ref_partition: 28 passed``, beside the top's
                                         layout
top_layout             pass    175 min   synthesis to GDS and views, three minutes of it paused;
                                         placement 9 min, tree and hold 5, global route 13, detailed
                                         route 32 (0 violations, 173,520 um), ECO func FF 53 (2
                                         rounds, 38 cells), func SS 27 (1 round, 13 cells, 10 slew
                                         pins), shift FF 26 (1 round, 21 cells), final and views 8
signoff_top            fail    36 min    ``SIGNOFF FAIL ref_builder (not signed off): 28 passed;
                                         failed: clocks``
flat_timing            pass    4 min     setup +5.8 / +289.4 ps, hold +6.6 / +5.0 ps (func SS / FF)
level_skew             fail    0 min     port register ``u_input/beat_data[113]`` 53.6 ps from the
                                         top's mean at SS in func (limit 50 ps)
throughput             pass    10 min    4.000 positions a cycle a lane and L = 17 on the RTL, the
                                         synthesized and the final netlists
instances              pass    1 min     131,857 logic cells, 192,404 placed without fill
mutant_proofs          pass    10 min    13 of 13 outcomes as expected
floorplan              pass    0 min
scan_partition, top    pass    1 min     8 and 4 chains, 0 wrong bits
slvt_partition, top    pass    0 min     11.1% and 7.9% (limit 35%)
xprop                  pass    0 min     10 of 10
handoff                pass    5 min     13 files, each read back (see below)
withdrawn              pass    1 min     ``fakeram_256x64`` in none of 23 inputs, the hand-off's
                                         netlists, LEF, Liberty and GDS cell lists included
total                  fail    309 min   15 passed, 2 failed: level_skew, signoff_top
=====================  ======  ========  =============================================================

The own checks ran beside the top's sign-off on two threads each, so their times overlap.

Sign-off figures
================

The partition repeats R13 exactly (same flow, same thread count): setup +62.7 ps, hold +8.3 ps,
22.38 mW, port skew 49.5 ps at SS. The top's figures are listed below, in ps unless stated, with
R14 for comparison.

=============================  ===========================  ===========================
Item                           R14 (R12 with ECO sessions)  R15 (release run)
=============================  ===========================  ===========================
Setup WNS func SS / TT / FF    +32.4 / +214.1 / +270.9      +5.8 / +227.2 / +289.4
Hold WNS func SS / TT / FF     +8.0 / +9.2 / +5.0           +6.6 / +7.3 / +5.0
Setup WNS shift SS / TT / FF   +4,383.5 / +4,483.3 /        +4,432.6 / +4,534.2 /
                               +4,533.2                     +4,592.0
Hold WNS shift SS / TT / FF    +9.3 / +10.6 / +5.0          +6.6 / +7.5 / +5.0
Setup TNS, every mode/corner   0                            0
Clock slew at TT (limit 60)    47.7                         **71.8** on 16 of 2,466 pins
Port skew SS / TT / FF         36.5 / 46.4 / **52.7**       **53.6** / 28.4 / 13.4
(limit 50)
Pin slew at SS (limit 0.32)    0.287 ns                     0.286 ns
Static drop VDD / VSS          1.075% / 1.359%              1.215% / 1.360%
(limit 2.25%, at the bumps)
Power at TT                    106.8 mW                     106.8 mW
Wire                           175,345 um                   173,905 um
DRC, LVS                       0 markers, 7 of 7            0 markers, 7 of 7
Gate-level simulation          18 of 18                     18 of 18
=============================  ===========================  ===========================

Power, drop and slack rest on the macros' typical-only views and are estimates.

The worst setup path at SS runs in the histogram, ``u_histogram/d_index[8]`` to
``u_histogram/d_word[30]`` (+5.8 ps), as in R14 (``d_index[4]`` to ``d_word[22]``, +32.4 ps). The
worst hold paths are a scan input in the output stage at SS (``u_output/peak[32]`` to
``u_output/slots2[61]/SI``, +6.6 ps) and a register file's write data at FF (+5.0 ps, the ECO's
margin).

Misses
======

Clock slew at TT, 71.8 ps against 60 ps, on 16 pins; the worst is ``u_output/count_noise[11]``.
Its clock net ``clknet_3_4_0_clk_east`` is driven by ``clkbuf_3_4_0_clk_east`` (BUFx12), a buffer
of the tree's third level, which drives 18 flops of the east column directly over a vertical span
of 58 um. The tree stage splits only leaf nets wider than 80 um, so this net was left as built.
R14's tree, built on another placement, had no such net. The row stands in ``signoff/pending``.

Port skew at SS, 53.6 ps against 50 ps at ``u_input/beat_data[113]`` in the west column, whose
clock arrives at 565.6 ps against a mean of 511.9 ps (105 of 1,473 port registers over, as the
sign-off counts them). At TT and FF the same registers pass (28.4 and 13.4 ps). Its leaf net
``clknet_leaf_18_clk_west_0`` (BUFx12) drives 12 flops over 30 um at the column's south end, so
the leaf is narrow; where along the tree the 54 ps arise was not traced. The row stands in
``signoff/pending``.

Neither miss was repaired in this run. Both lie in the clock tree of the top's columns, where the
tree stage's leaf split bounds only the width of leaf nets.

The run took 309 minutes (1,961 minutes of CPU). That is more than the plan's six hours allow
for with a margin: the critical path is the partition's layout (90 minutes, 74 of them in detailed
route and its ECO), the top's layout (175 minutes, 32 in detailed route and 106 in its three ECO
sessions, each of whose rounds reruns the router over the whole top for 24 to 27 minutes), the
top's sign-off (36 minutes, most of it DRC) and the hand-off (5 minutes). Seven of the 15 cores
stood idle during the top's layout once the partition's sign-off had ended.

Hand-off
========

``make handoff`` wrote 13 files into ``build/handoff`` from the run's databases in 289 s, and read
each back: abstract against the layout, the three Liberty models against the LEF, the pin order
against the specification, the GDS's cells, and the manifest's sizes and checksums. None is
committed.

=======================  ===========  ================================================
File                     Bytes        SHA-256 (first 12)
=======================  ===========  ================================================
ref_builder.gds          129,799,572  aa4b51dbdada
ref_builder.lef          381,225      5c727d479682
ref_builder_ss.lib       1,196,122    64e277632f1a
ref_builder_tt.lib       1,194,824    c3e8c64d4fc7
ref_builder_ff.lib       1,194,233    04c32ceb25ad
ref_builder.v            25,658,104   ca2b18c28c48
ref_partition.v          18,065,851   9d8f66cb34ee
ref_builder_ss.spef      35,379,259   c1c6b67a36a7
ref_builder_tt.spef      35,379,259   c1c6b67a36a7
ref_builder_ff.spef      35,379,259   c1c6b67a36a7
ref_builder.func.sdc     720,736      4286f0d054bf
ref_builder.shift.sdc    717,475      3d8d6c56e1a4
ref_builder.pins         122,936      c7147da70bc5
=======================  ===========  ================================================

The three SPEF files are alike, since the kit has one set of extraction rules. The GDS holds the
partitions' layout; the macros are empty cells, since the kit has no layout for them.

Release
=======

The run produced every hand-off view, so it is release 1.0. The block is not signed off: the
top's sign-off fails on clock slew at TT and port skew at SS, both listed in ``signoff/pending``
with their figures and causes. The commits after the run change only records, documents and
``signoff/pending``; ``runs/signoff.csv`` holds the figures that the run recorded.
