.. ============================================================================
.. r11_make_signoff.rst : make signoff from an empty build folder
.. ============================================================================

==================================
R11 make signoff from a clean tree
==================================

``make signoff THREADS=8`` ran once in a fresh clone of commit 9135704 with an empty build
folder, beside the runs of R09 and R10 (up to 17 threads on 15 cores at times). It rebuilt both
levels from the RTL to GDS and views, ran ``signoff`` on each level, then the own checks. Its
flow is that of R06 to R08 with the partition's hold ECO: the changes of R09 and R10 (views on
the SPEF, the top's port buffers, clock wire estimate, shift hold and ECO) came after it.

=====================  ========  =======  ================================================
Step                   Result    Time     Figures
=====================  ========  =======  ================================================
partition_layout       pass      113 min  synthesis to GDS and views, with the hold ECO
                                          (detailed route 53 minutes, ECO 2 rounds)
top_layout             pass      54 min   synthesis to GDS and views
signoff_partition      fail      18 min   26 passed; failed: slack (the pending row of the
                                          old 0.39 ps miss, which the ECO mends); open: rtl
signoff_top            fail      38 min   23 passed; failed: gatesim, record; open:
                                          structure, slack, clocks, electrical, levels
flat_timing            ran       9 min    reg hold -26.5 ps at FF on 740 endpoints, as R08
latency                pass      4 min    L = 17 on the synthesized netlists
floorplan              pass      0 min
scan_partition         pass      1 min    8 chains on the final netlist
scan_top               fail      0 min    the script found no model of ref_partition: it
                                          searched build/ref_partition/ref_partition.lef,
                                          which only a placed-views run writes
slvt_partition, top    pass      0 min
xprop                  pass      0 min
total                  fail      237 min  9 passed, 3 failed; peak memory 16.3 GB
=====================  ========  =======  ================================================

The partition it built gave the same sign-off figures as R09 (setup +121.21 ps, hold +8.01 ps,
22.438 mW), since the flow repeats at a fixed thread count. Its top repeats R08's misses (shift
hold -116 ps, port skew, 69 unbuffered ports, 28 stale [[allow]] names), all mended or changed in
R10.

Fixes after the run
===================

- ``scripts/signoff.sh`` names the partition's routed abstract for the top's scan shift. With
  it the check passes on the final netlist of R10: 4 chains of 616 and 617 flops, 0 wrong bits.
- ``flat_timing`` counts as passed once its four sessions have run; the slack in its summary is
  not judged by the step. This stands as a known weakness.
- The record item of the top's sign-off needs a run with ``--record``; R10's second run wrote
  the top's figures to ``runs/signoff.csv``.
