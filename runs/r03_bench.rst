.. ============================================================================
.. r03_bench.rst : first sign-off runs of the testbench and mutants
.. ============================================================================

==============================
R03 Testbench and Mutants
==============================

The block's testbench was run by the sign-off command at the top level
(``signoff run signoff/ref_builder.toml --only bench`` and ``--only mutants``).

Cause and fix
=============

At first every run failed at the first AXI access::

    %Error: ref_builder_tb.sv:240: Assertion failed in ref_builder_tb.mismatch:
    edge 8: ARREADY high after a read address was taken and before its response

A trace showed ``s_axi_arvalid`` and ``s_axi_arready`` both high inside the slave at the
``aclk`` edge, with the handshake net still low. A 20-line case reproduced it: in Verilator 5.046 a
write to a module variable from a class method does not trigger re-evaluation of the design logic
that reads it. The bench's tasks are class methods, so every input that they wrote reached the
design late. The bench now writes staged copies, and a module-level process puts them on the
design's inputs just after each edge (AXI inputs just after each controller edge). The monitors
read what the design sees.

Figures
=======

The results before and after the fix are listed below.

=========================================  ============  ============
Item                                       First try     This run
=========================================  ============  ============
Bench runs passed                          0 of 9        9 of 9
Simulation time of all runs                n/a           23.6 s
FIGURE latency_cycles                      n/a           17
FIGURE positions_per_cycle_per_lane        n/a           4.000
Mutants caught, all modules                n/a           28 of 30
Mutants caught, control logic              n/a           19 of 20
=========================================  ============  ============

Three mutants survived. A sort cell's compare bit (``compare_exchange.sv:16``) in a cell that may
only order two values that always survive the trim, a macro clocked on its falling edge
(``sram_128x64.sv:14``), which a zero-delay simulation cannot tell apart, and ``rst_n`` no longer
clearing ``u_registers.request_pending`` (``control_registers.sv:78``), which no run observes
yet. The last one needs a better reset test.

Under Verilator's random start, two RTL assertions (``ref_bank.sv``, ``tile_control.sv``) fire in
the first cycle, before reset has acted, because they are gated only by the partition's registered
reset. The sign-off runs start from zero and are not affected.
