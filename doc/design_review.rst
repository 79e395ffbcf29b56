.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

===========================
Reference Builder Review
===========================

1. Method
=========

The plan was reviewed before design work against the requirements alone. Concrete cases were
worked through it for ordinary operation, for limits, errors and mode changes, and for the budgets
of area, pins, timing and power. Each fault below was shown by a failing case. The fix is now part
of the Reference Builder Specification, whose sections the fix column names. A second reading of
the plan added the cases R13 to R18. Row R19 is a later change to the RTL, entered with the
sign-off items that gave its reason. Row R20 comes from the review of ECO 1 (spec section 10), and
rows R21 to R24 from the review of release 2.0's spare cells and revision cells (spec section 11).

The last column names a test or run that has passed and shows the fix. R09 is the sign-off run of
the routed partition and R12 that of the routed top, each with the check or bench test that shows
it. CI is ``make ci`` at commit abd34b6, in which all 16 steps passed. These are the runs of the
current layouts. R13 is the sign-off run of the partition rebuilt on the RTL change of R19. The
top's bench and gate-level checks were run again with that RTL on the netlists of R12
(``signoff run signoff/ref_builder.toml --only bench,gatesim``, named "R12 netlists, RTL of
e8c2a44" below).
Where no passing test or run shows part of a fix, the row says so under "open".

2. Findings
===========

The findings are listed below. Severity is high where the block would miss a requirement at
sign-off, and medium where it would give wrong results in some operating case.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 33

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With ``axi_phase`` high in the cycle before the controller's edge, ``aclk`` rose one core
       cycle late and AXI inputs kept 0.1 ns instead of 1.1 ns, hidden by the SDC's edges.
     - high
     - ``axi_phase`` is high in the core cycle that starts at each controller edge (spec 5.1).
     - R12 ``bench``, nine tests, which fail on any AXI output change away from a controller
       edge. R12 ``slack`` and ``clocks``, the AXI ports on ``aclk`` at SS, TT and FF. ``gatesim``
       on the R12 netlists, RTL of e8c2a44: 18 of 18 runs, four start states.
   * - R2
     - Deviation and square with a carry-propagate add needed about 1,190 ps at SS against
       970 ps available.
     - high
     - Deviations, squares and their sum with saturation in three stages (spec 3).
     - R09 ``slack``: setup +121.2 ps at SS, routed, with scan, clock gates, OCV and uncertainty.
       SLVT share (``scripts/slvt_share.py``) 11.0% of the R09 final netlist and 11.7% of the
       top's synthesized netlist of R12.
   * - R3
     - The plan's 17 registers gave L = 16 when counted from the sampling edge.
     - medium
     - L is defined in edges and numbered edge by edge, L = 17 (spec 3).
     - R12 ``bench`` and ``goals``, L = 17 in every tile of the nine tests (RTL). R09
       ``gatesim``, the partition's synthesized and final netlists in the RTL top.
       ``make throughput-latency``: L = 17 and 4 positions a cycle a lane on the RTL, the
       synthesized and the final netlists of R12 and R09, the partition netlist in all four
       copies.
   * - R4
     - A read-side rotation could never change an output, since the lanes are symmetric in their
       inputs, so its cells served no function.
     - medium
     - No read-side rotation. The lane input order is free (spec 2.4).
     - ``make compare``, random die data against the model, ``LANES`` 4 and 3 (CI). The mutant
       runs pass their bars (R13 96.7%, R12 93.3%), and ``make mutant-proofs`` proves that each
       survivor beside the read path (the read counter and idle reads of ``tile_control``, a
       bank macro's inverted clock in zero-delay simulation) changes no output of the block.
   * - R5
     - A region code per tile put 128 counts in the wrong histogram when the region changed
       inside a tile.
     - medium
     - A 32-entry region table for each tile buffer, written by each row's die-0 beat
       (spec 2.8).
     - R12 ``bench``, ``test=histogram``, region changes inside a tile.
   * - R6
     - One more read-address register put a read and a write on one single-port macro at the
       buffer switch.
     - medium
     - D fixed at 1, stages only before the macro write or after the macro read (spec 3).
     - R12 ``bench``, the ``ref_bank`` assertion that no macro is read and written in one cycle,
       in every test, and ``test=streaming``, back-to-back tiles around the buffer switch. R09
       ``gatesim``, the partition's netlists from four start states, and R13 ``gatesim``.
       ``gatesim`` on the R12 netlists, RTL of e8c2a44: 18 of 18 runs.
   * - R7
     - Partition origins and macro rows off the routing lattice put pins off the top's tracks.
     - medium
     - Outlines, origins and macros on a 0.96 um lattice, rows on 8.64 um (spec 7).
     - ``scripts/check_floorplan.py`` on the partition's placed database (CI) and on both levels
       (R11). R12 ``macros`` and ``placement``.
   * - R8
     - The kit's macro Liberty charges 1.345 pJ a clock edge, so power and IR would count about
       4 mW a macro, and one feed point a bump overstated the top's drop.
     - medium
     - Macro Liberty copies without internal power and leakage, 1.2 mW a macro, bumps as
       points under each pad, drop shared 0.75% and 2.25% (spec 8).
     - R09 ``power`` and ``ir``: 22.44 mW, of which 19.20 mW for the 16 macros, drop 0.33%
       (VDD) and 0.31% (VSS). R12: 106.9 mW, and fed at 50 um bump arrays per rail
       (``signoff/ref_builder.bumps.toml``) a drop of 1.08% (VDD) and 1.36% (VSS), by
       ``signoff run --only power,ir`` on the routed top of R12. Estimates.
   * - R9
     - ``trim`` changing between the sum and reference stages gave a 10-bit overflow, and a swap
       while counting forwarded a count into the wrong copy.
     - medium
     - Working copies loaded at a tile's first beat, ``trim`` travels with each position,
       updates carry their copy (spec 2.7, 2.8).
     - R12 ``bench``, ``test=config_sweep`` and ``test=swap_sweep``, a write in every
       controller cycle of a tile.
   * - R10
     - After ``s_axi_aresetn`` alone a surviving response flag raised RVALID, and a one-cycle
       ``rst_n`` cleared a request that the AXI side never saw end.
     - medium
     - Either reset clears both sides of every request, ``rst_n`` ends ``clk``-side accesses
       with SLVERR and lasts at least two ``aclk`` cycles (spec 5.2).
     - R12 ``bench``, ``test=resets`` and ``test=reset_sweep``, each reset alone and both in
       each cycle of a transfer. R09 ``gatesim`` from four start states.
       ``scripts/xprop_reset.py`` (CI). ``gatesim`` on the R12 netlists, RTL of e8c2a44, from
       seeds 1, 2, 3 and all ones.
   * - R11
     - A tile cut short made the next tile rewrite a buffer still being read, and a reset released
       in mid tile shifted every later tile.
     - medium
     - A tile starts only at row 0 and die 0 and ends on its 256th beat, a mismatch drops it
       (spec 2.2).
     - R12 ``bench``, ``test=bad_tiles``, and ``test=resets``, ``rst_n`` released in mid tile.
   * - R12
     - With three lanes a tile takes 342 cycles, so at full rate L grew with every tile.
     - medium
     - Four lanes are built. The three-lane schedule is stated, with tiles at least 342 cycles
       apart (spec 4).
     - ``make compare`` with ``LANES`` = 3 (CI).
   * - R13
     - A swap requested after the last tile never took effect, because no further tile boundary
       came, so the host could not read a wafer's final counts.
     - medium
     - A pending swap also takes effect when the histogram is idle (spec 2.8).
     - R12 ``bench``, ``test=histogram``, a swap with the input idle.
   * - R14
     - The top's IR run loaded only the top's eight macros, about a ninth of the real current
       through the M8 and M9 grid.
     - medium
     - The top IR run loads each partition with its own signed-off power (spec 8).
     - R12 ``ir``: each copy carries the 22.44 mW of R09, SRAMs included, and the load of
       106.95 mW equals the top's own 17.20 mW plus 4 x 22.44 mW (section 3). Estimates.
   * - R15
     - The scale of the noise value was open, and two natural readings differed by a factor of 16
       and in where they saturate.
     - medium
     - Noise in grey levels squared, truncated and saturated to 16 bits, with worked examples
       (spec 2.5).
     - R12 ``bench``, ``test=workload``. ``tests/test_model.py`` on the worked examples and
       ``tests/check_lane_arithmetic.py`` (CI).
   * - R16
     - A lost last beat followed by the next tile's first beat could cost the next tile as well.
     - medium
     - A mismatching row 0, die 0 beat counts one error and starts the new tile (spec 2.2).
     - R12 ``bench``, ``test=bad_tiles``, an early row 0, die 0 beat that restarts the tile.
   * - R17
     - After ``s_axi_aresetn`` alone the next tile boundary loaded the reset values of
       ``CONTROL`` into the working copies.
     - medium
     - A load happens only after a completed ``CONTROL`` write, and ``s_axi_aresetn`` clears the
       load request (spec 2.7).
     - R12 ``bench``, ``test=resets``, ``s_axi_aresetn`` alone in mid transfer.
   * - R18
     - D = 2 put a read and a write on one macro in the same cycle at full rate.
     - medium
     - D is fixed at 1 (spec 3).
     - As R6.
   * - R19
     - The RTL comparison of the partition found 394 of 3,727 registers different, because
       synthesis merged the lanes' equal valid registers (R09 ``rtl:registers``). The assertions
       of ``ref_bank`` and ``tile_control`` fired under Verilator's random start values before
       the bench's first reset (R12 ``gatesim``).
     - high
     - In ``tile_control`` and ``lane_gather``, ``read_valid``, ``gather_valid`` and
       ``lane_valid`` are one register each for all four lanes (``VALIDS`` = 1), and one a lane
       at three lanes. The constant low bits of ``read_base`` and ``gather_base`` are not
       registered. Both assertions are armed by the first reset.
     - R13: ``SIGNOFF PASS``, the RTL comparison included (3,629 of 3,722 registers proved,
       93 compare points on 20,000 random cycles). ``gatesim`` on the R12 netlists, RTL of
       e8c2a44: 18 of 18 runs from four start states.
   * - R20
     - With ECO 1 and a swap pending, a swap tied to counted updates fails in two ways. If
       region-15 cycles were removed ahead of the histogram, a tile with row 4 in region 15 would
       empty the update pipeline by output cycle 35, the idle case would take the swap there, and
       rows 0 to 3 and 5 to 31 would count in different copies. If the swap waited for a counted
       first cycle, a tile whose row 0 is in region 15 would count entirely in the old copy and
       the swap would slip to the next tile.
     - medium
     - The swap keys on the tile's first output cycle (``count_valid`` and ``count_first``),
       counted or not. A region-15 update runs through the update pipeline and is dropped only at
       the macro write, so it stays in flight as in release 1.2 (spec 2.8, case 3).
     - ECO bench, ``test=eco1``, a tile whose first output cycle is region 15 with a swap
       pending: passes on the patched RTL and, in ``gatesim``, on the ECO's netlist (R21). In
       release 2.0 the same test is ``test=region15`` of the block's bench, which passes on the RTL
       at commit a59e678.
   * - R21
     - A metal fix that adds a register with a synchronous reset needs a flop, an AND2 and an
       AOI22 and inverter as scan mux, and must cut a chain. Clusters of 20 over 12 kinds run out
       at two bits, and unstitched spare flops break full scan.
     - high
     - Spare flops are the block's own scan cell (``SDFHx1``) with D tied low, stitched into the
       nearest chain by the scan stage (spec 11.2, 11.3).
     - CI at commit a59e678: ``scan_shift.py`` through the 8 chains of the placed partition and
       the 4 of the placed top, spare flops included (34 and 64). ``check_floorplan.py``,
       ``spares:chains``, at both levels, and its damage case with a spare flop taken off its
       chain.
   * - R22
     - Spare flops clocked from the nearest register's net land on ``aclk`` beside the AXI4-Lite
       slave or behind a clock gate, so a later ``clk`` fix miscounts and moving a CK pin changes
       the tree.
     - medium
     - Every spare flop is on the ungated ``clk`` net and balanced by the tree stage as a sink;
       separate ``aclk`` spares lie in the north strip (spec 11.2).
     - CI at commit a59e678: ``check_floorplan.py``, ``spares:clocks``, which traces each spare
       flop's clock to its port or to the divider's gate, and its damage case with a spare flop
       behind a clock gate. Balance after the tree: the trials R23 (``runs/r23_release20_trials.rst``).
   * - R23
     - One percent in clusters of 20 gives about six clusters at the top, about 84 um from a
       register in a 337 um column, a detour of about 130 ps at SS against +44 ps of setup slack.
     - medium
     - Largest register distance of 20 um, derived from a detour budget of 25 ps at SS; clusters
       of 14 cells placed so that every row site lies within 20 um; every spare LVT (spec 11.1 to
       11.3).
     - CI at commit a59e678: ``check_floorplan.py``, ``spares:distance``, on both placed levels,
       and its damage case with a register 95 um from any cluster. Open: the sign-off slack of
       release 2.0, whose release run has not been made.
   * - R24
     - CI holds the database after global placement to the targets. Spares inserted after global
       placement are not in it, so the distance check cannot run.
     - medium
     - Spares are inserted after the power grid and before global placement as fixed instances,
       in the stage ``3_1_spares`` (spec 11.3).
     - CI at commit a59e678: ``check_floorplan.py`` on the placed partition and the placed top,
       both of which hold the spares.

Row R23 has an open part, the sign-off slack of release 2.0.

3. Top IR Load
==============

The load that the top's IR run (R12) places on the grid is compared below with the power reports
of both levels. The IR figures are the instance loads of the run's ``VDD`` and ``VSS`` analyses,
which are equal, and the power figures are those of the sign-off ``power`` checks at TT.

==============================  ============  ===============================================
Load                            IR run (mW)   Power reports (mW)
==============================  ============  ===============================================
Each partition copy             22.438        22.438 (R09), of which 19.204 for its 16
                                              ``fakeram7_128x64``
Four partitions                 89.753        4 x 22.438 = 89.753
``fakeregfile_128x64``, 8       9.601         9.601 (R12)
Top's other cells               7.594         7.594 (R12), of which 2.656 clock
Top's own power                 17.195        106.948 - 89.753 = 17.195 (R12)
Block                           106.948       17.195 + 4 x 22.438 = 106.948
==============================  ============  ===============================================

Each copy's current enters through its own M6 supply pins. Summed from the run's current reports,
the vias between M6 and M7 inside each partition's outline carry 32.06 mA on each rail, against
22.438 mW / 0.7 V = 32.05 mA, and those outside the outlines carry 24.57 mA, against 24.56 mA for
the top's own 17.195 mW.
The power check of R12 notes that each ``ref_partition`` counts with the 22.44 mW of its own run.

The reports do not show the following.

- The SRAM share of a copy's 22.438 mW. The top's reports carry one figure for each copy, and the
  19.204 mW of its macros is shown only by the partition's own report (R09).
- The drop inside a partition. The top's run holds each copy as one load at its M6 pins (one node
  a rail in its voltage report), so the partition's own 0.33% and 0.31% (R09) add to the top's
  0.75% and 0.90% by the shared limit, not in one analysis.
- A different load for each copy. All four carry the one figure of R09.
- The load at full input rate. Both power figures are means over the workload run, in which beats
  arrive in 8.3% of the cycles, and only the macros' 1.2 mW each is a full-load figure.
