.. ============================================================================
.. spec.rst : specification of the reference builder block
.. ============================================================================

==================================
Reference Builder Specification
==================================

1. Design
=========

The reference builder is one block of the wafer inspector's image ASIC, which carries eight of them,
one for each sensor tap group. It receives die-aligned pixel rows of eight dies from the frame store
and produces, for every pixel position, a trimmed-mean reference and a noise value for the defect
detector. It also bins the noise of every output cycle into per-region histograms that a host reads
over AXI4-Lite.

The block is built on ASAP7 at 1.0 GHz in two levels. The top ``ref_builder`` holds the input and
output registers, the histogram with its eight ``fakeregfile_128x64`` macros, the AXI4-Lite slave and
the clock divider. It instantiates the hardened partition ``ref_partition`` four times
(``u_partition0`` to ``u_partition3``). Partition q serves pixels 32q to 32q+31 of the 128-pixel
swath. Each partition holds eight die banks of two ``fakeram7_128x64`` macros, one for each tile
buffer, and four compare lanes. The block holds 64 + 8 = 72 macros. The withdrawn 256x64
single-port macro is used nowhere.

The main figures are listed below.

========================================  ===================================
Item                                      Value
========================================  ===================================
Core clock ``clk``                        1.0 GHz (SS, 0.63 V, 100 C)
AXI4-Lite clock ``aclk``                  500 MHz, divided from ``clk``
Input                                     128 pixels of 8 bits a cycle
Output                                    16 references and noise values a cycle
Throughput                                16 positions a cycle (4 x ``LANES``)
Latency L                                 17 cycles
Compare lanes ``LANES``                   4 (3 also supported by the RTL)
Macros                                    64 ``fakeram7_128x64``, 8 ``fakeregfile_128x64``
========================================  ===================================

The specification describes release 2.0, whose RTL carries ECO 1 of release 1.3 (section 10).

2. Data Flow
============

2.1 Input beats and tiles
-------------------------

Each input beat is one die's row: 128 pixels on ``fs_data`` (pixel i in bits 8i+7:8i), qualified by
``fs_valid``, with the 32-bit sideband ``fs_side``. The sideband fields are given below.

=======  ==============================================
Bits     Field
=======  ==============================================
2:0      die slot d
7:3      row r within the tile
23:8     tile number
27:24    care-area region code (16 regions)
31:28    reserved, ignored
=======  ==============================================

The beats of a tile arrive row-major and die-minor, beat n = 8r + d with r = 0 to 31 and d = 0 to 7,
256 beats a tile. Any number of idle cycles may lie between two beats. A partition's share of a tile
is 1,024 positions (32 rows of 32 pixels) of eight dies. Position p of a partition is pixel
32q + (p mod 32) of row p / 32.

2.2 Beat checking
-----------------

The top checks every beat against the expected count. The input stage is either waiting for a tile
or inside one. The rules are the following.

1. While waiting, a beat with row 0 and die 0 starts a tile and is accepted as its beat 0. The
   tile number of that beat is the tile's number. Every other beat is ignored without an error.
2. Inside a tile, after n accepted beats, a beat matches when its row is n / 8, its die is n mod 8
   and its tile number is the tile's number. A matching beat is accepted. The 256th accepted beat
   completes (commits) the tile, and the stage waits again.
3. Inside a tile, a beat that does not match drops the filling tile. The tile gives no output and
   no histogram count, the sticky error bit is set and the error counter is incremented by one.
   If the mismatching beat has row 0 and die 0, it starts a new tile as its beat 0. Otherwise the
   stage waits.
4. After ``rst_n`` the stage waits. A tile interrupted by ``rst_n`` is lost without an error.

Because a tile needs 256 accepted beats, two commits are always at least 256 cycles apart. The
reserved sideband bits are not checked.

2.3 Rotated storage
-------------------

