.. ============================================================================
.. integration.rst : notes for the chip integration team
.. ============================================================================

==================================
Reference Builder Integration
==================================

1. Block Views
==============

The block is handed over as one hardened macro ``ref_builder`` of 288.96 x 375.36 um with its GDS,
LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF, SDC and pin order, all built by make
from the routed database. At present make builds these views for the partition only, since the top
is placed but not yet routed. The block routes on M1 to M7 and uses M8 and M9 for its power
grid, so the chip may route over it only on layers above M9.

2. Clocks and Resets
====================

``clk`` is the only clock input. The chip's clock controller must drive ``axi_phase`` high in the
core cycle that starts at each rising edge of its 500 MHz AXI clock, so that the block's ``aclk``
has the controller's phase at the AXI pins. The AXI4-Lite master must run on that 500 MHz clock.

``rst_n`` must stay low for at least 4 ``clk`` cycles and ``s_axi_aresetn`` for at least 2
``aclk`` cycles. Both are synchronous. After ``rst_n`` the histogram clears both copies in 128
cycles, and the first tile can be sent at once.

3. Interfaces
=============

The frame store sends beats on ``fs_*`` at the west edge with 0.5 ns of input delay budgeted, and
must leave at least 256 cycles between the last beats of two tiles, which full-rate input does by
itself. The defect detector receives ``det_*`` at the east edge 17 cycles after a tile's last beat,
with 0.4 ns of output delay budgeted. The AXI4-Lite slave at the north edge has 0.9 ns budgeted in
and out. The ports, registers and sequences are given in the interface document.

4. Test
=======

Scan is full, with 36 chains: ``scan_in[8q+7:8q]`` and ``scan_out[8q+7:8q]`` for partition q and
bits 35 to 32 for the top. Every scan flop is an ASAP7 ``SDFH`` cell, whose only output is
inverted, so a chain of odd length inverts the shifted pattern. The chain lengths are in the scan
report of each level. Shift runs at 10 ns with ``scan_en`` high.

5. Power
========

The block's power estimate is about 86 mW for its 72 macros at 1.2 mW each, plus 100 to 150 mW of
logic. The chip grid must feed the block's M9 straps from bumps at a pitch of about 50 um on each
rail. The block is allowed 2.25% of static drop at the top and 0.75% inside each partition.
