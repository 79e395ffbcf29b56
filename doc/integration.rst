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

Release 1.1 was signed off in the run R16 and release 1.2 in the run R20. Every figure below names
its run. The power figures are R20's, and most others come from earlier runs that have not been read
again for release 1.2. R09 is the routed partition and R12 the routed top, and most figures are read
from their sign-off reports. Both runs were built before the RTL change entered as R19 in the
Reference Builder Review. The later runs R13 (the partition rebuilt on that change, ``SIGNOFF
PASS``) and R14 (the top of R12 with ECO sessions, ``SIGNOFF OPEN`` on port skew at FF) are given
where their figures differ, in the boundary table, and the release run R16 (both levels rebuilt by
``make signoff``, ``SIGNOFF PASS`` at both) in the clock table. Timing figures rest on the macros'
typical-only timing views, and power and IR figures on the macros' placeholder power views, so all
of them are estimates.

ECO 1 (specification, section 10) changes only the top's histogram and ``ID`` register. A block
built with it reads revision 0x02 in ``ID`` bits 15:8, and its region-15 counters stay zero. The
ECO keeps the top's ports, pins, pin order, outline, clock tree and placement, and adds 13 cells
(run R21, a trial on the top of R20). Its hand-off views are written from the ECO's top, with the
same abstract pins and pin order file as release 1.2's.

1. Outline
==========

The outline and its contents are listed below. Coordinates are in um from the lower left corner
of the block.

===============================  ==========================================================  =====
Item                             Value                                                       Run
===============================  ==========================================================  =====
Outline                          288.96 x 375.36 (108,464 um2), height 1.299 x width         R12
Partitions                       4 x ``ref_partition``, 250.56 x 77.76, R0, at x 19.20,      R12
                                 y 5.76 + 84.48q for ``u_partitionq``
Channels between partitions      6.72 wide, hard placement blockage                          R12
West and east columns            19.20 wide, input and output registers                      R12
North strip                      y 336.96 to 375.36, histogram and AXI4-Lite slave           R12
Histogram macros                 8 ``fakeregfile_128x64``, x 83.52 to 205.16,                R12
                                 y 337.92 to 371.52
Bank macros                      64 ``fakeram7_128x64``, 16 in each partition                R09
Placed cells, top                17,683                                                      R12
Placed cells, each partition     38,679 (utilization 53.7% with the macros)                  R09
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
below (R12).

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
Layer  Use in the block                                                    Signal wire (R12)
=====  ==================================================================  ====================
M1     cell pins and supply rails                                          0 mm
M2     signal routing, supply rails                                        41.7 mm
M3     signal routing                                                      61.0 mm
M4     signal routing, west and east pins, partition pins                  17.6 mm
M5     signal routing, north and south pins, supply straps in the top's    15.2 mm
       regions
M6     signal routing, west and east pins, partitions' supply pins         38.0 mm
M7     top signal routing over the partitions, north and south pins,       1.9 mm
       supply straps joining M6 to M8
M8     supply straps only                                                  0 mm
M9     supply straps and the supply pins                                   0 mm
=====  ==================================================================  ====================

Sign-off found no signal wire above M7 (R12) and, inside the partition, none above M6 (R09).

4. Power Grid
=============

The chip's grid connects to the block's M9 straps. The top straps are listed below (R12).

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

=========  =======================  ====================  ====================  ==============  =======
Rail       Partition (limit 0.75%)  Top, at the bumps     Top, every strap      Sum at the      Runs
                                    (limit 2.25%)         fed                   bumps (3%)
=========  =======================  ====================  ====================  ==============  =======
``VDD``    0.331% (2.32 mV)         1.078% (7.54 mV)      0.754% (5.28 mV)      1.409%          R09, R12
``VSS``    0.312% (2.18 mV)         1.363% (9.54 mV)      0.904% (6.33 mV)      1.675%          R09, R12
=========  =======================  ====================  ====================  ==============  =======