Storage is rotated by 8-position groups. Position p lies in group g = p / 8 (0 to 127). The pixel of
die d at group g is held in bank b = (d + g) mod 8, at word address g of that bank's filling tile
buffer, in byte p mod 8 of the word. A beat of die d and row r carries groups 4r to 4r+3, so it
writes four whole words into four different banks: word k of the beat (pixels 8k to 8k+7 of the
partition's quarter) goes to bank (d + 4r + k) mod 8. The eight dies of any position therefore lie
in eight different banks.

Each bank holds two tile buffers, each a ``fakeram7_128x64``. Writes go to the filling buffer and
reads to the other one, so a macro is never read and written in one cycle. The filling buffer
changes at each commit. A dropped tile leaves its words in the filling buffer, where the next tile
overwrites them before it commits.

2.4 Reading and lanes
---------------------

Reading a committed tile starts D = 1 cycle after its last macro write (section 3). The read side
reads word g from all eight banks of the reading buffer at once, every second cycle, for g = 0 to
127. Lane k takes byte k of every bank's word for position 8g+k, and one cycle later byte k+4 for
position 8g+4+k. In output cycle c of a tile (c = 0 to 255), lane k of every partition computes
position p = 4c + k. The eight values reach a lane in an order that depends on the position. The
order is free, because every lane result is symmetric in its eight inputs.

Each lane does the following for one position a cycle.

1. Sort the eight values with Batcher's odd-even merge network (19 compare-exchange cells in six
   layers).
2. Drop the lowest and highest t values, with t = 1 or 2 set by ``CONTROL.trim``. Six or four
   survivors remain.
3. Compute the reference R from the survivor sum S (section 2.5).
4. Compute the noise N from the survivors' squared deviations from R (section 2.5).

The trim setting travels down the lane with each position, so every position of a tile is computed
with the setting that the tile was given at its first beat (section 2.7).

2.5 Arithmetic
--------------

The reference R is an unsigned 10-bit value in quarter grey levels (8 integer and 2 fraction
bits), rounded to nearest. With four survivors R = S, exactly. With six survivors
R = floor((2S + 1) / 3), which is 2S/3 rounded to nearest. A tie cannot occur, because 2S/3 has a
fraction of 0, 1/3 or 2/3. The largest R is 1020.

The deviation of survivor x is e = 4x - R in quarter grey levels (at most 1020 in magnitude), and its
square e\ :sup:`2` is in sixteenths of a grey level squared. The noise N is in grey levels squared:

    N = min(65535, floor(sum of e\ :sup:`2` over the survivors / 16))

The sum is exact. It is truncated by the division and then saturated to 16 bits. The examples below
are used by the testbench.

=============================  =====  ==========  ===========  ======
Survivors (trim)               S      R           Sum of e2    N
=============================  =====  ==========  ===========  ======
100 100 100 164 164 164 (1)    792    528 (132)   98,304       6,144
0 0 0 255 255 255 (1)          765    510         1,560,600    65,535
7 7 7 7 (2)                    28     28          0            0
10 11 12 13 (2)                46     46          80           5
=============================  =====  ==========  ===========  ======

2.6 Output
----------

Each output cycle carries 16 slots on ``det_data`` (416 bits) with ``det_valid``. Slot s = 4q + k,
in bits 26s+25:26s, carries partition q, lane k, with the reference in bits 9:0 and the noise in
bits 25:10 of the field. In output cycle c of a tile, slot 4q+k holds position 4c + k of partition
q, that is pixel 32q + (4c + k) mod 32 of row c / 8. A tile's 256 output cycles follow one another
without a gap. While ``det_valid`` is low, ``det_data`` holds its last value. Its value before the
first valid cycle after ``rst_n`` is undefined.

2.7 Configuration
-----------------

``CONTROL.trim`` and ``CONTROL.bin_shift`` are written over AXI4-Lite into ``CONTROL`` and take
effect through working copies. A completed write of ``CONTROL`` sets a load request. At the first
accepted beat of a tile (rule 1 or 3 of section 2.2), a set load request copies ``CONTROL`` into
the working copies and is cleared. With no load request the working copies stay as they are. A
write that reaches the core clock domain in the same cycle as a tile's first beat is loaded at the
next tile. The tile keeps the working ``trim`` and ``bin_shift`` that were in force at its first
beat for all of its positions and histogram counts.

