.. ============================================================================
.. r25_release20.rst : release 2.0, make signoff from an empty build folder
.. ============================================================================

=========================================================
R25 Release 2.0: make signoff, Both Levels Pass
=========================================================

``make signoff THREADS=8 RECORD=1`` ran once in a fresh clone of commit e217f89 with an empty build
folder, with no step done by hand. The run lays out the partition and the top of release 2.0 (ECO 1
in the RTL, the revision cells, the spare cells and the histogram mend of commit bb94601), signs
off both levels, and runs every own check and the hand-off.

Both levels gave ``SIGNOFF PASS``. Of the run's 19 steps, 17 passed and two own checks failed, in
164 minutes:

.. code-block:: text

   ref_partition: SIGNOFF PASS ref_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ref_builder: SIGNOFF PASS ref_builder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   failed: throughput buffer_census
   17 passed, 2 failed, 164 min

The two failures were faults of the checks, not of the design (section 5). Commit 6b9aecb mends
both; the clone was brought to that commit and the two steps were run again on the run's build
folder, where both passed. No layout stage ran again.

``lock`` was not applicable in the clone, which has no copy of the locked limits beside it. Run
with ``signoff run signoff/LEVEL.toml --only lock`` in the working checkout at commit 6b9aecb, whose
``signoff/`` is the run's, it passed 2 of 2 items at both levels.

The run renewed ``runs/signoff.csv`` (``RECORD=1``). The layout pictures in ``runs/`` are this
run's.

1. What Changed Since R24
=========================

- **Input slew of the timing views** (commit e217f89). The partition's scalar timing models were
  written at an ideal input slew. In R24, flat timing read the path from ``reset_n``'s register
  through ``in_valid`` to the beat clock gate of partition 0 58 ps worse than the top did through
  the model. The pin's first cell is a hold buffer, which took 154 ps behind the top's 116 ps slew,
  against 100 ps at an ideal one. Each view is now written twice in its corner's session:
  - at an ideal slew, for the hold constraints;
  - at 150 ps on every input but the clock, for everything else. Every input pin of the model
    takes ``max_transition`` 150 ps.

  At SS the partition's setup constraints rose by 22 to 56 ps (``in_valid`` from 56.4 to 112.0 ps),
  and the hold constraints did not change. R24's record read the 58 ps as a clock gating check
  missing from the model. That reading was wrong: the gate's check is in the model.
- **Setup repair in the top's func SS ECO session** (commit e217f89, ``ECO_SETUP_MARGIN=10``).
  Tried on R24's routed top with the old views, it took setup at SS from -9.1 to +11.6 ps after
  route, with 10 cells and 0 router violations. The Tcl error of the reverted commit 7dc79fa came
  from OpenSTA's lookup of the SDC line. That lookup parses the calling command as a list, and
  ``[expr {...}]`` among its arguments does not parse.

2. Partition
============

The partition's layout repeated R24's, and its routed DEF is byte-identical to R24's. It has
34,767 cells (SLVT 12.0%) and 230,458 um of wire by sign-off's count, with 0 router violations.
Setup is +107.8 ps at SS and hold +8.0 ps at FF. It took 33 minutes on 8 threads, views
included. Its sign-off ran beside the top's layout, on 3 threads, in 27 minutes. It passed every
check, ``rtl`` and ``equiv`` among them, without the ``[[retimed]]`` entry that commit fee0b77
removed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 93 of 12441 compare points rest on 20000 random cycles
               (g_lane[0].u_lane.out_result[10], g_lane[0].u_lane.out_result[11], ... and 90 more)

``rtl`` proved 3,663 of 3,756 registers' next states. The other 93 are lane result bits, and 64
random runs of 20,000 cycles found 0 differences on them.

3. Top
======

The top's layout took 104 minutes on 12 threads, from synthesis to the views.

=====================================  ==========================  ==========================
Figure                                 R24 (commit d9d4994)        R25 (commit e217f89)
=====================================  ==========================  ==========================
Setup SS at global route               -21.7 ps                    +6.4 ps
Setup SS after global-route repair     +19.7 ps                    +17.3 ps
Detailed route                         178,739 um, 0 violations    177,009 um, 0 violations
Hold ECO func FF                       -18.9 to +5.0 ps            -6.8 to +5.0 ps, 1 round,
                                                                   160 cells
Hold, slew and setup ECO func SS       setup -9.1 to -10.8 ps      setup +13.3 to +14.5 ps,
                                                                   slew misses 4 to 0, 11 cells
Hold ECO shift FF                      -34.1 to +5.1 ps            -3.3 to +5.1 ps, 5 cells
Routed setup SS (views)                -10.8 ps                    +15.1 ps
Routed hold SS / FF / TT (views)       +7.9 / +2.4 / +5.0 ps       +12.5 / +5.1 / +9.2 ps
=====================================  ==========================  ==========================

