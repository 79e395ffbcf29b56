.. ============================================================================
.. integration.rst : datasheet for chip integration
.. ============================================================================

==================================
Reference Builder Integration
==================================

The reference builder is handed to chip integration as one hard block, ``ref_builder``. It holds
four copies of the hardened partition ``ref_partition``, the input and output registers, the
histogram and the AXI4-Lite slave. Make writes its GDS, LEF abstract, Liberty views at SS, TT and
FF, netlist, SPEF, SDC and pin order file (``ref_builder.pins``) from the routed database. The
function is given in the Reference Builder Specification, and the ports, registers and sequences
in the Reference Builder Interface.

Release 1.1 was signed off in the run R16, release 1.2 in the run R20 (commit 0b5f890) and release
1.3 in the run R22 (commit 688f7ad), each with ``SIGNOFF PASS`` at both levels. Every figure below
names its run and is read from that run's sign-off and flow reports. Figures of the base block,
such as the outline, pins, power grid, scan chains and the partition, are R20's, which R22
repeated. Figures of the top that ECO 1 changes are those of the ECO's top in R22, among them the
placed cells, signal wire, timing, clock arrival, power, static drop and the hand-off Liberty arcs.
Two figures come from older runs, since no later report gives them: the power over the whole
workload run (R16) and the top's drop with every M9 strap fed (R12). Section 5 also gives the drop
of the grid of R18, an earlier attempt, for comparison. Timing figures rest on the macros'
typical-only timing views, and power and IR figures on the macros' placeholder power views, so all
of them are estimates.

Release 2.0, in preparation and not yet signed off, is a new layout on all layers with ECO 1 in
its RTL, revision 0x03 and spare cells at both levels (section 12). Its pins and pin order are to
equal release 1.2's, which ``make check-release-pins`` checks on its hand-off. The figures of the
other sections are those of release 1.3 until its release run.

ECO 1 (specification, section 10) changes only the top's histogram and ``ID`` register. A block
built with it reads revision 0x02 in ``ID`` bits 15:8, and its region-15 counters stay zero. The
ECO keeps the top's ports, pins, pin order, outline, clock tree and placement, and adds 13 cells.
Release 1.3 is the ECO's top. Its hand-off views are written from the ECO's top, with the same
abstract pins and pin order file as release 1.2's.

1. Outline
==========

The outline and its contents are listed below. Coordinates are in um from the lower left corner
of the block.

===============================  ==========================================================  =====
Item                             Value                                                       Run
===============================  ==========================================================  =====
Outline                          288.96 x 375.36 (108,464 um2), height 1.299 x width         R20
Partitions                       4 x ``ref_partition``, 250.56 x 77.76, R0, at x 19.20,      R20
                                 y 5.76 + 84.48q for ``u_partitionq``
Channels between partitions      6.72 wide, hard placement blockage                          R20
West and east columns            19.20 wide, input and output registers                      R20
North strip                      y 336.96 to 375.36, histogram and AXI4-Lite slave           R20
Histogram macros                 8 ``fakeregfile_128x64``, x 83.52 to 205.16,                R20
                                 y 337.92 to 371.52
Bank macros                      64 ``fakeram7_128x64``, 16 in each partition                R20
Placed cells, top                17,959                                                      R22
Placed cells, each partition     34,180 (utilization 52.2% with the macros)                  R20
===============================  ==========================================================  =====

2. Pins
=======

Every signal pin lies on the edge that faces its neighbour, as listed below. Positions run from
the south end of the west and east edges and from the west end of the north and south edges. The
pin order file gives the edge, layer and position of every pin.

==============  ========  =====  =====================================================  ===============
Edge            Layers    Pins   Order                                                  Span (um)
==============  ========  =====  =====================================================  ===============
West            M4, M6    1,057  ``fs_data[0]`` to ``fs_data[1023]``, then              5.92 to 349.40
                                 ``fs_side[0]`` to ``fs_side[31]``, then ``fs_valid``