``rst_n`` sets ``CONTROL`` and the working copies to t = 1 (``CONTROL.trim`` = 0) and a bin shift
of 0 and clears the load request. ``s_axi_aresetn`` alone sets ``CONTROL`` to those values and
clears the load request, but leaves the working copies, ``ERRORS`` and ``STATUS.tile_error`` as
they are.

2.8 Histogram
-------------

The top takes the largest noise value of the 16 slots of each output cycle, computes
bin = min(63, N >> bin_shift) with the tile's bin shift, and adds one to counter (region, bin) of
the counting copy. The region of an output cycle is the region code of the die-0 beat of its row
(row c / 8), held in a 32-entry table for each tile buffer. Region 15 is not counted, because the
code 15 marks the area outside every care area. A tile therefore gives one count for each output
cycle whose region is 0 to 14, and the counters of region 15 read zero after a clear and stay
zero.

The histogram has 16 regions x 64 bins of 32-bit counters in each of two copies. A counter stops at
its maximum value (0xFFFFFFFF) and does not wrap. One copy counts while the other is frozen, so that
the host can read and clear it. Each copy is four ``fakeregfile_128x64`` macros of 128 words. Word
w = 32 x region + bin / 2 holds the counter of the even bin in bits 31:0 and of the odd bin in bits
63:32, lies in macro w / 128 at address w mod 128, and is written with the mask of its half. Every
update is a read-modify-write that carries its copy and counter index, and back-to-back updates of
one counter are forwarded, so every count is kept.

A swap is requested by a write of ``COMMAND.swap`` and is held pending. A pending swap takes effect
in a cycle in which no clear is running, no clear request arrives, and one of the following holds.

1. The first output cycle of a tile arrives. The histogram takes it in the cycle that ends three
   ``clk`` edges after the edge that launches the tile's first ``det_valid`` cycle. That tile and
   the following ones count in the new copy.
2. The histogram is idle: no tile's output is in progress and no update is in flight.
3. The first output cycle of a tile takes the swap also when its region is 15 and it adds no
   count. The rest of the tile and the following tiles count in the new copy. No later output
   cycle of the tile takes a swap.

An update of region 15 still passes through the update pipeline, macro read and forwarding
included, and is dropped at the macro write. It is in flight for case 2 and for window reads until
then, so region 15 does not change the timing of swaps and window reads.

The frozen copy after a swap therefore holds every count of every tile whose output ended before
the swap, and a host can read the final counts while the input is idle.

A write of ``COMMAND.clear`` starts a clear of the frozen copy, which writes zero into its four
macros at one word a cycle and takes 128 cycles. A clear request while a clear is running is
ignored. If swap and clear are requested in one write, the clear starts first and the swap waits
for it to finish. After ``rst_n`` both copies are cleared in the same way (128 cycles, both copies
at once), copy 0 counts and no swap is pending. ``s_axi_aresetn`` alone leaves the histogram, a
pending swap and a running clear as they are, because those requests were acknowledged.

3. Latency
==========

L counts the clock edges from the edge that samples a tile's last beat at the west pins (edge 0) to
the edge that launches the tile's first ``det_valid`` cycle at the east pins. L is 17, fixed, and
is the same for ``LANES`` = 3 and 4. The edges are listed below for the last beat of a tile. Every
other beat takes the same path up to the macro write.

=========  =========================================================
Edge       Step
=========  =========================================================
0          input register, top west column
1          partition input register
2          write crossbar register
3          macro write of the last word
4          read address register, first read of the tile (D = 1)
5 + 2g     macro read of word g (g = 0 to 127)
6 + 2g     buffer select register, in the bank channel
7 + c      lane gather register, position set c (c = 0 to 255)
8 + c ...  sort network, two layers a stage (three stages)
11 + c     trim and survivor sum
12 + c     reference
13 + c     deviations
14 + c     squares
15 + c     sum of squares and saturation
16 + c     partition output register
17 + c     top output register, east column
=========  =========================================================

