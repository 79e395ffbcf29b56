.. ============================================================================
.. r16_release.rst : release run, make signoff from an empty build folder
.. ============================================================================

======================================
R16 Release Run: make signoff, Clean
======================================

``make signoff THREADS=8 RECORD=1`` ran once in a fresh clone of commit e4db664 with an empty
build folder. It rebuilt both levels from the RTL to GDS and views, ran ``signoff`` on each level
with ``--record``, ran the own checks beside the top's sign-off, then wrote the hand-off views and
checked them for the withdrawn macro. No step was done by hand, and no file of the clone was
edited while it ran; ``signoff/pending`` held only the two rows on the locked cell counts.

Its flow differs from R15's in the top's clock tree stage and in the thread counts (e4db664):

- every clock net to two flops or more, at any level of the tree, is split while its flops' slew
  in the placement estimate exceeds 45 ps at SS or it spans more than 60 um (19 nets split, worst
  flop clock slew 44.0 ps in the estimate);
- the branch balance takes, for each branch, the count of delay buffers with the least of its
  offset at SS and 0.6 times its offset at FF, may take buffers out, and ends on a measured round;
- after a placement estimate the trunk's nets get a star of wires at R15's extracted 18.9 ohm and
  0.106 fF a micron, in place of the 28 ohm of the clock estimate;
- the top's layout, sign-off and hand-off ran on 12 threads, the partition's sign-off beside the
  top's layout on 3, and the partition's layout on 8 as before.

While the partition was laid out, a trial of the new tree stage on R15's placed top ran beside it
on 6 threads, from the tree to detailed route, in a scratch folder. Its figures served only to
judge the stage; it slowed the partition's layout.

Steps
=====

=====================  ======  ========  =============================================================
Step                   Result  Time      Figures
=====================  ======  ========  =============================================================
partition_layout       pass    115 min   synthesis to GDS and views; detailed route 53 min (0
                                         violations, 230,235 um), hold ECO 38 min; the trial above
                                         shared the machine
signoff_partition      pass    41 min    ``SIGNOFF PASS ref_partition: 28 passed``, beside the top's
                                         layout on 3 threads
top_layout             pass    110 min   synthesis to GDS and views; floorplan to placement 10 min,
                                         tree 2, hold 2, global route 5, detailed route 24 (0
                                         violations, 174,450 um), ECO func FF 28 (2 rounds, 10 cells),
                                         func SS 18 (1 round, 8 cells, slew repair), shift FF 16 (1
                                         round, 4 cells), synthesis, final, GDS and views 3
signoff_top            pass    28 min    ``SIGNOFF PASS ref_builder: 29 passed``
flat_timing            pass    12 min    setup +17.9 / +274.6 ps, hold +10.2 / +5.2 ps (func SS / FF)
level_skew             pass    0 min     top port skew 32.2 / 35.2 ps, copies' means 31.7 to 33.6 ps
                                         before the top's at SS (func SS / FF, limit 50 ps)
throughput             pass    10 min    4.000 positions a cycle a lane and L = 17 on the RTL, the
                                         synthesized and the final netlists
instances              pass    0 min     131,857 logic cells, 192,251 placed without fill
mutant_proofs          pass    11 min    13 of 13 outcomes as expected
floorplan              pass    0 min
scan_partition, top    pass    2 min     8 and 4 chains, 0 wrong bits
slvt_partition, top    pass    0 min     11.1% and 7.9% (limit 35%)
xprop                  pass    0 min     10 of 10
handoff                pass    4 min     13 files, each read back (see below)
withdrawn              pass    1 min     ``fakeram_256x64`` in none of 23 inputs
total                  pass    264 min   17 passed, 0 failed
=====================  ======  ========  =============================================================

The own checks ran beside the top's sign-off on two threads each, so their times overlap.

Sign-off figures
================

The partition repeats R15 and R13 exactly: its final DEF and its three timing views are identical
to R15's byte for byte. The figures are listed below, in ps unless stated, with R15 for
comparison.

=============================  ===========================  ===========================
Item                           R15 (release 1.0)            R16 (this run)
=============================  ===========================  ===========================
Top setup WNS func SS/TT/FF    +5.8 / +227.2 / +289.4       +17.9 / +185.5 / +274.6
Top hold WNS func SS/TT/FF     +6.6 / +7.3 / +5.0           +10.2 / +8.9 / +5.2
Top setup WNS shift SS/TT/FF   +4,432.6 / +4,534.2 /        +4,436.9 / +4,553.4 /
                               +4,592.0                     +4,606.7
