.. ============================================================================
.. interface.rst : ports and registers of the reference builder
.. ============================================================================

=================================
Reference Builder Interface
=================================

1. Ports of ``ref_builder``
===========================

The block's ports are listed below. ``LANES`` is 4 in the built block, so ``det_data`` has 416 bits
(312 with ``LANES`` = 3). Every input is sampled by a register next to its pin and every output is
driven by one.

=====================  ====  ==============  ======  =====  ==============================================
Port                   Dir   Width           Clock   Edge   Function
=====================  ====  ==============  ======  =====  ==============================================
``clk``                in    1                       south  core clock, 1.0 ns (10 ns in shift mode)
``rst_n``              in    1               clk     south  synchronous reset of the ``clk`` domain, low
``axi_phase``          in    1               clk     south  high in the core cycle that starts at each
                                                            rising edge of the controller's 500 MHz clock
``fs_valid``           in    1               clk     west   beat valid
``fs_data``            in    1024            clk     west   pixel i in bits 8i+7:8i
``fs_side``            in    32              clk     west   sideband (spec section 2.1)
``det_valid``          out   1               clk     east   output cycle valid
``det_data``           out   4 x LANES x 26  clk     east   slot s in bits 26s+25:26s, reference 9:0,
                                                            noise 25:10 of the slot
``s_axi_aresetn``      in    1               aclk    north  synchronous reset of the ``aclk`` domain, low
``s_axi_awvalid``      in    1               aclk    north  write address valid
``s_axi_awready``      out   1               aclk    north  write address ready
``s_axi_awaddr``       in    13              aclk    north  byte address, bits 1:0 ignored
``s_axi_wvalid``       in    1               aclk    north  write data valid
``s_axi_wready``       out   1               aclk    north  write data ready
``s_axi_wdata``        in    32              aclk    north  write data
``s_axi_wstrb``        in    4               aclk    north  byte strobes
``s_axi_bvalid``       out   1               aclk    north  write response valid
``s_axi_bready``       in    1               aclk    north  write response ready
``s_axi_bresp``        out   2               aclk    north  write response
``s_axi_arvalid``      in    1               aclk    north  read address valid
``s_axi_arready``      out   1               aclk    north  read address ready
``s_axi_araddr``       in    13              aclk    north  byte address, bits 1:0 ignored
``s_axi_rvalid``       out   1               aclk    north  read data valid
``s_axi_rready``       in    1               aclk    north  read data ready
``s_axi_rdata``        out   32              aclk    north  read data
``s_axi_rresp``        out   2               aclk    north  read response
``scan_en``            in    1               clk     south  scan shift enable, 1 in shift mode
``scan_in``            in    36              clk     south  chain inputs, 8q+7:8q for partition q,
                                                            35:32 for the top
``scan_out``           out   36              clk     south  chain outputs, assigned as ``scan_in``
=====================  ====  ==============  ======  =====  ==============================================

The slave has no protection inputs (``AWPROT``, ``ARPROT``), because it treats every access alike.

2. Ports of ``ref_partition``
=============================

The partition's ports are listed below. The top drives the ``in_*`` and ``cfg_*`` ports from its
west column and the beat check, and registers ``out_*`` in its east column.

===============  ====  ===========  =====  ===================================================
Port             Dir   Width        Edge   Function
===============  ====  ===========  =====  ===================================================
``clk``          in    1            south  core clock
``rst_n``        in    1            south  synchronous reset, low
``scan_en``      in    1            south  scan shift enable
``scan_in``      in    8            south  chain inputs
``scan_out``     out   8            south  chain outputs
``in_valid``     in    1            west   accepted beat of the filling tile
``in_data``      in    256          west   pixels 32q to 32q+31 of the beat, pixel j in 8j+7:8j
``in_die``       in    3            west   die slot of the beat
``in_row``       in    5            west   row of the beat
``in_last``      in    1            west   with ``in_valid``: the tile's 256th beat (commit)
``cfg_trim``     in    1            west   trim of the committing tile (0: t = 1, 1: t = 2),
                                           sampled with ``in_valid`` and ``in_last``
``out_valid``    out   1            east   output cycle valid
``out_data``     out   LANES x 26   east   lane k in bits 26k+25:26k
===============  ====  ===========  =====  ===================================================

