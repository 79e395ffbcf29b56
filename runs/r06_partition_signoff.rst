.. ============================================================================
.. r06_partition_signoff.rst : second sign-off run of the partition
.. ============================================================================

==================================
R06 Partition Sign-off, Second Run
==================================

The partition was rebuilt from the grid stage (commit 5a84ec6) with the two fixes of R05: every
port buffered in the clock-tree stage, and the macro grid's halo moved half a row off the macros so
that the first rail beyond each macro row gets its via stacks. Sign-off read the macros'
power-free views. The full run (``signoff run signoff/ref_partition.toml --record``, 12 minutes on
12 threads) wrote the first rows of ``runs/signoff.csv``.

Results
=======

The figures before and after are listed below.

===============================  ======================  ========================
Item                             R05                     R06
===============================  ======================  ========================
Setup WNS at SS (func)           +123.3 ps               +121.2 ps
Hold WNS at SS / TT / FF (ps)    +16.0 / +11.1 / +4.7    +14.6 / +9.7 / -0.39
Port buffers                     10 ports missing        pass
Static drop VDD / VSS            0.59% / 0.92%           0.33% / 0.31%
Power at TT                      67.5 mW                 22.4 mW
Clock skew, port skew            70 ps, 27.7 ps          71 ps, 32 ps
DRC, LVS, router violations      pass, pass, 0           pass, pass, 0
Coverage lines / branches        100% / 100%             100% / 100%
Mutants, all / control           29 of 30, 18 of 20      29 of 30, 18 of 20
Verdict                          FAIL (4 checks)         FAIL (slack), rtl open
===============================  ======================  ========================

The drop now peaks at the north edge's channel rails, 2.2 to 2.3 mV. Power counts the
specification's 1.2 mW a macro on top of the power-free views, and rests on the macros'
typical-only views, so it and the drop are estimates.

What is still open
==================

Hold misses by 0.39 ps at FF on one endpoint, a crossbar address register into a macro's address
pin, in both modes. It is left for a hold-buffer ECO on the routed database. The RTL comparison
still reports 394 registers, all fed by the three lane valid registers that synthesis merged into
one, although the outputs are proved equal.