Top hold WNS shift SS/TT/FF    +6.6 / +7.5 / +5.0           +10.2 / +8.9 / +5.2
Setup TNS, every mode/corner   0                            0
Top clock slew at TT (60)      **71.8**                     43.1
Top port skew (50)             **53.6** at SS               pass at SS, TT and FF
Top pin slew at SS (0.32 ns)   0.286 ns                     0.282 ns
Top static drop VDD / VSS      1.215% / 1.360%              1.23% / 1.36%
(limit 2.25%, at the bumps)
Block power at TT              106.8 mW                     106.8 mW
Top wire                       173,905 um                   174,517 um
Top DRC, LVS                   0 markers, 7 of 7            0 markers, 7 of 7
Gate-level simulation          18 of 18                     18 of 18
Partition setup / hold WNS     +62.7 / +8.3                 +62.7 / +8.3
Partition port skew SS (50)    49.5                         49.5
Partition clock slew TT (60)   49.5                         49.5
Partition drop VDD / VSS       0.39% / 0.32%                0.39% / 0.32%
Partition power at TT          22.38 mW                     22.38 mW
=============================  ===========================  ===========================

Power, drop and slack rest on the macros' typical-only views and are estimates. The sign-off's
``clocks`` check passes at every corner but gives no figure for each; its ``port_skew_ns`` figure
(114.9 ps) is the shift mode's, whose limit is 500 ps. ``make level-skew`` reads the top's
port registers within 32.2 ps of the mean at SS and 35.2 ps at FF in func, with the flow's own
extraction.

The worst setup path at SS now starts at an input port: ``fs_side[25]`` to
``u_input/beat_side[25]``, +17.9 ps, followed by the histogram's ``u_histogram/d_index[4]`` to
``d_word[30]`` at +26.8 ps (R15's worst, +5.8 ps). The worst hold paths are in the output stage at
SS (``u_output/peak[20]`` to ``u_output/slots1[69]``, +10.2 ps) and in the histogram at FF
(``u_histogram/f_word[33]`` to ``f_word[4]``, +5.2 ps, the ECO's margin).

Clock tree
==========

The tree stage's trial on R15's placed top, routed in the scratch folder, gave a worst flop clock
slew of 45.2 ps at TT in the flow's extraction, and each region's mean arrival at SS moved by at
most 11 ps against the others from the placement estimate to the extraction; in R15 the west
column's south third had moved from 32 to 49 ps after the registers' mean.

In R16 the north strip came out about 30 ps later at SS than in the trial. The trunk net
``clknet_trunk_west_4``, which feeds the north root, was routed over 191 um with 82 um on M4 and
37 um on M2 and M3, where the trial's route and R15's ran 163 and 171 um mostly on M6; its global
route guides held the same layers, so the global router chose them. The north strip's mean
arrival at SS, its ``aclk`` registers included, thereby lay 28 ps after the mean of all registers
(8 ps in the trial); its port registers stayed within the port-skew limit. The router's layer choice for the trunk is not fixed by the flow, and a later run
can come out otherwise: this is listed as a weakness.

Hand-off
========

``make handoff`` wrote 13 files into ``build/handoff`` from the run's databases in 253 s, and read
each back: abstract against the layout, the three Liberty models against the LEF, the pin order
against the specification, the GDS's cells, and the manifest's sizes and checksums. None is
committed.

=======================  ===========  ================================================
File                     Bytes        SHA-256 (first 12)
=======================  ===========  ================================================
ref_builder.gds          129,752,160  97af7b588281
ref_builder.lef          381,225      5c727d479682
ref_builder_ss.lib       1,196,149    d0f2a863064d
ref_builder_tt.lib       1,194,825    c4bb78954848
ref_builder_ff.lib       1,194,241    379ed10a21ae
ref_builder.v            25,660,451   76d2c6106e36
ref_builder_ss.spef      35,349,934   b961df0d8442
ref_builder_tt.spef      35,349,934   b961df0d8442
ref_builder_ff.spef      35,349,934   b961df0d8442
ref_builder.func.sdc     711,448      70869c4bbc5c
ref_builder.shift.sdc    710,847      4a3225948e42
ref_builder.pins         122,936      c7147da70bc5
ref_partition.v          18,065,851   9d8f66cb34ee
=======================  ===========  ================================================

The three SPEF files are alike, since the kit has one set of extraction rules. The GDS holds the partitions' layout; the
macros are empty cells, since the kit has no layout for them.

Release
=======

Both levels give ``SIGNOFF PASS`` and every own check passes: the run is release 1.1, and the block
is signed off at commit e4db664, with the slack, power and drop figures as estimates on the
macros' typical-only views.
The run took 264 minutes against R15's 309. ``runs/signoff.csv`` holds the figures that the run
recorded. ``signoff/pending`` keeps the two rows on the locked cell counts, which record that the
locked sizes are twice the requirements' estimates.