The figures at the bumps come from ``signoff run --only power,ir`` on the routed top of R12 with
the partition of R09. Its worst ``VDD`` point lies in ``u_partition1`` and its worst ``VSS``
point in ``u_partition0``. The sums add two worst points that lie at different places.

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
Top logic, clock tree included    1      9.68       9.68        R20
Of it, the top clock tree         1      3.22       3.22        R20
Block                                               165.09      R20
================================  =====  =========  ==========  =====

The macros count 1.2 mW each, the specification's full-load figure, because the kit's macro
power is a placeholder. Over the whole workload run, 18.5 us in which beats arrive in 8.3% of the
cycles, the block drew 106.8 mW (R16). Glitch power is left out, since the activity comes from a
simulation without cell delays, and leakage is taken at TT only.

The static drop at that power is 0.49% on ``VDD`` and 0.51% on ``VSS`` in the partition (R20,
limit 0.75%) and 1.62% and 1.61% at the top (R20, limit 2.25%). The top's M7 supply pairs run
over the partitions' centre line, where the drop of R18's grid (1.75% and 2.21%) was worst.

6. Clocks
=========

The block has one clock input, ``clk``. The clocks seen at the boundary are listed below, with the
mean clock arrival at their registers counted from the ``clk`` pin (R12, estimates).

========  ==========================================  ========  =========  ============================
Clock     Source                                      ``func``  ``shift``  Mean arrival SS / TT / FF
========  ==========================================  ========  =========  ============================
``clk``   pin ``clk``, driven as by a BUFx4           1.0 ns    10 ns      502 / 382 / 312 ps
``aclk``  ``ICGx1`` in ``u_clock_divider``, enable    2.0 ns    none       550 / 421 / 347 ps
          register fed from ``axi_phase``
========  ==========================================  ========  =========  ============================

In ``shift`` the divider's gate passes ``clk`` through its test enable, so the AXI4-Lite registers
run on ``clk``, whose mean arrival is then 504 / 383 / 314 ps. Inside each partition the mean
arrival is 321 / 240 / 194 ps from the partition's own clock pin (R09).

The chip's clock controller must drive ``axi_phase`` high in the core cycle that starts at each
rising edge of its own 500 MHz clock, whose rising edges must fall on every second rising edge of
``clk``. The enable register samples ``axi_phase`` at the next edge, and the gate passes the edge
after that, which is the controller's next rising edge. ``aclk`` therefore rises with the
controller's clock at the block's registers, and the AXI4-Lite master must run on that clock.
``axi_phase`` must keep its pattern while either reset is low, since the enable register has no
reset and ``s_axi_aresetn`` is sampled on ``aclk``.

The clock tree's figures are listed below (R16, estimates).

=====================================  ==========================  ==========  ========
Item                                   Figure                      Limit       Result
=====================================  ==========================  ==========  ========
Port skew, ``clk``, ``func``           32.2 ps SS, 35.2 ps FF      50 ps       pass
Port skew, ``aclk``, ``func``          6.6 ps SS, 4.2 ps FF        100 ps      pass
Port skew, ``clk``, ``shift``          114.9 ps SS, 69.9 ps FF     500 ps      pass
Clock slew at TT                       43.1 ps                     60 ps       pass
=====================================  ==========================  ==========  ========

The table gives the release run R16. The sign-off's ``clocks`` check passes at SS, TT and FF in
both modes; the port skew figures for each corner are those of ``make level-skew`` on the flow's
own extraction, and the clock slew is the sign-off's. The top's registers arrive 521.5 ps after
``clk`` at SS and 322.0 ps at FF on the mean, the partitions' 487.8 to 489.8 ps and 293.8 to 308.1
ps. In R15 clock slew was 71.8 ps at TT and port skew 53.6 ps at SS, both misses.

The Liberty views carry the clock insertion in their arcs, so they are referred to the ``clk``
pin. Their worst values for the ``clk`` ports are listed below (R12, ``func``). The views that the
flow writes for the top's own use hold no arcs for the 109 AXI4-Lite ports, whose registers run on
the internal ``aclk``. The hand-off views of ``make handoff`` carry them: their sessions read the
AXI budgets against ``clk``, which reaches the AXI registers through the divider's gate, since
``write_timing_model`` cannot relate arcs to a clock that starts inside the block. Every ``aclk``
edge is a ``clk`` edge, so the arc values are unchanged, and the chip's constraints must give these
paths two ``clk`` cycles, as ``aclk`` does. The reserved ``fs_side[31:28]``, which are not read, the
unread byte offset ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, and the constant ``scan_en``
have no arcs.