East            M4, M6    417    ``det_data[0]`` to ``det_data[415]``, then             6.11 to 336.30
                                 ``det_valid``
North           M5, M7    109    ``s_axi_aresetn``, then the AW, W, B, AR and R         118.57 to 170.41
                                 channels
South, west     M5, M7    40     ``scan_en``, ``rst_n``, ``clk``, ``axi_phase``,        1.93 to 39.38
                                 ``scan_in[0]`` to ``scan_in[35]``
South, east     M5, M7    36     ``scan_out[0]`` to ``scan_out[35]``                    253.45 to 287.06
==============  ========  =====  =====================================================  ===============

Layers alternate from pin to pin along each edge. Within each AXI4-Lite channel the valid and
ready pins come first and each bus follows from bit 0 up. The west pins follow the frame store's
pixel order and the east pins the slot order, and each quarter faces its partition, as listed
below (R20).

================  ==========================  ================  ============================  ================
Partition         West pins                   West span (um)    East pins                     East span (um)
================  ==========================  ================  ============================  ================
``u_partition0``  ``fs_data[255:0]``          5.92 to 80.14     ``det_data[103:0]``           6.11 to 82.38
``u_partition1``  ``fs_data[511:256]``        90.40 to 164.62   ``det_data[207:104]``         90.59 to 166.86
``u_partition2``  ``fs_data[767:512]``        174.88 to 249.10  ``det_data[311:208]``         175.07 to 251.34
``u_partition3``  ``fs_data[1023:768]``       259.36 to 333.58  ``det_data[415:312]``         259.55 to 335.82
================  ==========================  ================  ============================  ================

The supply pins ``VDD`` and ``VSS`` are the M9 straps of section 4.

3. Layers
=========

The block's use of the metal layers is listed below. The abstract obstructs M1 to M9 over the whole
outline, so no layer over the block is kept free for the chip's signals, and the chip routes
around it. The block draws nothing above M9.

=====  ==================================================================  ====================
Layer  Use in the block                                                    Signal wire (R22)
=====  ==================================================================  ====================
M1     cell pins and supply rails                                          0 mm
M2     signal routing, supply rails                                        41.7 mm
M3     signal routing                                                      61.3 mm
M4     signal routing, west and east pins, partition pins                  17.7 mm
M5     signal routing, north and south pins, supply straps in the top's    15.1 mm
       regions
M6     signal routing, west and east pins, partitions' supply pins         38.1 mm
M7     top signal routing over the partitions, north and south pins,       2.2 mm
       supply straps joining M6 to M8
M8     supply straps only                                                  0 mm
M9     supply straps and the supply pins                                   0 mm
=====  ==================================================================  ====================

Sign-off found no signal wire above M7 (R22) and, inside the partition, none above M6 (R20).

4. Power Grid
=============

The chip's grid connects to the block's M9 straps. The top straps are listed below (R20).

=====  ==========  ==========  ============  ==========================  ===========================
Layer  Direction   Width (um)  Pitch (um)    VDD to VSS spacing (um)     Extent
=====  ==========  ==========  ============  ==========================  ===========================
M9     vertical    1.60        7.68 a pair   2.24                        full height, 37 VDD and
                                                                         38 VSS straps, pins
M8     horizontal  1.60        7.68 a pair   0.096                       full width
M7     vertical    0.544       15.36 a pair  0.544                       full height
=====  ==========  ==========  ============  ==========================  ===========================

The M8 pairs lie over the partitions' M6 supply pins, whose pitch of 7.68 um divides the 84.48 um
partition spacing, so one pattern serves all four copies. The first VDD strap on M9 is centred at
x = 5.76 and the first VSS strap at x = 1.92.

