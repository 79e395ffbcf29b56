.. ============================================================================
.. r12_top_shift_eco.rst : shift-mode hold ECO on the routed top, sign-off
.. ============================================================================

=====================================
R12 Top Level Shift Hold ECO
=====================================

R10's sign-off missed hold in shift on the AXI inputs (-3.0 ps at TT, -20.0 ps at FF on 38
endpoints), since the routed top's ECO judged func alone: the top's shift constraints cannot
follow func in one session. Commit abd34b6 adds a third ECO session, shift at FF, whose
constraints stay loaded for the repair, and the final stage reads its database. It ran on R10's
database (``6_4_eco``) in ``build/ref_builder`` on 6 threads, followed by the final stage, GDS and
views. The picture in this folder is of this run.

ECO
===

======  =====  ======  =========  ========  ==================
Round   Mode   Corner  Setup WNS  Hold WNS  Under 5 ps of hold
======  =====  ======  =========  ========  ==================
before  shift  FF      +5,547     -20.0     43
1       shift  FF      +5,547     +4.9      1
2       shift  FF      +5,547     +5.6      0
======  =====  ======  =========  ========  ==================

68 hold buffers, 0 router violations, 55 minutes. The final stage read setup WNS +56.1 ps at SS
(R10: +56.0).

Flat timing
===========

``make flat-timing`` on this run's final netlist and SPEF with the partition of R09. Slack in ps:

======  ======  =========  ========  ============  =========  ========
Mode    Corner  Setup WNS  Hold WNS  Hold failing  Reg setup  Reg hold
======  ======  =========  ========  ============  =========  ========
func    SS      +56.1      -6.0      34            +56.1      +15.1
func    FF      +282.9     -1.3      5             +445.7     +5.6
shift   SS      +5,257     -5.8      32            +9,056     +15.1
shift   FF      +5,457     -3.7      12            +9,446     +5.6
======  ======  =========  ========  ============  =========  ========

The shift misses at FF fell from 50 endpoints and -29.1 ps (R10) to 12 and -3.7 ps. The port paths
that still miss count from a mean that includes the partitions' registers, which the top's
sign-off leaves out.

Sign-off
========

.. code-block:: sh

    signoff run signoff/ref_builder.toml -j 8 --record

All checks, 38 minutes; the run wrote the top's figures to ``runs/signoff.csv``.
``SIGNOFF FAIL ref_builder``: 24 passed; failed: slack; open: gatesim, clocks, electrical,
levels. Every timing item passes; the slack check fails only on the pending row of R10's shift
misses, which nothing fails under any more, and the row was removed.

=====  ======  =========  ========  ===========
Mode   Corner  Setup WNS  Hold WNS  Output hold
=====  ======  =========  ========  ===========
func   SS      +56.1      +5.6      +53.9
func   TT      +221.9     +6.5      +36.2
func   FF      +286.3     +5.6      +26.0
shift  SS      +5,392     +7.6      +51.9
shift  TT      +5,491     +7.9      +34.7
shift  FF      +5,547     +5.6      +26.0
=====  ======  =========  ========  ===========

Setup TNS is 0 everywhere. The other figures are R10's: port skew 33.1 / 29.0 / 35.2 ps for
``clk`` at SS / TT / FF; clock slew 147 ps on 13 pins of one leaf (open); 11 pins over the slew
limit at SS, 0.352 ns the worst (open); gate-level simulation open on its start-up assertion;
levels open through the partition; DRC 258 rules, 0 markers; LVS 7 of 7; power 106.9 mW at TT;
static drop 0.754% (VDD) and 0.904% (VSS), estimates; mutants and coverage pass.