3. Output Stream
================

``det_valid`` is high for 256 consecutive cycles for each committed tile, starting 17 cycles after
the edge that samples the tile's last beat. Slot s = 4q + k of output cycle c carries position
4c + k of partition q. With ``LANES`` = 3 the tile takes 342 cycles and slot 3q + k carries position
3c + k. ``det_data`` holds its last value while ``det_valid`` is low, and a slot without a position
(``LANES`` = 3, last cycle) holds that lane's previous result. No output is produced for a dropped
tile.

4. AXI4-Lite Slave
==================

4.1 Transfers
-------------

The slave follows AXI4-Lite. It takes one write and one read at a time. With no other access in
progress, an access to ``CONTROL``, ``COMMAND``, ``STATUS`` or ``ERRORS`` acts in the ``clk`` domain
at the fourth ``clk`` edge after the ``aclk`` edge that takes its last beat (AW, W or AR). A write
takes effect at that edge, a read returns the state of the cycle that ends there, and the response
rises two ``clk`` edges later. A write and a read taken at one edge are sent write first. An access
that waits for the other one acts at the fourth ``clk`` edge after the edge at which the other
one's response rises.

The write address and write data may arrive in either order, or together. ``AWREADY`` and
``WREADY`` are high while the slave can take the channel, and each goes low once its beat has been
taken, until the write response has been accepted. ``ARREADY`` goes low after a read address has
been taken, until the read response has been accepted. Responses wait for ``BREADY`` and ``RREADY``
without limit.

The responses are OKAY (0), SLVERR (2) and DECERR (3). DECERR answers an address that is not in the
map below. SLVERR answers the cases of section 4.3. A write with an error response changes no state.
A write of ``ID`` or ``STATUS`` is answered OKAY and has no effect, except in the cases of
section 4.3. A write of ``CONTROL`` sets the load request whatever its strobes, and any write of
``ERRORS`` clears it.

4.2 Register map
----------------

The registers are listed below. Offsets are byte offsets on the 13-bit address. Reserved bits read
as zero and ignore writes.

==========  ===============  ======  ===============================================================
Offset      Register         Access  Function
==========  ===============  ======  ===============================================================
0x000       ``ID``           RO      0x5242 in 31:16, revision in 15:8, positions per cycle
                                     (4 x ``LANES``) in 7:0
0x004       ``CONTROL``      RW      trim select and bin shift, loaded at a tile's first beat
0x008       ``COMMAND``      WO      swap and clear requests, reads as zero
0x00C       ``STATUS``       RO      histogram and working state
0x010       ``ERRORS``       RW      dropped tiles; any write clears it and ``STATUS.tile_error``
0x1000 to   ``HISTOGRAM``    RO      counter (region, bin) of the frozen copy at
0x1FFC                               0x1000 + 4 x (64 x region + bin). Region 15 is not counted
                                     (spec section 2.8), so its counters (0x1F00 to 0x1FFC)
                                     read zero after a clear and stay zero.
==========  ===============  ======  ===============================================================

The revision in ``ID`` bits 15:8 names the release, as listed below. Release 2.0 with ``LANES`` = 4
therefore reads 0x52420310 from ``ID``.

=======  ========
Release  Revision
=======  ========
1.2      0x01
1.3      0x02
2.0      0x03
=======  ========

The fields of ``CONTROL`` are listed below. Each byte is written only where its strobe is set.

======  ===============  =======  ==============================================================
Bits    Field            Reset    Function
======  ===============  =======  ==============================================================
0       ``trim``         0        0: drop one low and one high value, 1: drop two and two
11:8    ``bin_shift``    0        bin = min(63, noise >> bin_shift)
======  ===============  =======  ==============================================================

The fields of ``COMMAND`` are listed below. They take effect only when byte 0's strobe is set.

======  ===============  ==============================================================
Bits    Field            Function
======  ===============  ==============================================================
0       ``swap``         request a swap of the histogram copies (spec section 2.8)
1       ``clear``        clear the frozen copy (128 cycles)
======  ===============  ==============================================================

The fields of ``STATUS`` are listed below.