The Reference Builder Specification (section 8) places the chip's bumps at a pitch of 50 um on
each rail, each bump modeled as points on the M9 straps under its pad. The top's sign-off feeds
the grid at such an array (``signoff/ref_builder.bumps.toml``, written by ``flow/top/bumps.py``
from the routed top): 48 ``VDD`` and 35 ``VSS`` bumps, the two arrays offset by half a pitch in x
and y, with 25 um pads and one feed point on each of the three M9 straps of the net under a pad.
A chip whose array lies otherwise must repeat the analysis. The static drop (estimates) is listed
below, with the top fed at the bumps and, for comparison, over every M9 strap.

=========  =======================  ====================  ====================  ==============  =============
Rail       Partition (limit 0.75%)  Top, at the bumps     Top, every strap      Sum at the      Runs
                                    (limit 2.25%)         fed                   bumps (3%)
=========  =======================  ====================  ====================  ==============  =============
``VDD``    0.485% (3.40 mV)         1.621% (11.35 mV)     0.754% (5.28 mV)      2.11%           R20, R22, R12
``VSS``    0.509% (3.56 mV)         1.611% (11.28 mV)     0.904% (6.33 mV)      2.12%           R20, R22, R12
=========  =======================  ====================  ====================  ==============  =============

The partition's figures come from its sign-off in R20 and the figures at the bumps from the
sign-off of the ECO's routed top in R22, both at the full-rate power of section 5. The top's worst
``VDD`` point lies in the north strip and its worst ``VSS`` point in ``u_partition0``. The sums
add two worst points that lie at different places. The figures with every strap fed are R12's,
taken at that run's power of 106.9 mW, and have not been repeated at full rate.

5. Power
========

Power at TT at full input rate is listed below. It is the mean over the sign-off workload's
sustained stream, from its first beat to its last (195 to 2,028 ns of the run), in which a beat
arrives in every cycle. The block has one supply, so ``VDD`` and ``VSS`` carry the same current,
about 236 mA each at 0.7 V (165.1 mW), and the chip grid should be sized for it.

================================  =====  =========  ==========  =====
Part                              Count  Each (mW)  Total (mW)  Run
================================  =====  =========  ==========  =====
``fakeram7_128x64``               64     1.20       76.95       R20
``fakeregfile_128x64``            8      1.20       9.61        R20
Partition logic                   4      17.21      68.84       R20
Of it, the partition clock tree   4      4.52       18.10       R20
Top logic, clock tree included    1      9.68       9.68        R22
Of it, the top clock tree         1      3.22       3.22        R22
Block                                               165.08      R22
================================  =====  =========  ==========  =====

The macros count 1.2 mW each, the specification's full-load figure, because the kit's macro
power is a placeholder. Over the whole workload run, 18.5 us in which beats arrive in 8.3% of the
cycles, the block drew 106.8 mW (R16). Glitch power is left out, since the activity comes from a
simulation without cell delays, and leakage is taken at TT only.

The static drop at that power is 0.49% on ``VDD`` and 0.51% on ``VSS`` in the partition (R20,
limit 0.75%) and 1.62% and 1.61% at the top (R22, limit 2.25%). The top's M7 supply pairs run
over the partitions' centre line, where the drop of R18's grid (1.75% and 2.21%) was worst.

6. Clocks
=========

The block has one clock input, ``clk``. The clocks seen at the boundary are listed below, with the
mean clock arrival at their registers counted from the ``clk`` pin (R22, estimates).

========  ==========================================  ========  =========  ============================
Clock     Source                                      ``func``  ``shift``  Mean arrival SS / TT / FF
========  ==========================================  ========  =========  ============================
``clk``   pin ``clk``, driven as by a BUFx4           1.0 ns    10 ns      494 / 374 / 304 ps
``aclk``  ``ICGx1`` in ``u_clock_divider``, enable    2.0 ns    none       664 / 491 / 392 ps
          register fed from ``axi_phase``
========  ==========================================  ========  =========  ============================

