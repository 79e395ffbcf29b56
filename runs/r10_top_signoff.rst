.. ============================================================================
.. r10_top_signoff.rst : top level rebuilt on the corrected views, sign-off
.. ============================================================================

====================================
R10 Top Level Rebuild and Sign-off
====================================

The top was rebuilt from global placement on the partition views of R09 (written on the
partition's SPEF) with the scripts of commits 9e8edfe to 55fa08b, stage by stage in
``build/ref_builder`` with 5 to 7 threads beside other runs. Its floorplan, grid and synthesized
netlist are those of R08. Slack is in ps.

.. image:: ref_builder_route.png

Changes and their causes
========================

=====================================  =====================================================
Change                                 Cause (run)
=====================================  =====================================================
Partition views on the SPEF (ee38b3b)  views with pin loads only: partition insertion 133 ps
                                       at FF in the view against 207 ps; 740 flat hold
                                       misses (R08)
Port buffers before global placement   69 ports meeting logic (R08); buffering on the placed
(9e8edfe)                              database cost 1.8 ns at global route
Clock wire estimate 28 ohm and         east column 100 ps early at SS at sign-off where the
0.104 fF a micron, channel pi model    balance had it 24 ps early (R08)
(9e8edfe)
Hold in func and shift, one corner     shift hold -116 ps on the AXI inputs (R08)
a session (9e8edfe)
Slew margin 30% at global route        65 pins up to 31% over the slew limit (R08)
(9e8edfe)
Hold ECO at FF, then SS (91a5cb9)      hold -12.6 ps at FF on the routed top (this run)
=====================================  =====================================================

Stages
======

- Global placement with 1,149 input and 490 output buffers; the 72 scan ports got theirs after
  stitching. Placement: setup WNS +72.2 at SS; rows 9.9% (west), 9.6% (east), 13.8% (north).
- Clock tree: branches within -14.9 to +19.1 ps of the top's mean at SS and -14.4 to +10.4 ps at
  FF, the east at -2.7 and +3.2 (R08: -29 to +33 and -10 to +10 on the old estimate).
- Hold, one corner and mode a session: func FF 2,473 buffers, func SS 245, shift FF 78, shift SS 0;
  2,796 in all (R08: 2,969).
- Global route: 0 overflow, setup WNS +26.2 at SS after repair.
- Detailed route: 40 minutes on 7 threads, 0 violations, 174,962 um of wire.
- Hold ECO (``make ref_builder-eco``): at FF, 11 endpoints under the 5 ps margin (WNS -12.6, mostly
  register-file address and enable pins in the north strip); two rounds, 14 buffers, hold +5.6,
  66 minutes. At SS, 8 input-register endpoints under the margin (WNS +2.0); one round, 8
  buffers, hold +5.8, 38 minutes. Setup did not move; 0 router violations in every round.
- The scan_out port buffers of this run put the port on the new net, so that the netlist named an
  internal net after the port (48 partly annotated nets in flat timing). The 32 net pairs were
  renamed on the ECO's database before the final stage (no wire changed); commit 10631d1 makes
  the buffers that way round from the start.
- Final: SPEF, fill, GDS (185 cells, 0 errors), views at SS, FF and TT, each in a session of its
  own.

Sign-off
========

.. code-block:: sh

    signoff run signoff/ref_builder.toml -j 5

All checks, 55 minutes beside other runs. ``SIGNOFF FAIL ref_builder``: 24 passed; failed:
gatesim, slack, clocks, record; open: electrical, levels.

=====  ======  =========  ========  ===========  ============  ======================
Mode   Corner  Setup WNS  Hold WNS  Output hold  Setup TNS     Hold misses
=====  ======  =========  ========  ===========  ============  ======================
func   SS      +56.0      +5.8      +53.7        0             0
func   TT      +222.0     +6.3      +36.4        0             0
func   FF      +286.3     +5.6      +26.0        0             0
shift  SS      +5,392     +7.2      +52.4        0             0
shift  TT      +5,491     -3.0      +34.3        0             1 (3.0 ps in all)
shift  FF      +5,547     -20.0     +26.0        0             38 (354.7 ps in all)
=====  ======  =========  ========  ===========  ============  ======================

- slack: the shift misses run from ``s_axi_wdata`` and the other AXI inputs into ``u_axi``. The
  hold sessions before routing repaired shift at placement parasitics (FF: -26.1 to +10.0 ps);
  the routed ECO judges func only, since the top's shift constraints cannot follow func in one
  session. The check also fails on two pending rows of R08 that nothing fails under any more
  (output hold, port skew); both rows were removed.
- clocks: port skew 32.9 / 28.6 / 34.9 ps at SS / TT / FF for ``clk`` (R08: 98.5 / 68.0 /
  50.4 ps) and 6 to 8 ps for ``aclk``. Clock slew fails at TT: 147.4 ps against 60 ps on 13 pins
  of one north-strip leaf, ``clknet_leaf_44_clk_north``, whose 15 flops hang on 214 um of wire.
  The tree builder formed that cluster with the new wire estimate; a bound on the clusters'
  diameter is the fix, with the tree and the stages after it run again.
- electrical: 11 pins over the 0.32 ns slew limit at SS, the worst 0.351 ns (R08: 65 pins,
  0.418 ns). Every port now meets a buffer (R08: 69 did not). Capacitance passes.
- gatesim: every test stops at 1 ns with the assertion ``tile buffer read and written in one
  cycle`` in ``u_partition0.u_bank0``, on the synthesized top netlist as on the final one, with
  the partition simulated as its RTL. The check had not been run at the top before this run; R11
  shows the same at commit 9135704. Diagnosis: gate-level simulation starts every register at a
  random value, and the bench begins with ``rst_n`` high and resets only in its first test step.
  The top's reset register feeds the partitions' ``rst_n``, so the assertion, which is read
  whenever ``rst_n`` is high, sees the banks' random select registers on the first edges. The
  same binaries with every register started at zero pass: the synthesized netlist through the
  registers test and the final netlist through the workload test, to their ends (18 and 20 us).
  The RTL bench starts at zero, which hides it. The fix is an assertion armed by a first reset,
  or a bench that starts in reset; neither is made yet.
- record: the top had no row in ``runs/signoff.csv``. A second whole run on the same layout with
  ``--record`` (``-j 4``, 67 minutes) wrote it, and gave the same figures and failures
  (``SIGNOFF FAIL``: 24 passed; failed: gatesim, slack, clocks; open: electrical, levels).
- levels: open, since the partition's whole run is OPEN on its RTL comparison.
- Passes: lock, size, structure (the stale [[allow]] names were removed), design, equiv, rtl,
  crossings, placement, macros, grid, routing, parasitics, corners, power (106.9 mW at TT,
  estimate), ir (0.754% on VDD, 0.904% on VSS against 2.25%, estimate), DRC (258 rules, 0
  markers), LVS (7 of 7), bench, coverage (99.58% lines, 99.12% branches), mutants (93.3% and
  95%), sdc, constrained, exceptions, goals.

Flat timing
===========

``make flat-timing`` on the final netlists and SPEFs of this run and of R09, one corner a
session (9 minutes with two sessions side by side). Slack in ps:

======  ======  =========  ========  ============  =========  ========
Mode    Corner  Setup WNS  Hold WNS  Hold failing  Reg setup  Reg hold
======  ======  =========  ========  ============  =========  ========
func    SS      +56.0      -6.2      36            +56.0      +15.9
func    FF      +283.8     -1.6      7             +445.6     +5.6
shift   SS      +5,257     -5.9      34            +9,056     +15.9
shift   FF      +5,457     -29.1     50            +9,446     +5.6
======  ======  =========  ========  ============  =========  ========

Between registers every path meets hold; the 740 misses of R08 are gone. Flat insertion now puts
the partitions' flops at 314 to 326 ps at FF against 333 ps for the top's (R08: 362 to 378
against 298) and at 509 to 549 ps at SS against 538 ps. The port paths that miss count from a
mean that includes the partitions' registers, which the sign-off of the top, reading the
partitions as their views, leaves out; in shift at FF they are the AXI inputs that sign-off
finds too.