======  ===================  ============================================================
Bits    Field                Function
======  ===================  ============================================================
0       ``swap_pending``     a swap has been requested and has not taken effect
1       ``counting_copy``    the copy that counts; the other one is frozen
2       ``clear_busy``       a clear is running
3       ``tile_error``       a tile has been dropped since the last write of ``ERRORS``
4       ``load_pending``     ``CONTROL`` has been written and not yet loaded
5       ``working_trim``     the working copy of ``trim``
11:8    ``working_shift``    the working copy of ``bin_shift``
======  ===================  ============================================================

``ERRORS`` holds in bits 15:0 the number of dropped tiles since reset or since its last write,
stopping at 65,535.

4.3 Error responses
-------------------

The cases that end with SLVERR are listed below.

1. Any access to a mapped address other than a read of ``ID`` for which ``rst_n`` is sampled low
   at any ``clk`` edge from the one before its first handshake to the one before the ``clk`` domain
   answers it. An unmapped address gets DECERR in every case.
2. A write into the ``HISTOGRAM`` window.
3. A read of the ``HISTOGRAM`` window while ``STATUS.clear_busy`` is 1.

5. Requests That Meet
=====================

The outcome wherever two requests can meet on one address or resource is listed below. A write
meets a beat in one cycle when it acts (section 4.1) at the edge after the one that samples the
beat, where the beat check acts. A ``COMMAND`` write reaches the histogram in the cycle that ends
one edge after the one at which it acts.

=========================================  ========================================================
Case                                       Outcome
=========================================  ========================================================
Write and read of one register, the read   The write takes effect first and the read returns the
address taken at the edge that takes the   written value. A read taken before the write's last beat
write's last beat                          returns the old value.
``CONTROL`` written during a tile          The tile keeps its settings. The next tile loads the
                                           last value written before its first beat.
``CONTROL`` write in the cycle of a        Loaded at the next tile, not this one.
tile's first beat
``CONTROL`` written twice before a load    The later value is loaded.
Swap while counting                        Pending until the next tile's first output cycle or an
                                           idle histogram. No count of a tile is split over copies.
Swap while a clear runs                    Pending until the clear ends.
Swap while already pending                 No further effect: one swap.
Swap request in the cycle in which a       Merged: one swap.
pending swap takes effect
Clear while a clear runs                   Ignored.
Swap and clear in one write                The clear runs first, then the swap can take effect.
Clear request, alone or with a swap, in    The pending swap waits, and the clear runs on the copy
the cycle in which a pending swap would    that is frozen in that cycle. A swap of the same write
take effect                                merges into the pending one. That one swap takes effect
                                           after the clear ends, at the next tile's first output
                                           cycle or on an idle histogram. ``STATUS`` shows
                                           ``swap_pending`` and ``clear_busy`` while the clear
                                           runs.
Read of the frozen copy while counting     Returns the frozen copy. Counting never touches it.
Read of a counter right after a swap       Includes every update of the copy before the swap, also
                                           those still in flight at the swap.
Back-to-back hits on one counter           Each hit counts once.
Counter at 0xFFFFFFFF                      Stays there.
``ERRORS`` write while a tile is dropped   The clear and the new error are both applied, the error
in the same cycle                          last, so the count reads 1.
``s_axi_aresetn`` during an access         The access is abandoned without a response. The ``clk``
                                           side drops its part of the request. A write that acts in
                                           the ``clk`` domain (section 4.1) by the edge that
                                           samples ``s_axi_aresetn`` low takes effect. With no
                                           other access in progress, that is a write whose last
                                           beat was taken two or more ``aclk`` edges before that
                                           edge. Any other write that the reset cuts has no effect.
``rst_n`` during an access that needs the  The access ends with SLVERR (section 4.3).
``clk`` domain
=========================================  ========================================================

6. Sequences
============

A host reads a wafer's histogram as follows: write ``COMMAND.swap``, poll ``STATUS`` until
``swap_pending`` is 0, read the ``HISTOGRAM`` window, then write ``COMMAND.clear`` and poll until
``clear_busy`` is 0. The counts of every tile that left the block before the swap took effect are
then in the frozen copy. With the input idle and no clear running, the swap takes effect by the
seventh ``clk`` edge after the edge that launches the last tile's last ``det_valid`` cycle, or by
the swap write's response if that comes later.