In ``shift`` the divider's gate passes ``clk`` through its test enable, so the AXI4-Lite registers
run on ``clk``, whose mean arrival is then 502 / 379 / 308 ps. Inside each partition the mean
arrival is 334 / 248 / 201 ps from the partition's own clock pin (R20).

The chip's clock controller must drive ``axi_phase`` high in the core cycle that starts at each
rising edge of its own 500 MHz clock, whose rising edges must fall on every second rising edge of
``clk``. The enable register samples ``axi_phase`` at the next edge, and the gate passes the edge
after that, which is the controller's next rising edge. ``aclk`` therefore rises with the
controller's clock at the block's registers, and the AXI4-Lite master must run on that clock.
``axi_phase`` must keep its pattern while either reset is low, since the enable register has no
reset and ``s_axi_aresetn`` is sampled on ``aclk``.

The clock tree's figures are listed below (R22, estimates).

=====================================  ==========================  ==========  ========
Item                                   Figure                      Limit       Result
=====================================  ==========================  ==========  ========
Port skew, ``clk``, ``func``           23.0 ps SS, 28.7 ps FF      50 ps       pass
Port skew, ``aclk``, ``func``          9.8 ps SS, 6.4 ps FF        100 ps      pass
Port skew, ``clk``, ``shift``          171.6 ps SS, 89.7 ps FF     500 ps      pass
Clock slew at TT                       43.9 ps                     60 ps       pass
=====================================  ==========================  ==========  ========

The table gives the ECO's top (R22), whose figures are the same as R20's. The sign-off's
``clocks`` check passes at SS, TT and FF in both modes. The port skew figures for each corner are
those of ``make level-skew`` on the flow's own extraction, and the clock slew is the sign-off's.
The top's registers arrive 494.4 ps after ``clk`` at SS and 304.1 ps at FF on the mean, the
partitions' 485.1 to 487.3 ps and 291.2 to 305.0 ps. The ``shift`` figure is set by the AXI4-Lite
port registers behind the divider's gate.

The Liberty views carry the clock insertion in their arcs, so they are referred to the ``clk``
pin. The worst values of the hand-off views for the ``clk`` ports are listed below (R22,
``func``). The views that the flow writes for the top's own use hold no arcs for the 109 AXI4-Lite
ports, whose registers run on the internal ``aclk``. The hand-off views of ``make handoff`` carry
them: their sessions read the AXI budgets against ``clk``, which reaches the AXI registers through
the divider's gate, since ``write_timing_model`` cannot relate arcs to a clock that starts inside
the block. Every ``aclk`` edge is a ``clk`` edge, so the arc values are unchanged, and the chip's
constraints must give these paths two ``clk`` cycles, as ``aclk`` does. The reserved
``fs_side[31:28]``, which are not read, the unread byte offset ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]``, and the constant ``scan_en`` have no arcs. Setup and hold figures are the
larger of the rising and falling constraint. Clock-to-output figures are the later of the rising
and falling output of each port, from the fastest port at the table's 1.44 fF entry to the slowest
at its 5.76 fF entry, a range of loads that holds the 3 fF load of section 8.

===============================  =================  =================  ===================
Ports                            Setup SS / FF      Hold SS / FF       Clock to output
                                 (ps)               (ps)               SS / FF (ps)
===============================  =================  =================  ===================
``fs_data``                      -195 / -157        394 / 242
``fs_side``, ``fs_valid``        -197 / -173        327 / 227
``rst_n``                        -295 / -178        361 / 212
``axi_phase``                    -324 / -209        383 / 233
``scan_in``                      32 / 76            400 / 239
``det_data``                                                           584 to 730 /
                                                                       357 to 425
``det_valid``                                                          935 / 581
``scan_out``                                                           580 to 838 /
                                                                       356 to 531
===============================  =================  =================  ===================

7. Resets
=========

