.. ============================================================================
.. r14_top_eco.rst : split leaves, slew and hold by ECO on the routed top
.. ============================================================================

==========================================
R14 Top: Split Leaves, Slew and Hold ECO
==========================================

R12 left the top open on clock slew (147 ps against 60 ps at TT on 13 pins of one north-strip
leaf), on slew at SS (11 pins up to 0.352 ns against 0.32 ns), on the gate-level simulation and
on the partition's open run. The gate-level simulation passes since the RTL assertions are armed
at the first reset (e8c2a44), and the partition passes since R13.

The leaf spanned 125 um (half perimeter of its flops and buffer), 13 flops on 214 um of wire. A
bound on the tree builder's sink clusters did not narrow it: ``-sink_clustering_max_diameter 30``
gave leaves of 30 flops over 132 um, and ``-sink_clustering_size 10`` added leaves of 10 flops
over 121 um. The clock tree stage therefore splits every leaf wider than 80 um in two by location
(3f9ac70), which on the placement of R12 split three leaves and left the widest at 73 um.

Rebuilt from the tree, global route then failed on timing. It starts with about 6,400
overflows in the histogram logic between the north strip's register files, on M3 to M5, as it did
in R12. R12 cleared them in 18 extra iterations; with three more clock buffers it took 29, and one
histogram net (``u_histogram/_2630_``, 90 um from driver to loads) went down the west column,
460 um east through the channel between partitions 2 and 3 on M2 and up the east column: setup
-1,523 ps at SS after global route, against +27.2 ps in R12. Giving the strip the full track count
on M3 to M6 made it worse (-2,518 ps). Placed routability-driven, the same flow took 22 iterations
and reached -11.6 ps before and +12.2 ps after route repair, and its detailed route ended with 0
violations on 174,357 um of wire. That placement is now the flow's (fa02b31), but it was not
carried through ECO and sign-off in this run.

R14 instead takes the routed database of R12 through ECO sessions of ``flow/partition/eco.tcl``,
each on extracted parasitics with one corner loaded:

===========  ======  ======  ======================================  ==========================
Session      Mode    Corner  Change                                  Views of the partition
===========  ======  ======  ======================================  ==========================
6_6_eco      func    SS      3 leaves split, 15 slew buffers, hold   R09
6_7_eco      func    FF      hold                                    R13
6_8_eco      func    SS      slew and hold                           R13
6_9_eco      shift   FF      hold                                    R13
===========  ======  ======  ======================================  ==========================

Slack in ps from each session's own extraction, with the endpoints under its hold margin of 5 ps
and the pins over the slew limit:

===========  ============  ======  =========  ========  ==========  =========  ======
Session      Round         Corner  Setup WNS  Hold WNS  Under 5 ps  Slew over  Added
===========  ============  ======  =========  ========  ==========  =========  ======
6_6_eco      before        SS      +56.1      +5.6      0           11
6_6_eco      after 2       SS      +31.9      +5.9      0           0          20
6_7_eco      before        FF      +270.9     -20.5     60          0
6_7_eco      after 2       FF      +270.9     +5.0      0           0          64
6_8_eco      before        SS      +32.4      +8.0      0           0          0
6_9_eco      before        FF      +4,533.2   +5.0      0           0          0
===========  ============  ======  =========  ========  ==========  =========  ======

The "before" line of 6_6_eco equals R12's sign-off (setup +56.1 ps, hold +5.6 ps, 11 pins over the
slew limit). The split moved 7 flops to three new buffers, whose clocks arrive earlier; setup at
SS fell by 24.2 ps, and at FF (6_9_eco in shift, the others in func) 60 endpoints, most of them scan inputs in the north strip, fell
under the hold margin, repaired in two rounds. Every round routed with 0 violations. The sessions
took 70, 52, 0.5 and 0.5 minutes on 6 to 8 threads beside other runs.

Sign-off
========

.. code-block:: sh

    signoff run signoff/ref_builder.toml -j 8 --record

ran at commit 792f6f5 plus the pending rows of this run, on all checks, in 40 minutes: ``SIGNOFF
FAIL ref_builder: 28 passed; failed: clocks``. The one failing item is port skew at FF, whose
pending row was written while the run went on, after the check had been judged. The gate-level
simulation, the partition's levels check, clock slew and pin slew pass. The same command at
-j 12 with the row in place, at 749176b, gave ``SIGNOFF OPEN ref_builder: 28 passed; open:
clocks`` in 27 minutes, with the same figures. Slack in ps:

===========================  =========================  =========================
Item                         R12                        R14
===========================  =========================  =========================
Setup WNS SS / TT / FF       +56.1 / +221.9 / +286.3    +32.4 / +214.1 / +270.9
Hold WNS func SS / TT / FF   +5.6 / +6.5 / +5.6         +8.0 / +9.2 / +5.0
Hold WNS shift SS / TT / FF  +7.6 / +7.9 / +5.6         +9.3 / +10.6 / +5.0
Clock slew at TT             147.4 (limit 60)           47.7
Pin slew at SS               0.352 ns on 11 pins        0.287 ns worst
Port skew SS / TT / FF       33.1 / 29.0 / 35.2         36.5 / 46.4 / 52.7 (limit 50)
Static drop VDD / VSS        0.754% / 0.904%            1.075% / 1.359% at the bumps
Power at TT                  106.9 mW                   106.8 mW
DRC, LVS                     0 markers, 7 of 7          0 markers, 7 of 7
Gate-level simulation        fails at 1 ns              18 of 18, four start states
Partition's run (levels)     OPEN (R09)                 PASS (R13)
===========================  =========================  =========================

Power, drop and slack are estimates, since they rest on the macros' typical-only views. The drop
of R14 is fed at the 50 um bump arrays of 275e138, that of R12 over every M9 strap.

The port skew miss lies on ``u_output/det_valid``, clocked from ``clkbuf_leaf_40_clk_north``, one
of the split leaves. The ECO took up and rerouted the leaf buffer's input net, since the new
buffer hangs on it, and at FF that stage's delay rose from 31.8 ps (R12) to 57.4 ps, so the
register's clock arrives at 367.4 ps against a mean of 314.7 ps. The flow now splits leaves in
the clock tree stage, before any routing, so the next full build does not repeat it. The miss
stands in ``signoff/pending``.

Own checks on R14 and R13
=========================

==============================  ================================================================
Check                           Result
==============================  ================================================================
``make flat-timing``            pass: hold +8.0 / +5.0 ps (func SS / FF), +9.3 / +5.0 ps (shift),
                                crossing paths hold +17.9 ps or more
``make level-skew``             fails on the same port register (52.7 ps at FF); copies' means
                                within 21.9 ps of the top's
``make throughput-latency``     pass: 4.000 positions a cycle a lane and L = 17 on the RTL, the
                                synthesized and the final netlists
``make instance-count``         131,857 logic cells, 192,341 placed without fill
scan shift                      pass on both final netlists (top: 4 chains of 616 and 617)
``make check-withdrawn-all``    pass on 12 inputs, and on 23 with the hand-off (``HANDOFF=1``)
``make handoff``                13 files in 367 s; abstract, Liberty at SS / TT / FF, pin order,
                                GDS and manifest read back and pass
==============================  ================================================================

What is left
============

- Port skew at FF (above).
- The top's setup at SS fell from +56.1 to +32.4 ps; its worst path runs inside the histogram
  (``d_index[4]`` to ``d_word[22]``), in the same congested logic between the register files
  that global route had to clear.
- The routability-driven placement of fa02b31 has been carried only to detailed route (0
  violations). The next full build takes it through the tree, ECOs and sign-off.
