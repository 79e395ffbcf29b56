.. ============================================================================
.. index.rst : table of the implementation runs
.. ============================================================================

==========================
Reference Builder Runs
==========================

Each run below was made at SS with the SDC's derates. Slack figures before the clock tree use ideal
clocks, and figures that rest on the macros' typical-only views are estimates.

=====  =============  ============  ========  ========  =========  ========  =====  ==========  =======  =======================
Run    Level          Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Commit   Record
=====  =============  ============  ========  ========  =========  ========  =====  ==========  =======  =======================
R01    ref_partition  placement     +158.7    0         -6.8       0         n/a    9,788       48bce31  r01_partition_place.rst
R02    ref_builder    placement     +44.8     0         -9.7       n/a       n/a    82,194      780a266  r02_top_place.rst
R03    ref_builder    bench         n/a       n/a       n/a        n/a       n/a    n/a         52b280c  r03_bench.rst
R04    ref_partition  route         +123.3    0         +4.6       0         0      10,450      6b435f2  r04_partition_route.rst
R05    ref_partition  sign-off      +123.3    0         +4.7       0         0      10,365      6b435f2  r05_partition_signoff.rst
R06    ref_partition  sign-off      +121.2    0         -0.4       0         0      10,385      5a84ec6  r06_partition_signoff.rst
R07    ref_builder    clock tree    +26.0     0         +9.6       0         n/a    n/a         ad69ea3  r07_top_clock_tree.rst
R08    ref_builder    sign-off      +32.5     0         -116.2     0         0      82,386      ad69ea3  r08_top_signoff.rst
R09    ref_partition  sign-off      +121.2    0         +8.0       0         0      10,385      ee38b3b  r09_partition_eco.rst
R10    ref_builder    sign-off      +56.0     0         -20.0      0         0      82,689      55fa08b  r10_top_signoff.rst
R11    both           make signoff  +121.2    0         -116.2     0         0      n/a         9135704  r11_make_signoff.rst
R12    ref_builder    sign-off      +56.1     0         +5.6       0         0      82,695      abd34b6  r12_top_shift_eco.rst
R13    ref_partition  sign-off      +62.7     0         +8.3       0         0      10,393      988165a  r13_partition_rtl.rst
R14    ref_builder    sign-off      +32.4     0         +5.0       0         0      82,483      792f6f5  r14_top_eco.rst
R15    both           make signoff  +5.8      0         +5.0       0         0      82,493      42ab2cf  r15_release.rst
R16    both           make signoff  +17.9     0         +5.2       0         0      82,481      e4db664  r16_release.rst
R17    ref_partition  clock tree    +74.4     0         +8.4       0         n/a    n/a         b35f24e  r17_recovery_trials.rst
R18    both           make signoff  +59.5     0         +8.2       0         0      n/a         b35f24e  r18_release.rst
R19    ref_partition  make signoff  +74.1     0         -3.1       0         n/a    n/a         f92219a  r19_release.rst
R20    both           make signoff  +47.4     0         +4.6       0         0      82,507      0b5f890  r20_release.rst
R21    ref_builder    ECO 1 trials  +44.4     0         +4.5       0         0      82,508      4a7c377  r21_eco1_trials.rst
R22    both           make signoff  +44.4     0         +4.5       0         0      82,508      688f7ad  r22_release.rst
R23    ref_partition  2.0 trials    +107.8    0         +8.0       0         0      10,159      a59e678  r23_release20_trials.rst
R24    ref_builder    2.0 trial     -10.8     -10.8     +2.4       0         0      n/a         d9d4994  r24_release20_trial.rst
R25    both           make signoff  +15.1     0         +5.0       0         0      82,549      e217f89  r25_release20.rst
=====  =============  ============  ========  ========  =========  ========  =====  ==========  =======  =======================

The top's area includes the four partition outlines. R03 ran the testbench and the mutants only.
R11 gives the partition's figures for WNS and the top's for hold; its record lists both levels.
R15 is release 1.0 and gives the top's figures; its partition repeats R13. R16 is release 1.1, the
first with ``SIGNOFF PASS`` at both levels; its partition repeats R13 and R15.
R17 is a set of trials on R16's and R18's databases; its row gives the partition's tree stage as
released in R18 (estimate). R18 failed the partition's port skew (59.0 ps at SS) and gives the
partition's figures; its record lists the top's.
R19 stopped in the partition's hold ECO; its row gives the routed partition before the ECO, and
its record the partition's sign-off after the fixed ECO (setup +74.0 ps, hold +8.0 ps).
R20 is release 1.2, with ``SIGNOFF PASS`` at both levels, and gives the top's figures; its
partition repeats R19's after the fixed ECO.
R21 is a set of three ECO 1 trials on R20's routed top; its row gives the third trial's top with the
ECO, signed off with ``signoff/ref_builder_eco1.toml``.
R22 is release 1.3, with ``SIGNOFF PASS`` for the partition and for ECO 1's top, and gives the
ECO's top's figures; its partition and base top repeat R20's, and its ECO's top R21's third trial.
R23 is a set of release 2.0 trials with spare cells; its row gives the partition, routed and signed
off with every check passing but ``record``. Its top trials ran to global route and are in the
record.
R24 is a release 2.0 layout with the histogram mend; its row gives the routed top after the hold
ECO, by the partition views (hold at FF). Its flat timing failed and its top was not signed off.
R25 is release 2.0, with ``SIGNOFF PASS`` at both levels, and gives the top's figures; its
partition repeats R24's. Two own checks of the run failed on faults of their own and passed when
run again at commit 6b9aecb on the run's build folder.
