.. ============================================================================
.. r05_partition_signoff.rst : first sign-off run of the routed partition
.. ============================================================================

=================================
R05 Partition Sign-off, First Run
=================================

The routed partition of R04 (commit 6b435f2) was run through every check of the sign-off command
(``signoff run signoff/ref_partition.toml``, 19 minutes on 8 threads). The verdict was SIGNOFF
FAIL on four checks. The others passed.

Results
=======

The checks and their figures are listed below.

=======================  =======  ======================================================
Check                    Result   Figures
=======================  =======  ======================================================
bench, gatesim           pass     9 runs on RTL, synthesized and final netlists
coverage                 pass     lines 100% (138), branches 100% (57)
mutants                  pass     29 of 30, 18 of 20
equiv                    pass     3,703 registers and 105 outputs equal to synthesis
rtl                      fail     394 of 3,726 registers differ (merged valid registers)
structure, crossings     pass     no latch, loop or unlisted crossing
slack                    pass     setup SS +123.3 ps, hold FF +4.7 ps, shift setup +5.76 ns
clocks                   pass     skew 70 ps, port skew 27.7 ps (limit 50), slew 35.1 ps
electrical               fail     10 ports without a buffer (in_valid, scan ports)
placement, routing       pass     0 router violations, 0 opens
drc, lvs                 pass     0 markers beyond the stock block's, 7 of 7 LVS items
power                    pass     67.5 mW at TT, of which 64.3 mW in the macros
ir                       fail     VDD 0.589%, VSS 0.923% (limit 0.75%)
record                   error    no row in runs/signoff.csv yet
=======================  =======  ======================================================

Causes and fixes
================

``rtl``: synthesis merged the four lanes' equal valid registers (``gather_valid``,
``u_control.read_valid``), so the proof found no partner for them and the registers that they feed
were reported as different from an arbitrary start. The outputs were proved equal. They are now
listed as retimed, and what they feed rests on the random runs.

``electrical``: ``in_valid`` and the scan ports reached logic with no port buffer. The clock-tree
stage now buffers every port, and the partition is being rebuilt from that stage.

``ir`` and ``power``: the sign-off read the kit's macro Liberty, whose placeholder internal power
(about 2.8 mW a macro) came on top of the specification's 1.2 mW, so the macros drew 64.3 mW
instead of 19.2 mW. The configuration now names the power-free copies. The drop is an estimate
that rests on the macros' typical views.