After detailed route, setup at SS stood above the ECO's 10 ps margin, so the setup repair did not
act. The SS session repaired four slew misses.

The top's sign-off took 19 minutes on 12 threads. Its figures against release 1.3's (R22) are
below. Power and drop are estimates, since they rest on the macros' typical-only views and
placeholder power.

=================================  =========================  =========================
Figure (ps unless given)           R22 (release 1.3, ECO 1)   R25 (release 2.0)
=================================  =========================  =========================
Setup WNS func SS / TT / FF        +44.4 / +222.9 / +285.7    +15.1 / +239.8 / +302.8
Hold WNS func SS / TT / FF         +7.1 / +4.5 / +5.0         +12.5 / +9.2 / +5.0
Hold WNS shift FF                  +5.0                       +5.1
Port skew clk func SS / TT / FF    23.0 / 23.5 / 28.7         17.0 / 21.4 / 27.7
Port skew aclk func SS             9.8                        9.1
Clock slew at TT                   43.9                       39.7
Pin slew at SS (ns)                0.286                      0.288
Drop VDD / VSS, stream window      1.62 / 1.61%               1.46 / 1.62%
Power at TT, stream window (mW)    165.08                     166.18
Coverage, lines / branches         99.6 / 99.1%               99.6 / 99.1%
Mutants caught, all / control      93.3 / 95%                 93.3 / 95%
DRC markers, LVS                   0, 7 of 7                  0, 7 of 7
Placed cells of the top            17,959                     17,928
Wire (um)                          175,770                    177,217
=================================  =========================  =========================

The bench ran eleven tests, ``swap_clear`` among them, and the gate-level simulation 22 of 22
items. ``equiv`` proved the final netlist equal to the synthesized one (458 outputs, 2,519
registers' next states), and ``rtl`` equal to the RTL (2,494 registers). The worst setup path at
SS runs inside the histogram, from ``d_index[6]`` to ``d_word[30]``.

At TT and FF the worst pin slew is ``u_partition2/in_die[2]`` (0.106 ns at TT), against the 0.15
ns that the partition's views now give their inputs.

4. Own Checks
=============

- **Flat timing**, with the partition's netlist and SPEF in each of the four copies: PASS in
  8 minutes.
  - Func at SS: setup +15.1 ps, hold +12.5 ps. Func at FF: hold +5.0 ps.
  - Paths from the top into a partition held setup by at least +66.1 ps at SS. In R24 the worst was
    -46.5 ps, through ``in_valid``.
- **Level skew**: the copies' means lie 12.5 to 14.6 ps before the top's at SS, and 0.8 to 13.2
  ps at FF. Port skew is 17.0 ps at the top and 27.8 ps in the copies at SS.
- **Throughput and L**: 4 positions a cycle a lane and L = 17, on the RTL, on the synthesized
  netlists and on the final netlists. This is the rerun at commit 6b9aecb.
- **Instance count**: 176,174 placed instances without fill and 134,590 logic cells.
- **Mutant proofs**: 13 of 13 as expected.
- **Other checks**: the floorplan check on both levels and on the routed databases; the scan
  shift through the 8 partition chains and the 4 top chains; the SLVT share (12.0% in the
  partition, 8.2% at the top); xprop.
- **Buffer census**: run again at commit 6b9aecb. 2,534 hold buffers at the top, 1,520 of them on
  input ports, against 3,157 in R20. 1,738 in the partition.
- **Hand-off**: 13 files written and read back against their manifest.
- **Release pins**: the partition's 391 pins, and the top's 1,661 LEF pins and 1,659 pin order
  rows, equal their recorded digests.
- **Withdrawn macro**: named in none of 23 inputs.

5. The Two Failed Own Checks
============================

- **Throughput and L.** The check could not build the RTL. The revision bits instantiate the kit's
  tie cells, and the RTL simulations of ``scripts/throughput_latency.py`` and
  ``scripts/latency_netlist.py`` took only the clock gate's model. No release 2.0 run before this
  one had reached the check. Commit 6b9aecb adds the tie cells' models to both. Run again on the
  release build, the check passed on the RTL, the synthesized and the final netlists, and
  ``make latency-netlist`` passed in the working checkout.
- **Buffer census.** The census stopped on 136 buffers and inverters of no known family: the
  partition's spare cells. Commit 6b9aecb leaves spare cells out of the census, as it leaves out
  synthesis cells. Run again on the release build, it passed at both levels: 0 hold chains of no
  class.

6. Not Run
==========

- ``signoff run --release`` was not run.
- The hand-off timing model of the top (``flow/handoff/liberty.tcl``) is still written at an ideal
  input slew. The partition's views are not written that way any more. The README lists this.