D is fixed at 1. At full rate the last read of a tile is at edge 259 and the first write into the
same buffer, by the first beat of the tile after next, is at edge 260. A further stage on the read
address path alone would put a read and a write on one macro in the same cycle. Stages may be added
only before the macro write or after the macro read, and L does not change.

At full rate the next tile becomes readable in the cycle after the last read of the current one,
so the output runs without a gap and the input never stalls.

4. Lane Schedules
=================

With ``LANES`` = 4, each partition takes four positions a cycle, 256 output cycles a tile, and the
block's throughput is 16 positions a cycle. Consecutive tiles may end 256 cycles apart.

With ``LANES`` = 3, each partition takes three positions a cycle, p = 3c + k for c = 0 to 341. In
cycle 341 only lane 0 has a position (p = 1023). Lanes without a position hold their last result.
The positions come from a two-group holding register that the macro reads fill ahead of the lanes.
``det_data`` has 12 slots (312 bits), slot 3q + k. A tile takes 342 output cycles, and the last
beats of two consecutive tiles must lie at least 342 cycles apart, which the block does not check.
The histogram takes the largest noise value of the slots that carry a position, and the region of
the row of lane 0's position (row 3c / 32). L is 17.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The block has one clock input, ``clk`` (1.0 ns). The AXI4-Lite clock ``aclk`` (2.0 ns) is made in
the clock divider wrapper by an ``ICGx1`` whose enable is a register fed from ``axi_phase``. The
chip's clock controller drives ``axi_phase`` high in the core cycle that starts at each rising edge
of its own 500 MHz clock. The enable register samples it at the next edge and the gate passes the
edge after that, which is the controller's next rising edge. ``aclk`` therefore has the
controller's phase at the boundary. The enable register is high in exactly the core cycle that ends
on an ``aclk`` edge, and it qualifies every hand-off between the two domains. Both clocks come from
one tree and all their paths are timed as synchronous paths.