Both resets are synchronous and active low, and no flip-flop has an asynchronous set or reset. The
resets are listed below. Their effects are given in the Reference Builder Specification
(section 5.2).

===================  ==============  =======================  =================================
Reset                Domain          Minimum length           Needs while low
===================  ==============  =======================  =================================
``rst_n``            ``clk``         4 ``clk`` cycles         ``clk`` running, ``axi_phase``
                                     (2 ``aclk`` cycles)      in its pattern
``s_axi_aresetn``    ``aclk``        2 ``aclk`` cycles        ``clk`` running, ``axi_phase``
                                                              in its pattern
===================  ==============  =======================  =================================

The registers start with unknown values, and the outputs are undefined until the first reset. The
start-up sequence is the following.

1. Start ``clk`` and the ``axi_phase`` pattern.
2. Hold ``rst_n`` and ``s_axi_aresetn`` low, together or in either order, each for at least its
   minimum length.
3. Release both. The first beat sampled with ``rst_n`` high can start a tile. ``det_valid`` stays
   low until the first tile's output.
4. The histogram clears both copies in the 128 cycles from the first edge with ``rst_n`` sampled
   high. A read of the ``HISTOGRAM`` window during the clear ends with SLVERR, and
   ``STATUS.clear_busy`` shows the clear.

Either reset may later be asserted alone in any cycle. While ``rst_n`` is low, beats are dropped and
AXI4-Lite accesses that need the ``clk`` domain end with SLVERR, except reads of ``ID``. While
``s_axi_aresetn`` is low the slave accepts no transfer.

8. Port Budgets
===============

The port budgets of the committed constraints are listed below. Each delay counts from the mean
clock arrival at the block's registers of its clock (section 6), not from the ``clk`` pin. An input
budget is the time the outside may take after that clock edge, and an output budget the time it
needs before the next one. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

==============================  =========  ========  ==============  ==============  ============
Ports                           Mode       Clock     Input max/min   Output max/min  Drive, load
==============================  =========  ========  ==============  ==============  ============
``fs_valid``, ``fs_data``,      both       ``clk``   0.5 / 0 ns                      BUFx2
``fs_side``
``rst_n``, ``axi_phase``        both       ``clk``   0.5 / 0 ns                      BUFx2
``det_valid``, ``det_data``     both       ``clk``                   0.4 / 0 ns      3 fF
``s_axi_*``                     ``func``   ``aclk``  0.9 / 0 ns      0.9 / 0 ns      BUFx2, 3 fF
``s_axi_*``                     ``shift``  ``clk``   0.9 / 0 ns      0.9 / 0 ns      BUFx2, 3 fF
``scan_in``, ``scan_out``       ``func``   ``clk``   0.1 / 0 ns      0.1 / 0 ns      BUFx2, 3 fF
``scan_in``, ``scan_out``       ``shift``  ``clk``   5.0 / 0 ns      5.0 / 0 ns      BUFx2, 3 fF
``scan_en``                     both       none      constant                        BUFx2
==============================  =========  ========  ==============  ==============  ============

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis and is not timed, so
it must be static within a mode. The tester gets 5.0 ns of the 10 ns shift cycle on each side
of the scan ports, as the Reference Builder Specification (section 6) states, and R20 and R22
were timed with these budgets.

A chip that clocks its neighbouring registers at the same time as the block's ``clk`` pin must take
the block's insertion delay into account, or time the ports through the Liberty views of
section 6, which carry it.

The worst port slack of the top's sign-off is listed below (R22, estimates).