===============================  =================  =================  ===================
Ports                            Setup SS / FF      Hold SS / FF       Clock to output
                                 (ps)               (ps)               SS / FF (ps)
===============================  =================  =================  ===================
``fs_data``                      -206 / -166        415 / 252
``fs_side``, ``fs_valid``        -220 / -173        325 / 215
``rst_n``                        -296 / -180        354 / 208
``axi_phase``                    -355 / -228        415 / 252
``scan_in``                      -4 / 64            425 / 256
``det_data``                                                           576 to 695 /
                                                                       352 to 410
``det_valid``                                                          925 / 576
``scan_out``                                                           563 to 815 /
                                                                       347 to 502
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
of the scan ports, as the Reference Builder Specification (section 6) states. Runs R09 and R12
were timed with 4.0 ns, and their shift setup slack (over 5 ns) leaves the extra 1.0 ns.

A chip that clocks its neighbouring registers at the same time as the block's ``clk`` pin must take
the block's insertion delay into account, or time the ports through the Liberty views of
section 6, which carry it.

The worst port slack of the top's sign-off is listed below (R12, estimates).

=====  ======  ====================  ========================  ====================
Mode   Corner  Input hold (ps)       Output setup (ps)         Output hold (ps)
=====  ======  ====================  ========================  ====================
func   SS      +5.6 (``fs_data``)    +127.4 (``det_valid``)    +53.9 (``scan_out``)
func   TT      +6.5 (``scan_in``)    +232.7 (``det_valid``)    +36.2 (``scan_out``)
func   FF      +5.6                  +293.0 (``det_valid``)    +26.0 (``scan_out``)
shift  SS      +7.6 (``fs_data``)    +5,643 (``scan_out``)     +51.9 (``scan_out``)
shift  TT      +7.9 (``scan_in``)    +5,718 (``scan_out``)     +34.7 (``scan_out``)
shift  FF      +5.6                  +5,761 (``scan_out``)     +26.0 (``scan_out``)
=====  ======  ====================  ========================  ====================

At FF the worst hold path of either mode lies between two input registers, so the input figure
is at least +5.6 ps.

9. Scan
=======

Scan is full. Every flip-flop except the macros' contents lies on one of 36 chains, which are
listed below. In ``shift`` mode ``scan_en`` is 1 and ``clk`` runs at 10 ns.

=========================  ====================  =====================  ============  ===========  =====
Chains                     Inputs                Outputs                Length        Inverted     Run
=========================  ====================  =====================  ============  ===========  =====
Partition q, chain c       ``scan_in[8q+c]``     ``scan_out[8q+c]``     463           yes          R09
(c = 0 to 7, c not 4)
Partition q, chain 4       ``scan_in[8q+4]``     ``scan_out[8q+4]``     462           no           R09
Top, chains 0 and 1        ``scan_in[33:32]``    ``scan_out[33:32]``    617 each      yes          R12
Top, chains 2 and 3        ``scan_in[35:34]``    ``scan_out[35:34]``    616 each      no           R12
=========================  ====================  =====================  ============  ===========  =====

Every scan flip-flop is an ASAP7 ``SDFH`` cell, whose only output is inverted, so a chain of odd
length delivers the shifted pattern inverted at its ``scan_out``. The chains hold 4 x 3,703 +
2,466 = 17,278 flip-flops. The chain order of each level is written with its layout
(``scan_chains.json``).

In ``shift`` the top signed off setup at +5.39 ns (SS) and hold at +5.6 ps (FF) (R12). The scan
shift simulation (``scripts/scan_shift.py``) passed through all four top chains of the final
netlist of R14 and through the eight chains of the partition's final netlist of R13, with 0 wrong
bits, and ``make signoff`` runs it on both final netlists. No test patterns have been generated,
and fault coverage is not measured.

