.. ============================================================================
.. r24_release20_trial.rst : release 2.0 layout trials with the histogram mend
.. ============================================================================

=======================================
R24: Release 2.0 Layout With the Mend
=======================================

The partition and the top were laid out from an empty build folder with ``make ref_partition-gds
ref_partition-views THREADS=8`` and then ``make signoff THREADS=8``, in the working checkout, at
commits bb94601 to d9d4994. The top carries the histogram mend of commit bb94601 (a clear request
holds a pending swap in the cycle in which it would be taken). No run of this record was made with
``RECORD=1``, and the top was not signed off.

1. Partition
============

The partition's RTL did not change. Its layout repeated R23's: 34 spare clusters, 230,455 um of
wire after detailed route, 0 router violations, 34,767 cells (SLVT 12.0%). Its views read setup
+107.8 ps and hold +21.7 ps at SS, and hold +8.0 ps at FF.

Its sign-off ran twice beside the top, both times with the ``[[retimed]]`` entry on the lane valid
registers removed (commit fee0b77). Both gave 28 checks passed and failed only ``record``, since the
runs did not renew ``runs/signoff.csv`` (setup 107.8 ps against 74.0 recorded). The two checks that
the entry concerned pass without it:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 93 of 12441 compare points rest on 20000 random cycles
               (g_lane[0].u_lane.out_result[10], g_lane[0].u_lane.out_result[11], ... and 90 more)

The 93 random points are lane result bits, not the valid registers or their fan-out.

2. Top Global Route
===================

The first top run read -2,335.0 ps at SS after global route and -591.7 ps after the stage's
repair, on 225,513 um of wire. The worst paths ran through the placement repair's 150 um wire
segments, which the layer assignment had put on M2 and M3 (46 and 36 ohm/um against 12 on M6):

.. code-block:: text

     1   50.0   26.2   73.8  867.5 v u_output/wire6618/Y (BUFx16f_ASAP7_75t_SL)
     2   30.8   58.1  335.1 1202.6 v u_output/wire6617/Y (BUFx16f_ASAP7_75t_SL)

The same 5_cts database gave the same figures on 8 threads as on 12. With ``-resistance_aware`` on
every ``global_route`` call (commit d9d4994) it read -21.7 ps at SS on 211,027 um, and +19.7 ps
after the repair. A run with ``-critical_nets_percentage 10`` instead gave the first result
unchanged.

3. Top Route and ECO
====================

=====================================  ==========================
Figure                                 R24 (commit d9d4994)
=====================================  ==========================
Setup SS after global-route repair     +19.7 ps
Detailed route                         178,739 um, 0 violations
Hold ECO func FF                       -18.9 to +5.0 ps, 2 rounds
Hold and slew ECO func SS              setup -9.1 to -10.8 ps
Hold ECO shift FF                      -34.1 to +5.1 ps, 2 rounds
Routed setup SS / FF (views)           -10.8 / +295.0 ps
Routed hold SS / FF / TT (views)       +7.9 / +2.4 / +5.0 ps
=====================================  ==========================

The SS miss is in the histogram's read mux, where detailed route lengthened a wire behind an
AO32x1 that global route had estimated shorter:

.. code-block:: text

    14   16.9  163.8  143.8  700.8 v u_histogram/q_select[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   16.1  253.0  138.4 1428.4 ^ u_histogram/_4225_/Y (AO32x1_ASAP7_75t_R)
                            -10.8   slack (VIOLATED)

4. Flat Timing
==============

``make flat-timing`` on the routed top failed in func at SS on three endpoints. Besides the path
above, two run from the top's ``reset_n`` register through the beat check's ``in_valid`` to the beat
clock gate of partitions 0 and 1 (-46.5 and -3.3 ps):

.. code-block:: text

     2   32.6   41.3   57.7 1035.0 ^ wire4069/Y (BUFx16f_ASAP7_75t_R)
     1    0.6   32.0  154.1 1189.1 ^ u_partition0/hold4285/Y (HB4xp67_ASAP7_75t_R)
     2   12.0   83.2   48.0 1237.1 ^ u_partition0/input2469/Y (BUFx2_ASAP7_75t_L)
                91.5   14.4 1251.5 ^ u_partition0/u_input/u_beat_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                      -78.2 1205.0   library setup time
                            -46.5   slack (VIOLATED)

With the partition's views, the top's own timing read the same path at +11.6 ps (extracted) and
gave the pin a setup of 56.4 ps. The partition's timing model leaves out the gate's clock gating
check, whose setup is 78.2 ps on a 91.5 ps slew, so the top's repairs never saw the miss. Hold in
flat timing passed.

This reading of the cause was wrong. The gate's check is in the model, which was written at an
ideal input slew. The 58 ps come from the pin's first cell, a hold buffer, behind the top's slew
(``r25_release20.rst``, section 1).

5. Fix Tried and Reverted
=========================

Commit 7dc79fa gave the top's func SS ECO session a setup repair (sizing, pin swaps and buffers, to
a margin of 10 ps) and timed ``in_valid`` at every partition copy against a period 60 ps short, 58
ps being the difference read in section 4. Its first session on the routed top stopped after
extraction with ``list element in braces followed by "]" instead of space`` in the reporting of the
modes. The same ``set_max_delay`` ran clean in a separate session on ``6_3_eco.odb``, and the cause
was not found before the session's work stopped. Commit 73e9bfc reverts it, so both misses of
sections 3 and 4 stand.

6. Not Run
==========

The top's sign-off, level skew, buffer census, hand-off, pin check against release 1.2 and the
gate-level run of the final top netlist were not run on this layout. No layout picture was made.