=====  ======  ==========================  ========================  ====================
Mode   Corner  Input hold (ps)             Output setup (ps)         Output hold (ps)
=====  ======  ==========================  ========================  ====================
func   SS      +17.6 (``fs_data``)         +117.7 (``det_valid``)    +70.4 (``scan_out``)
func   TT      +15.3 (``fs_data``)         +222.9 (``det_valid``)    +49.8 (``scan_out``)
func   FF      +11.5 (``fs_data``)         +285.7 (``det_valid``)    +38.1 (``scan_out``)
shift  SS      +25.4 (``fs_data``)         +4,624 (``scan_out``)     +62.7 (``scan_out``)
shift  TT      +19.6 (``fs_data``)         +4,698 (``scan_out``)     +45.4 (``scan_out``)
shift  FF      +7.0 (``s_axi_aresetn``)    +4,742 (``scan_out``)     +34.7 (``scan_out``)
=====  ======  ==========================  ========================  ====================

An input figure is the worst slack of the endpoints whose worst hold path starts at an input port.
The top's worst hold path in each mode and corner lies between two registers, with +4.5 ps at TT
as the least.

9. Scan
=======

Scan is full. Every flip-flop except the macros' contents lies on one of 36 chains, which are
listed below. In ``shift`` mode ``scan_en`` is 1 and ``clk`` runs at 10 ns.

=========================  ====================  =====================  ============  ===========  =====
Chains                     Inputs                Outputs                Length        Inverted     Run
=========================  ====================  =====================  ============  ===========  =====
Partition q, chain c       ``scan_in[8q+c]``     ``scan_out[8q+c]``     463           yes          R20
(c = 1, 2, 5 and 6)
Partition q, chain c       ``scan_in[8q+c]``     ``scan_out[8q+c]``     462           no           R20
(c = 0, 3, 4 and 7)
Top, chains 0 and 1        ``scan_in[33:32]``    ``scan_out[33:32]``    617 each      yes          R20
Top, chains 2 and 3        ``scan_in[35:34]``    ``scan_out[35:34]``    616 each      no           R20
=========================  ====================  =====================  ============  ===========  =====

Every scan flip-flop is an ASAP7 ``SDFH`` cell, whose only output is inverted, so a chain of odd
length delivers the shifted pattern inverted at its ``scan_out``. The chains hold 4 x 3,700 +
2,466 = 17,266 flip-flops. The chain order of each level is written with its layout
(``scan_chains.json``), and the ECO's top keeps the chains of R20.

In ``shift`` the ECO's top signed off setup at +4.36 ns (SS), and hold at +4.5 ps (TT) and at
+5.0 ps (FF) (R22). The scan shift simulation (``scripts/scan_shift.py``) passed through all four
top chains of the ECO's final netlist (R22) and through the eight chains of the partition's final
netlist (R20), with 0 wrong bits, and ``make signoff`` runs it on both final netlists. No test
patterns have been generated, and fault coverage is not measured.

10. Latency
===========

The defect detector aligns the test image on the fixed latency L, which is listed below with the
output stream it governs.

=================================  ============================================  ======================
Item                               Value                                         Shown by
=================================  ============================================  ======================
L                                  17 clock edges, fixed                         R20 bench, every tile
Output cycles of a tile            256, without a gap                            R20 bench
Positions a cycle                  16 (4 a lane)                                 R20 bench
Last beats of two tiles            at least 256 cycles apart
Dropped tile                       no output
=================================  ============================================  ======================

L counts from the edge that samples a tile's last beat at the west pins to the edge that launches
the tile's first ``det_valid`` cycle at the east pins. Back-to-back tiles keep ``det_valid`` high
without a gap, so a tile's output ends at every 256th valid cycle. A tile that breaks the beat
order (Reference Builder Specification, section 2.2) gives no output and is counted in ``ERRORS``,
so the detector must not expect an output for it.

L = 17 was measured on the RTL in every tile of the nine bench tests (R20) and of the ten with
the ECO's own test (R22). It was also measured, with 4.000 positions a cycle a lane, on the RTL,
the synthesized netlists and the final netlists of both levels, the four partition copies
included (``make throughput-latency``), in R20 and again on the ECO's RTL and netlists in R22. The
top's gate-level simulation passes 20 of 20 runs from four start states on the ECO's netlists
(R22).