10. Latency
===========

The defect detector aligns the test image on the fixed latency L, which is listed below with the
output stream it governs.

=================================  ============================================  ======================
Item                               Value                                         Shown by
=================================  ============================================  ======================
L                                  17 clock edges, fixed                         R12 bench, every tile
Output cycles of a tile            256, without a gap                            R12 bench
Positions a cycle                  16 (4 a lane)                                 R12 bench
Last beats of two tiles            at least 256 cycles apart
Dropped tile                       no output
=================================  ============================================  ======================

L counts from the edge that samples a tile's last beat at the west pins to the edge that launches
the tile's first ``det_valid`` cycle at the east pins. Back-to-back tiles keep ``det_valid`` high
without a gap, so a tile's output ends at every 256th valid cycle. A tile that breaks the beat
order (Reference Builder Specification, section 2.2) gives no output and is counted in ``ERRORS``,
so the detector must not expect an output for it.

L = 17 was measured on the RTL in every tile of the nine bench tests (R12), and with 4.000
positions a cycle a lane on the RTL, the synthesized netlists and the final netlists of both
levels, the four partition copies included (``make throughput-latency``, R14 with R13). The
top's gate-level simulation passes 18 of 18 runs from four start states (R14).

11. Checks at the Boundary
==========================

The checks at the block's boundary and between its levels are listed below, with what each did not
cover.

=====================================  =====================================================  =====
Check                                  Result                                                 Run
=====================================  =====================================================  =====
Top port budgets, both modes, SS, TT   pass (section 8)                                       R12
and FF
Port skew at the top's port registers  pass (section 6)                                       R12
Partition port budgets and port skew   pass, skew 31.9 / 23.6 / 19.8 ps at SS / TT / FF       R09
A buffer at every port                 pass at both levels                                    R09,
                                                                                              R12
Slew at SS                             0.287 ns worst, pass                                   R14
Flat timing of the top with four       pass at SS and FF in both modes, ports counted from    R14,
partition netlists and their SPEF      the top's own registers: hold +5.0 ps, paths across    R13
                                       the levels +17.9 ps or more (``make flat-timing``)
Clock skew between the levels          each copy's mean arrival within 21.9 ps of the top's   R14,
                                       (``make level-skew``)                                  R13
Gate-level simulation of the top       pass, 18 of 18 runs from four start states             R14
LVS inside the partitions at the top   not checked, the partitions were traced to their pins  R12
DRC                                    0 markers, on 221 of 1,102 windows (top) and 42 of     R12,
                                       208 (partition)                                        R09
Bumps in the IR analysis               50 um arrays per rail, 1.08% and 1.36% (section 4)     R12
Timing with the chip's clock tree      not run
=====================================  =====================================================  =====

The top's sign-off reads each partition through its Liberty view and abstract. It therefore checks
the ports' budgets against the mean arrival of the top's own registers and leaves the partitions'
registers out. Flat timing (``make flat-timing``) reads both levels' final netlists, with the
partition's SPEF under each copy, and times the paths inside the copies and across the levels,
which the top's sign-off does not see. In R12 it counted the ports from a mean that included the
partitions' registers, and its port hold figures then missed by up to 6.0 ps where the sign-off's
passed; since R14 it counts them from the top's own registers.

The flat timing script fails on any negative setup or hold slack at SS or FF in either mode, and
also when a file is missing, the design does not link, a copy is linked as a leaf cell, a cell has
no timing view, more than five driven nets lack parasitics, a report section is empty or a slack
figure is not a number. Its port delays count from the mean arrival of the top's own registers,
as the top's sign-off counts them. ``make level-skew`` reads the clock sinks of the flat sessions
and fails when a level's port registers lie more than the port window (50 ps in ``func``) from
their level's mean, or a copy's mean lies more than that from the top's. Both fail on the bad
inputs under ``tests/cases``.

The macros are black boxes in DRC and LVS, taken as their LEF pins. The ``levels`` check of the top
passes on the partition's ``SIGNOFF PASS`` (R13).
