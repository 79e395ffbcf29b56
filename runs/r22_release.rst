.. ============================================================================
.. r22_release.rst : release 1.3, make signoff with ECO 1
.. ============================================================================

==========================================================
R22 Release 1.3: make signoff with ECO 1, Both Levels Pass
==========================================================

``make signoff THREADS=8 RECORD=1`` ran once in a fresh clone of commit 688f7ad with an empty
build folder, with no step done by hand. The run builds release 1.2's partition and top again,
makes ECO 1 on the routed top (``eco/eco.mk``), signs off the partition and the ECO's top, and
runs every own check and the hand-off on the ECO's top. The base top's own sign-off is left out of
the run, since the ECO's replaces it.

Both levels gave ``SIGNOFF PASS``, and all 21 steps of the run passed, in 314 minutes. This run
is release 1.3:

.. code-block:: text

   ref_partition: SIGNOFF PASS ref_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ref_builder_eco1: SIGNOFF PASS ref_builder_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   21 passed, 0 failed, 314 min

No attempt of release 1.3 failed before this run. The trials of the ECO's stages on R20's
databases, two of which failed, are recorded as R21.

The run renewed ``runs/signoff.csv`` (``RECORD=1``), whose rows came out as R21's third trial had
written them, and the layout pictures in ``runs/`` are this run's, the block's route picture being
the ECO's top.

1. Base
=======