5.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` resets the ``clk`` domain and
``s_axi_aresetn`` the ``aclk`` domain. No flip-flop has an asynchronous set or reset. Datapath
registers and macro contents have no reset.

=================  ==============================  ===============================================
Reset              Minimum length                  Effect
=================  ==============================  ===============================================
``rst_n``          4 ``clk`` cycles (2 ``aclk``)   clears the ``clk`` domain, drops input beats,
                                                   holds ``det_valid`` low, ends ``clk``-side
                                                   AXI accesses with SLVERR, clears both
                                                   histogram copies after release
``s_axi_aresetn``  2 ``aclk`` cycles               clears the AXI slave and both sides of every
                                                   request and response between the domains
=================  ==============================  ===============================================

``rst_n`` is sampled by a register at its pin. A beat sampled at an edge at which ``rst_n`` is
sampled low is dropped, and the first beat sampled with ``rst_n`` high can start a tile.
``det_valid`` is low from the edge after the first low sample of ``rst_n`` until the first tile
after reset is output. The histogram's clear after reset starts at the first edge with ``rst_n``
sampled high.

The AXI accesses that ``rst_n`` ends with SLVERR are given in the Reference Builder Interface,
section 4.3. The ``ID`` register is served in the ``aclk`` domain and answers during ``rst_n``.
While ``s_axi_aresetn`` is low the slave accepts no transfer. Either reset may be asserted in any
cycle, alone or with the other.

5.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` mode ``scan_en`` is 1, every clock gate
(the divider's included) passes ``clk`` through its test enable, and ``clk`` runs at 10 ns. Scan is
full: every flip-flop except the macros' contents is on a chain. Each partition has 8 chains and the
top 4 more. The top's ``scan_in[35:0]`` and ``scan_out[35:0]`` carry partition q on bits 8q+7 to 8q
and the top's own chains on bits 35 to 32. The RTL declares the scan ports with outputs tied low,
and the flow stitches the chains.

6. Timing Budgets
=================

The sign-off corners are SS (0.63 V, 100 C) with maximum RC, FF with minimum RC, and TT. Setup
uncertainty is 30 ps, hold uncertainty 8 ps, and the on-chip variation derate is 5% early and late
on cell and net delays. The macros have a typical view only, so their cell delays are derated by
0.90 early and 1.10 late in place of the 5%, and their setup and hold checks are not derated.
Every figure that depends on the macros is an estimate. SLVT cells are at most 35% of the cells
of each level. Port delays count from the mean clock arrival at the registers.

=========================  ======  ===========  ============  ==========================
Ports                      Clock   Input (ns)   Output (ns)   Driver and load
=========================  ======  ===========  ============  ==========================
``fs_*``                   clk     0 to 0.5                   BUFx2
``det_*``                  clk                  0 to 0.4      3 fF
``s_axi_*``                aclk    0 to 0.9     0 to 0.9      BUFx2, 3 fF
``rst_n``, ``axi_phase``   clk     0 to 0.5                   BUFx2
``scan_*`` (shift)         clk     0 to 5.0     0 to 5.0      BUFx2, 3 fF
partition ``in_*``,        clk     0 to 0.4                   top register and wire
``cfg_trim``
partition ``out_*``        clk                  0 to 0.5      top register and wire
=========================  ======  ===========  ============  ==========================

The partition budgets follow from the edges of section 3. A partition input is launched by the top's
west-column register (or, for ``in_valid``, ``in_die``, ``in_row``, ``in_last`` and ``cfg_trim``, by
the beat check behind it) and must arrive within 0.4 ns at the partition pin. A partition output
launches from the partition's east register and leaves the top 0.5 ns for the wire to the east
column.

7. Floorplan
============

The floorplan follows the data flow: west to east through each partition, the four partitions
stacked south to north in pixel order, and the histogram with the AXI4-Lite slave in a strip at the
north edge. Outlines, origins and macro positions lie on a 0.96 um lattice (the common pitch of M4
to M9), and heights that hold rows are multiples of 8.64 um (0.96 um and the 0.27 um row).

===========================  ==========================  ===========================================
Item                         Size or place (um)          Notes
===========================  ==========================  ===========================================
Die                          288.96 x 375.36             height 1.299 x width
Partition outline            250.56 x 77.76              288 rows
Partition origins            x 19.20, y 5.76 + 84.48q    6.72 um channels between partitions
West column                  19.20 wide                  input registers and beat check
East column                  19.20 wide                  output registers, noise maximum tree
North strip                  38.40 tall                  histogram macros, AXI4-Lite
``fakeram7_128x64``          16.72 x 21.60               pins on one side edge, M4
``fakeregfile_128x64``       8.36 x 33.60                pins on one side edge, M4
===========================  ==========================  ===========================================

The sizes are derived as follows. A partition of about 24,000 cells at about 0.15 um\ :sup:`2` each
holds about 3,600 um\ :sup:`2` of cells, and its 16 macros cover 16 x 16.72 x 21.60 =
5,778 um\ :sup:`2`. Over the core of 250.56 x 77.76 = 19,484 um\ :sup:`2` that is 48.1%, the planned
starting utilization. Four partitions at a pitch of 84.48 um, with the 5.76 um south margin, end at
y = 343.68. The north strip holds the eight register files of 8.36 um width. The width is the
partition's 250.56 um plus the two 19.2 um columns.

The cell count of the estimate proved low, while its cell area held. The partition synthesizes to
30,778 cells of about 3,630 um\ :sup:`2` in all (run R01), so its cells average about
0.118 um\ :sup:`2` rather than 0.15 um\ :sup:`2`. The difference comes mostly from inverters:
every ASAP7 flip-flop has an inverted output alone, and 3,012 of the partition's 3,703 flip-flops
drive an inverter. The top synthesizes to 12,381 cells of its own (run R02), close to its estimate
of 12,000. The planned size of the block is therefore about 135,500 logic cells at synthesis
(4 x 30,800 + 12,400) in place of about 108,000. The outline and the starting utilization stand,
because they rest on the cell area. Layout adds clock, hold and repair buffers, taps and tie
cells, so the routed block holds about 192,000 placed instances without fill.

The placed instances of the routed block (partition of run R09, top of run R12, counted by ``make
instance-count``) are listed below by kind.

===============================  ===========  ================  ===========  ===========
Kind                             Partition    Four partitions   Top's own    Block
===============================  ===========  ================  ===========  ===========
Logic cells                      29,908       119,632           11,805       131,437
Clock buffers and inverters      866          3,464             477          3,941
Hold buffers                     5,729        22,916            2,918        25,834
Port and repair buffers          2,175        8,700             2,483        11,183
Taps and row ends                2,904        11,616            7,490        19,106
Tie cells                        1            4                 0            4
Macros                           16           64                8            72
Placed, without fill             41,599       166,396           25,181       191,577
Fill and decap cells             286,385      1,145,540         566,132      1,711,672
===============================  ===========  ================  ===========  ===========

Inside a partition the 16 macros form two rows, at y = 0 and y = 56.16, flush with the south and
north edges. The macro height of 21.60 um is not a multiple of 0.96 um, so the macros lie on the
lattice in x and on the 2.16 um grid of whole rows and M4 tracks in y. The south and north edge rows
are left empty, because their rails lie on the outline where no via fits. A bank is its tile-0 macro (MY, pins east), a 14 um pin channel and its tile-1 macro
(R0, pins west). The channel holds the bank's write select, addresses, buffer select and the
macros' hold buffers. Four banks make a row of about 196 um from x = 24. The west zone holds the
input registers and the write crossbar, the middle band (34.56 um) carries the crossbar wires and
the lane gather, and the east zone holds the four lanes and the output registers.

Partitions route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power only. Partition pins
are on M4 and M6 on the west and east edges. The top's pins are on M4 and M6 on the west and east
edges and on M5 and M7 on the north and south edges. West pins follow the frame store's pixel order,
pixel 0 at the south end, then the sideband and ``fs_valid``. East pins follow the same order by
slot.

8. Power
========

The partition grid has M1 rails, M5 and M6 straps, and M5 straps over the macros joined to their M4
power pins, with supply pins on M6. The top grid has M1 rails in the top's own regions, M5 and M6
straps there, and M8 and M9 straps over the whole die, joined to the partitions' M6 straps. The M6
and M8 strap pitch divides the 84.48 um partition spacing. M6 and M8 both run horizontally, so they
are joined through short pairs of M7 straps every 15.36 um, which take about 8% of M7 and leave the
rest to the top's vertical signal wires over the partitions.

Each SRAM macro counts 1.2 mW at full load. The kit's macro views carry a placeholder internal power
of 1.345 pJ on each clock edge, so the power and IR runs use run-time copies of the macro Liberty
files without internal power and leakage, and the sign-off adds 1.2 mW to each macro. The estimate
is about 86 mW for the 72 macros and 100 to 150 mW for the logic. The static drop limit of 3% per
rail is shared out as 0.75% inside a partition and 2.25% at the top. The top IR run loads each
partition's M6 supply pins with that partition's signed-off power, SRAMs included. The top is fed at
the chip's bump array, each bump modeled as points on the M9 straps under its pad, at a bump pitch
of 50 um for each rail.

9. RTL Freeze
=============

The RTL is frozen. A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and is entered in the review table with that reason. At the freeze the testbench covers
100% of the partition's lines and branches (run R06) and 99.6% of the lines and 99.1% of the
branches of the whole block, and the layout measures as follows.

==================================  ==========================  ==================================
Item                                Measured                    Run
==================================  ==========================  ==================================
Die                                 288.96 x 375.36 um          R02
Partition outline                   250.56 x 77.76 um           R01
Partition utilization, placed       50.3%                       R01
Partition utilization, routed       54%                         R04
Top rows, west, east, north         8.5%, 9.1%, 13.8% placed    R02
==================================  ==========================  ==================================

For release 2.0 the freeze was lifted for two changes and no others. ECO 1 was written into the
RTL, because release 1.3 had released it as an ECO, and the revision cells were added, because
release 2.0 must be able to change its revision by metal alone (section 10.2). The freeze stands
again after these two changes.

10. Revisions
=============

10.1 Releases
-------------

Release 2.0 carries ECO 1 in its RTL. ECO 1 was made for release 1.3 as an ECO on the routed top
database of release 1.2, which left the partition, its four copies and their views as they were.
Release 2.0 is a new layout on all layers. The output stream, the latency L of 17 cycles and the
throughput of 16 positions a cycle are the same in every release. The revision that each release
reads in ``ID`` bits 15:8 is given with the ``ID`` register (Reference Builder Interface,
section 4.2).

The releases are listed below.

=======  ============================  ===========================================================
Release  Made as                       Change from the release before
=======  ============================  ===========================================================
1.2      new layout                    first release
1.3      ECO on the routed top of 1.2  region 15 not counted, a swap at a tile's first output
                                       cycle also when that cycle is not counted (section 2.8,
                                       case 3), revision raised
2.0      new layout                    ECO 1 in the RTL, revision cells, spare cells at both
                                       levels
=======  ============================  ===========================================================

10.2 Revision cells
-------------------

Each of the eight revision bits (``ID`` bits 15:8) is driven by its own pair of tie cells, a
``TIEHIx1_ASAP7_75t_L`` and a ``TIELOx1_ASAP7_75t_L`` side by side, inside the AXI4-Lite slave.
The wrapper ``revision_bit`` holds one pair, and its parameter ``VALUE`` selects the cell that
drives the bit. Only the bit's wire makes that selection, with no gate between the cell and the
read data logic, so a metal-only change can set any revision by moving wires from one cell of a
pair to the other. Both cells of every pair are kept through synthesis, repair and placement,
also the one that drives nothing. The equivalence checks see each bit as a constant.

The pair of ``ID`` bit 8 + i (i = 0 to 7) is ``u_axi/g_revision[i].u_bit.u_high`` and
``u_axi/g_revision[i].u_bit.u_low``.

11. Spare and Revision Cells
============================

Release 2.0 is an all-layer base that holds spare cells at both levels and a revision field that
metal alone can change, so that a later fix can be made on metal masks only. The function, ports,
pins, outline, clocks, L and throughput are those of release 1.3.

11.1 Detour Budget
------------------

A metal fix that takes a spare gate into a path adds about twice the distance d from the path to
the spare in wire, out and back. With the kit's mean signal wire of 32.3 ohm/um and 0.173 fF/um and
a spare driving like an x2 gate at SS (3.2 kohm), a wire of length L adds

   t = 3.2 kohm x 0.173 fF/um x L + 32.3 ohm/um x 0.173 fF/um x L\ :sup:`2` / 2
     = 0.554 L + 0.0028 L\ :sup:`2` ps (L in um).

A fix may spend about 25 ps of slack at SS on the detour, which gives L = 38 um and d = 19 um. The
largest distance from any register to its nearest cluster is therefore set at 20 um, counted as
the Manhattan distance from the register's centre to the nearest point of the cluster's bounding
box. Clusters are spaced so that every row site of a level lies within 20 um of one, which bounds
the register distance whatever placement does.

11.2 Cluster Contents
---------------------

One register change takes a scanned flip-flop, an AND2 for its synchronous reset, up to three
gates of next-state logic, an inverter and a buffer. A spare flip-flop is the block's own scan cell,
so a register added by a fix is on a chain and full scan stands. Each cluster holds the cells
below, one of each, and its own tie-high and tie-low cells. Every tied input of a cluster is driven
by its tie-low cell, the tie-high output is left for a fix, and the spare gates' outputs are open.

==========  ===================  ====================================================
Kind        Cell                 Connections
==========  ===================  ====================================================
inv2        ``INVx2``            input tied low
inv4        ``INVx4``            input tied low
buf2        ``BUFx2``            input tied low
buf4        ``BUFx4``            input tied low
nand2       ``NAND2x1``          inputs tied low
nor2        ``NOR2x1``           inputs tied low
and2        ``AND2x2``           inputs tied low
or2         ``OR2x2``            inputs tied low
aoi22       ``AOI22x1``          inputs tied low
oai22       ``OAI22x1``          inputs tied low
xor2        ``XOR2x1``           inputs tied low
flop        ``SDFHx1``           D tied low, SE on ``scan_en``, SI and QN on a chain,
                                 CLK on the ungated ``clk`` net
tiehi       ``TIEHIx1``          output open
tielo       ``TIELOx1``          drives the cluster's tied inputs
aclk_flop   ``SDFHx1``           as flop, CLK on ``aclk`` (north strip near the
                                 AXI4-Lite slave only)
==========  ===================  ====================================================

Every spare is LVT, the threshold voltage of the block's flip-flops, ties and buffers. A metal-only
change cannot swap a threshold voltage, so it is chosen now. LVT is about 20% faster than RVT at SS,
so a fix keeps more of its detour budget, and it leaks far less than SLVT and adds nothing to the
SLVT share. The spare flip-flop is the cell that every other register of the block becomes after
the scan swap, so hold repair and the clock tree treat it as any other sink.

11.3 Placement
--------------

A flow stage at each level inserts the clusters after the power grid and before global placement,
as fixed instances on row sites chosen by query of the floorplan, so that the placed database that
CI checks already holds them. Instances are named ``spare_ZONE_NN_KIND`` (for example
``spare_band_03_nand2``), and the cluster's tie-low net ``spare_ZONE_NN_tie_low``. Every spare and
tie net is dont_touch, so that no repair, resizing or buffering changes them. The tree builder and
the resizer stop on a dont_touch flip-flop whose pins they must move or buffer, so the steps that
do so (scan stitching, the scan enable tree, port buffers, the tree build, and the slew and hold
repairs) lift the flag from the spare flip-flops and set it again right after. The floorplan
check on each routed database finds a spare that was changed meanwhile. The scan stage stitches the spare
flip-flops into the nearest chain with the other registers, so chain order and length are those of
release 2.0.

The clusters follow the data flow. Their counts are given below. In the narrow columns of the top
a cluster covers a shorter length than in the partition's middle band, so the top holds a larger
share of spares.

=================  ============================================  ========  ===========
Level              Zone                                          Clusters  Spare cells
=================  ============================================  ========  ===========
``ref_partition``  west zone, input registers and crossbar       4         56
``ref_partition``  middle band, crossbar wires and lane gather   16        224
``ref_partition``  lane zone, lanes and output registers         6         84
``ref_partition``  bank pin channels, one each                   8         112
``ref_builder``    west column                                   14        196
``ref_builder``    east column                                   14        196
``ref_builder``    north strip, 5 of them with an ``aclk`` flop  23        327
=================  ============================================  ========  ===========

The spare cells include each cluster's two tie cells. A partition therefore holds 476 and the top
719, with 34 spare flip-flops in each partition copy and 51 ``clk`` and 5 ``aclk`` spare
flip-flops at the top. In the north strip each pin channel of a register file pair holds one
cluster, at mid-height, and each gap between two pairs one more. The channels also carry the
histogram's logic and the register files' pins on M4, and a second cluster in each channel
spread that logic so far that global route detoured its nets by up to 776 um.

11.4 Revision Cells
-------------------

The same stage places the eight revision pairs (section 10.2) as fixed instances, each pair's two
cells side by side in one row of the north strip next to the AXI4-Lite slave, and sets them and
their nets dont_touch.

11.5 Checks
-----------

The floorplan check reads the placed database of each level in CI and in ``make signoff``, and
the routed databases in ``make signoff``. It fails
when a cluster lacks a kind or holds a cell of another threshold voltage, when a spare is not fixed
or not dont_touch, when a tied input is not on its cluster's tie-low net or a spare output has a
load, when a register lies over 20 um from its nearest cluster, when a spare flip-flop is not on
its clock net or on a chain, and when a revision pair is split, unplaced or drives its bit from both
cells. The scan shift simulation runs through every chain with the spares in. The ``rtl`` and
``equiv`` checks declare the spare cells with the scan cells as inserted logic that the RTL lacks.
In functional mode the spare cells drive no output and no functional register, and a spare
flip-flop holds a constant.
