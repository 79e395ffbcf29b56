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
of the specification, and the last column names the test or run that covers it. A second reading of
the plan added the cases R13 to R18.

2. Findings
===========

The findings are listed below. Severity is high where the block would miss a requirement at
sign-off, and medium where it would give wrong results in some operating case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``axi_phase`` high in the cycle before the controller's edge, ``aclk`` rose one core
       cycle late and AXI inputs kept 0.1 ns instead of 1.1 ns, hidden by the SDC's edges.
     - high
     - ``axi_phase`` is high in the core cycle that starts at each controller edge (spec 5.1).
     - bench: controller model and AXI handshake timing in every run; gate-level runs
   * - R2
     - Deviation and square with a carry-propagate add needed about 1,190 ps at SS against
       970 ps available.
     - high
     - Deviations, squares and their sum with saturation in three stages (spec 3).
     - placed timing at SS with scan, clock gates, OCV and uncertainty; SLVT share per level
   * - R3
     - The plan's 17 registers gave L = 16 when counted from the sampling edge.
     - medium
     - L is defined in edges and numbered edge by edge, L = 17 (spec 3).
     - bench ``test=workload`` prints ``FIGURE latency_cycles``, on RTL and both netlists
   * - R4
     - A read-side rotation could never change an output, since the lanes are symmetric in their
       inputs, so its cells served no function.
     - medium
     - No read-side rotation. The lane input order is free (spec 2.4).
     - model comparison with random die data; mutant run
   * - R5
     - A region code per tile put 128 counts in the wrong histogram when the region changed
       inside a tile.
     - medium
     - A 32-entry region table for each tile buffer, written by each row's die-0 beat
       (spec 2.8).
     - bench ``test=histogram``, region change inside a tile
   * - R6
     - One more read-address register put a read and a write on one single-port macro at the
       buffer switch.
     - medium
     - D fixed at 1, stages only before the macro write or after the macro read (spec 3).
     - RTL assertion that no macro is read and written in one cycle; three back-to-back tiles;
       gate-level runs at both levels (R09 passes; R10 fires the assertion before the bench's
       first reset, listed in ``signoff/pending``)
   * - R7
     - Partition origins and macro rows off the routing lattice put pins off the top's tracks.
     - medium
     - Outlines, origins and macros on a 0.96 um lattice, rows on 8.64 um (spec 7).
     - floorplan check in CI and in ``make signoff`` (R11)
   * - R8
     - The kit's macro Liberty charges 1.345 pJ a clock edge, so power and IR would count about
       4 mW a macro, and one feed point a bump overstated the top's drop.
     - medium
     - Macro Liberty copies without internal power and leakage, 1.2 mW a macro, bumps as
       points under each pad, drop shared 0.75% and 2.25% (spec 8).
     - sign-off power and IR at both levels (R09: 22.4 mW, 0.33%; R10: 106.9 mW, 0.90%)
   * - R9
     - ``trim`` changing between the sum and reference stages gave a 10-bit overflow, and a swap
       while counting forwarded a count into the wrong copy.
     - medium
     - Working copies loaded at a tile's first beat, ``trim`` travels with each position,
       updates carry their copy (spec 2.7, 2.8).
     - bench ``test=config_sweep`` and ``test=swap_sweep``, writes in every cycle of a tile
   * - R10
     - After ``s_axi_aresetn`` alone a surviving response flag raised RVALID, and a one-cycle
       ``rst_n`` cleared a request that the AXI side never saw end.
     - medium
     - Either reset clears both sides of every request, ``rst_n`` ends ``clk``-side accesses
       with SLVERR and lasts at least two ``aclk`` cycles (spec 5.2).
     - bench ``test=resets`` and ``test=reset_sweep``, each reset alone and together in each cycle of a transfer
   * - R11
     - A tile cut short made the next tile rewrite a buffer still being read, and a reset released
       in mid tile shifted every later tile.
     - medium
     - A tile starts only at row 0 and die 0 and ends on its 256th beat, a mismatch drops it
       (spec 2.2).
     - bench ``test=bad_tiles``
   * - R12
     - With three lanes a tile takes 342 cycles, so at full rate L grew with every tile.
     - medium
     - Four lanes are built. The three-lane schedule is stated, with tiles at least 342 cycles
       apart (spec 4).
     - model comparison run with ``LANES`` = 3 in CI
   * - R13
     - A swap requested after the last tile never took effect, because no further tile boundary
       came, so the host could not read a wafer's final counts.
     - medium
     - A pending swap also takes effect when the histogram is idle (spec 2.8).
     - bench ``test=histogram``, swap with the input idle
   * - R14
     - The top's IR run loaded only the top's eight macros, about a ninth of the real current
       through the M8 and M9 grid.
     - medium
     - The top IR run loads each partition with its own signed-off power (spec 8).
     - sign-off IR at the top
   * - R15
     - The scale of the noise value was open, and two natural readings differed by a factor of 16
       and in where they saturate.
     - medium
     - Noise in grey levels squared, truncated and saturated to 16 bits, with worked examples
       (spec 2.5).
     - bench ``test=workload`` and the model's tests on the examples
   * - R16
     - A lost last beat followed by the next tile's first beat could cost the next tile as well.
     - medium
     - A mismatching row 0, die 0 beat counts one error and starts the new tile (spec 2.2).
     - bench ``test=bad_tiles``
   * - R17
     - After ``s_axi_aresetn`` alone the next tile boundary loaded the reset values of
       ``CONTROL`` into the working copies.
     - medium
     - A load happens only after a completed ``CONTROL`` write, and ``s_axi_aresetn`` clears the
       load request (spec 2.7).
     - bench ``test=resets``
   * - R18
     - D = 2 put a read and a write on one macro in the same cycle at full rate.
     - medium
     - D is fixed at 1 (spec 3).
     - as R6
