.. ============================================================================
.. r09_partition_eco.rst : hold ECO on the routed partition, views on SPEF
.. ============================================================================

=====================================
R09 Partition Hold ECO and Sign-off
=====================================

The routed partition of R06 went through the hold ECO stage (``make ref_partition-eco``,
``flow/partition/eco.tcl`` of commit 494465a) in a copy of its build folder, then the final stage
(fill, SPEF) and the GDS. Its timing views were written again with commit ee38b3b, which reads
the final SPEF into each view's session. The sign-off run was

.. code-block:: sh

    signoff run signoff/ref_partition.toml -j 4

on all checks, 32 minutes beside other runs.

.. image:: ref_partition_route.png

ECO
===

Two rounds, 65 minutes on 4 threads. Each round repairs on extracted parasitics at SS and FF in
both modes, routes the changed nets and extracts again. Slack in ps:

==========  =====  ======  =========  ========  ===================
Round       Mode   Corner  Setup WNS  Hold WNS  Under 8 ps of hold
==========  =====  ======  =========  ========  ===================
before      func   FF      +347.0     -0.4      3
round 1     func   FF      +347.0     +4.7      2
round 2     func   FF      +347.0     +8.0      0
round 2     func   SS      +121.2     +17.0     0
==========  =====  ======  =========  ========  ===================

Four hold buffers were added, the router left 0 violations, and setup at SS did not move. The
margin of 8 ps covers the 4 to 6 ps by which flat timing read hold inside the partition worse
than the partition alone (R08).

Timing views
============

Diagnosis: the view sessions ran ``extract_parasitics``, which stores the parasitics in the
database without annotating the timer, so the models of R06 carried pin loads only. In the view of
R06 the clock insertion at FF was 105 to 162 ps; the partition's SPEF in OpenSTA gives 123 to
232 ps (mean 207 ps over 3,760 flops). The hold constraint of ``in_data[51]`` was 53 ps in the view
against 123 ps with the SPEF, since the clock to ``u_input/beat_data`` passes a clock gate and
three levels of its tree. The top balanced its partition branches to the short figures, which is
the 70 ps that flat timing found (R08).

Fix: ``flow/views.tcl`` reads ``6_final.spef``. Views of this run, from their sessions:

======  =====================  ========  ===========  ==========================
Corner  Clock tree path (ps)   Hold WNS  Setup WNS    Mean register clock (ps)
======  =====================  ========  ===========  ==========================
SS      257.2 to 365.8         +17.0     +121.2       299.0
TT      195.2 to 275.3         +13.1     +311.3       227.2
FF      160.3 to 224.4         +7.1      +346.2       186.1
======  =====================  ========  ===========  ==========================

The abstract did not change.

Sign-off
========

``SIGNOFF FAIL ref_partition``: 26 passed; failed: slack; open: rtl; not applicable: frozen,
antenna, rebuilt, levels, goals, faults.

- slack: every item passes. Setup WNS +121.2 / +294.2 / +350.6 ps at SS / TT / FF; hold WNS
  +17.1 / +13.9 / +8.0 ps; output hold +35.6 ps at FF; shift setup +5.74 ns. The check fails only
  on the pending row for the old 0.39 ps miss, which nothing fails under any more; the row was
  removed with commit 2618951.
- rtl: open under its pending row (394 of 3,727 registers after synthesis merged the lanes' equal
  valid registers).
- clocks: port skew 31.9 / 23.6 / 19.8 ps at SS / TT / FF; clock slew 39.1 ps at TT.
- electrical: 0 pins over the slew and capacitance limits; every port meets a buffer.
- power 22.44 mW at TT; static drop 0.331% (VDD) and 0.312% (VSS), estimates.
- DRC: 258 rules, 0 markers; LVS 7 of 7.
- bench, coverage, mutants and gate-level simulation pass.

A second whole run on the same layout, after the row's removal (``-j 3``, 38 minutes beside other
runs), gave ``SIGNOFF OPEN ref_partition``: 27 passed; open: rtl. ``make signoff`` (R11) rebuilt
the partition from an empty folder and gave the same figures (setup +121.21 ps, hold +8.01 ps,
22.438 mW), since the flow repeats at a fixed thread count.