11. Checks at the Boundary
==========================

The checks at the block's boundary and between its levels are listed below, with what each did not
cover.

=====================================  =====================================================  =====
Check                                  Result                                                 Run
=====================================  =====================================================  =====
Top port budgets, both modes, SS, TT   pass (section 8)                                       R22
and FF
Port skew at the top's port registers  pass (section 6)                                       R22
Partition port budgets and port skew   pass, skew 34.4 / 24.5 / 20.3 ps at SS / TT / FF       R20
A buffer at every port                 pass at both levels                                    R20,
                                                                                              R22
Slew at SS                             0.286 ns worst, pass                                   R22
Flat timing of the top with four       pass at SS and FF in both modes, ports counted from    R22,
partition netlists and their SPEF      the top's own registers: setup +0.5 ps, hold +5.0 ps,  R20
                                       hold across the levels +17.7 ps or more
                                       (``make flat-timing``)
Clock skew between the levels          each copy's mean arrival within 12.9 ps of the top's   R22,
                                       in ``func`` (``make level-skew``)                      R20
Gate-level simulation of the top       pass, 20 of 20 runs from four start states             R22
LVS inside the partitions at the top   not checked, the partitions were traced to their pins  R22
DRC                                    0 markers, on 221 of 1,102 windows (top) and 42 of     R22,
                                       208 (partition)                                        R20
Bumps in the IR analysis               50 um arrays per rail, 1.62% and 1.61% (section 4)     R22
Timing with the chip's clock tree      not run
=====================================  =====================================================  =====

The top's sign-off reads each partition through its Liberty view and abstract. It therefore checks
the ports' budgets against the mean arrival of the top's own registers and leaves the partitions'
registers out. Flat timing (``make flat-timing``) reads both levels' final netlists, with the
partition's SPEF under each copy, and times the paths inside the copies and across the levels,
which the top's sign-off does not see.

The flat timing script fails on any negative setup or hold slack at SS or FF in either mode, and
also when a file is missing, the design does not link, a copy is linked as a leaf cell, a cell has
no timing view, more than five driven nets lack parasitics, a report section is empty or a slack
figure is not a number. Its port delays count from the mean arrival of the top's own registers,
as the top's sign-off counts them. ``make level-skew`` reads the clock sinks of the flat sessions
and fails when a level's port registers lie more than the port window (50 ps in ``func``) from
their level's mean, or a copy's mean lies more than that from the top's. Both fail on the bad
inputs under ``tests/cases``.

The macros are black boxes in DRC and LVS, taken as their LEF pins. The ``levels`` check of the top
passes on the partition's ``SIGNOFF PASS`` (R22).

12. Spare and Revision Cells
============================

Release 2.0 holds spare cells at both levels, so that a later fix can be made on the metal masks
alone (specification, section 11). Each cluster holds one of each spare kind, its own tie-high and
its own tie-low cell. Every input of a spare is on the cluster's tie-low net
(``spare_ZONE_NN_tie_low``), and the spares' outputs are open. A fix that takes a spare cuts its
inputs from that net and wires them and its output on metal. The spare flip-flops are on the scan
chains, with D on the tie-low net, SE on ``scan_en`` and CLK on ``clk`` (``aclk`` for the
``aclk_flop`` kind), so a register added by a fix is scanned in place. Every spare is LVT and
dont_touch, and every row site of a level lies within 20 um of a cluster.

The ``ID`` revision (bits 15:8) is driven by eight pairs of a tie-high and a tie-low cell, one pair
a bit. A metal-only release changes its revision by moving each changed bit's wire from one cell
of its pair to the other.

The tables below are generated from the spare stage reports of the trials R23, whose spare stage
ran with the scripts of commit a2aea6c. The release run of release 2.0 writes them again.

.. include:: spare_cells.rst