The partition and the base top repeat R20 (commit 0b5f890) stage for stage, since ``flow/``, the
RTL and the constraints are as they were. Every slack, buffer and violation line of both layout
logs equals R20's, and the base top's routed DEF is byte-identical to R20's. The partition's
sign-off gave ``SIGNOFF PASS ref_partition: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` in 39 minutes on 3 threads beside the top's layout, with setup +74.0 ps
and hold +8.0 ps, as in R20.

2. ECO 1
========

The ECO's stages took 24 minutes on 12 threads: the edit and its route 18 (13 cells, 35 nets, the
route's first session ended with 0 violations after 16 minutes), the three hold stages 32 to 33 s
each with no endpoint under the margin and no route, then fill, the six timing sessions, the GDS
and the views. The cells and their places are those of R21's third trial
(``runs/r21_eco1_trials.rst``, section 1), and the ECO's routed DEF is byte-identical to that
trial's, although the trial ran on 8 threads and this run on 12.

.. code-block:: text

   func  ss  setup WNS     44.4  TNS      0.0  hold WNS    7.1  TNS      0.0  met
   func  tt  setup WNS    222.9  TNS      0.0  hold WNS    4.5  TNS      0.0  met
   func  ff  setup WNS    285.7  TNS      0.0  hold WNS    5.0  TNS      0.0  met
   shift ss  setup WNS   4363.0  TNS      0.0  hold WNS    7.1  TNS      0.0  met
   shift tt  setup WNS   4475.7  TNS      0.0  hold WNS    4.5  TNS      0.0  met
   shift ff  setup WNS   4539.4  TNS      0.0  hold WNS    5.0  TNS      0.0  met

The pin order file and the abstract's pins of the ECO's views equal the base top's (1,660 lines).

The ECO's top was signed off with ``signoff/ref_builder_eco1.toml`` in 26 minutes on 12 threads and
gave ``SIGNOFF PASS ref_builder_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record``
(a recording run does not judge ``record``). Its ``frozen`` check found 0 changes to the ports,
pins, pin order, outline, clock tree and placement of the base top, and its figures against the
configuration's goals are listed below.

==============  =====  ============
Figure          R22    Goal
==============  =====  ============
cells_added     13     at most 25
cells_removed   0      0
cells_resized   0      0
cells_moved     0      0
nets_rerouted   36     at most 59
==============  =====  ============

The sign-off's figures of the ECO's top are listed below against release 1.2's (R20). Power and
drop are estimates, since they rest on the macros' typical-only views and placeholder power.

=================================  =========================  =========================
Figure (ps unless given)           R20 (release 1.2)          R22 (release 1.3)
=================================  =========================  =========================
Setup WNS func SS / TT / FF        +47.4 / +222.2 / +285.8    +44.4 / +222.9 / +285.7
Setup WNS shift SS / TT / FF       +4363.0 / +4475.7 /        +4363.0 / +4475.7 /
                                   +4539.5                    +4539.4
Hold WNS both modes SS / TT / FF   +7.2 / +4.6 / +5.0         +7.1 / +4.5 / +5.0
Port skew clk func SS / TT / FF    23.0 / 23.4 / 28.7         23.0 / 23.5 / 28.7
Port skew aclk func SS             9.8                        9.8
Clock slew at TT                   43.9                       43.9
Pin slew at SS (ns)                0.286                      0.286
Drop VDD / VSS, stream window      1.62 / 1.61%               1.62 / 1.61%
Power at TT, stream window (mW)    165.09                     165.08
Coverage, lines / branches         99.6 / 99.1%               99.6 / 99.1%
Mutants caught, all / control      93.3 / 95%                 93.3 / 95%
DRC markers, LVS                   0, 7 of 7                  0, 7 of 7
Placed cells of the top            17,946                     17,959
=================================  =========================  =========================

The bench ran ten tests, ``test=eco1`` among them, and the gate-level simulation 20 of 20 runs.
``equiv`` proved the ECO's netlist equal to the patched top resynthesized (458 outputs, 2,466
registers), and ``rtl`` equal to the patched RTL. The worst setup path at SS runs from
``u_axi/forward_write`` to ``u_registers/response_data[9]``, 3.0 ps slower than in R20 through
the 0.8 fF of the inverter ``eco1_forward_write`` on the register's output.

3. Own checks
=============

Every own check ran on the ECO's top and passed:

- flat timing with the partition's netlist and SPEF in each of the four copies (11 minutes): setup
  +0.5 ps and hold +7.1 ps in func at SS, hold +5.0 ps at FF, paths across a level at least +17.7
  ps. The worst setup path is R20's, ``scan_in[28]`` into an SI pin of partition 3 (+0.4 ps in R20);
- level skew: the copies' means 7.1 to 9.3 ps before the top's at SS, port skew 23.0 ps at the top
  and 34.4 ps in the copies;
- throughput and L: 4 positions a cycle a lane and L = 17 on the patched RTL, the resynthesized
  top and the ECO's final netlist with the partition's;
- instance count: 173,857 placed instances without fill, 132,554 logic cells (R20: 173,844 and
  132,541);
- the mutant proofs of the three survivors, which are release 1.2's;
- the floorplan check on the routed ECO database, the pin order and abstract pins against the
  base top's, the scan shift through the four top chains of the ECO's netlist and the eight chains
  of the partition, the SLVT share (12.2% in the partition, 7.8% at the top) and xprop on the
  patched RTL.

The buffer census, the hand-off from the ECO's top (13 files written and read back against their
manifest) and the withdrawn-macro check (in none of 23 inputs) passed after them.

4. The setup stage, added after the run
=======================================

Commit 467bf25 adds a setup check and repair stage (``eco/setup.tcl``, ``7_1_setup``) between the
edit and the hold stages. The run's commit has no such stage, and its ECO stops on a setup miss at
the final timing report. After the run, the clone was brought to commit 148bb15 and ``make eco1-route THREADS=12`` was run
on R22's build folder. The new stage checked both modes at SS in 74 s and found no endpoint under
0 ps, so it passed the edit on unchanged (``7_1_setup.odb`` has the MD5 of ``7_1_edit.odb``). The
first hold stage then ran again on it and wrote a ``7_2_eco.odb`` byte-identical to the run's, so
make did not redo the later stages, and the ECO's final database, GDS and views stand as signed
off.

.. code-block:: text

   7_1_setup of eco1: 74 s
   func  before met     0 endpoints under 0 ps (scope all)
   shift before met     0 endpoints under 0 ps (scope all)
   database 7_1_edit.odb written as 7_1_setup.odb

The repair itself was run only on forced margins, on a copy of R21's edit (``make
test-eco1-setup``, 3 threads, 66 minutes), since no trial missed setup:

=======================  ==========================================================================
Margin, func at SS       Result
=======================  ==========================================================================
215 ps, paths through    ``eco1_rdata9`` from ``OR2x2_ASAP7_75t_R`` to ``OR2x6_ASAP7_75t_SL``,
the ECO's cells          ``s_axi_rdata[9]`` 208.8 to 248.2 ps; 3 nets routed with 0 violations in
                         one session; the second check met the margin
400 ps, the same paths   ``eco1_rdata8`` and ``eco1_rdata9`` resized, 2 endpoints left under the
                         margin (worst 248.2 ps); the stage stopped before the route, as it must
=======================  ==========================================================================

The stage's first trial called the resizer, which stopped with RSZ-0074 (no route tree for a start
net, ``request_write``) once the incremental global route had started, so the repair swaps the
masters of the ECO's own cells itself and judges each swap with the timer. A second attempt of
the test was lost when the repair script was edited while its session ran, since OpenROAD reads
a script as it goes; the test was then run again from the start.

5. Time
=======

==========================================================  =======
Step                                                        Minutes
==========================================================  =======
Partition layout, 8 threads                                 105
Top layout, 12 threads (partition sign-off beside, 39)      144
ECO 1 layout, 12 threads (base top's GDS and views beside)  24
ECO's top sign-off, 12 threads (26), own checks beside      33
Buffer census                                               4
Hand-off and withdrawn-macro check                          5
Total                                                       314
==========================================================  =======

R20, release 1.2, took 309 minutes. The ECO's stages add 24 minutes, and the base top's sign-off
(27 minutes in R20) leaves the run. The partition's layout took 15 minutes less than in R20 on the
same stages and results.
