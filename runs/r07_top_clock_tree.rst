.. ============================================================================
.. r07_top_clock_tree.rst : balanced clock tree of the top level
.. ============================================================================

==============================
R07 Top Level Clock Tree
==============================

The top was rebuilt from its floorplan on the routed partition views of R06 and run through the
clock-tree stage (``flow/top/clock_tree.tcl``) and the two hold sessions (``flow/top/hold.tcl`` at
FF, then at SS) at commit 620c3f7 and its successor ad69ea3, with 8 threads, in a trial folder
(``TOP_BUILD=build/toptrial``). Slack is at placement parasitics. Hold figures were read in
sessions of one corner each.

Diagnosis
=========

The previous tree (commit 5a84ec6) built one tree per region and let ``repair_clock_nets`` buffer the
net from the clock pin to the three region roots. Measured one corner a session, its registers
arrived as follows at SS: west 358 ps, partitions 433 to 485 ps (pin plus the view's 227 ps of
insertion), east 520 ps, north 573 ps. The north root sat at the end of a 250 um unbuffered wire
(127 ps), and the partitions hung on the west root. Hold then missed by up to 129 ps at FF between
the west and north regions, and on the 416 paths from the partitions to the output registers in
the east. The reported -143.8 ps came from a two-corner session, in which ``aclk`` took the slow
corner's latency at the fast corner, and hold repair chased those false misses with 2,500 buffers.

Fix
===

- The trunk is placed by the script: five BUFx16f up the west column, a tap beside each partition's
  clock pin, the north root fed from the top of the column, and the east column reached through the
  channel between partitions 1 and 2. A trunk through the north strip and down the east column was
  tried first: it took 13 stages and put the east's registers 640 ps after the clock pin.
- The west column is split into three region trees, which narrowed the spread inside it from 52 to
  about 16 ps at SS.
- Every branch (five region roots, four partitions, four output clock gates and the divider's gate)
  gets BUFx2 delay cells until the branches meet in the mean of both corners. The channel's wire does
  not scale with the cells between corners, so the east stays about 25 ps early at SS when it is on
  time at FF.
- The builder's wire repair is left out: it placed a repeater for the channel's wire over a
  partition, and legalization moved it far away (+30 ps on the whole east).
- Hold is repaired in two sessions of one corner each, with the kit's HB hold cells freed. The
  frame-store inputs need about 40 ps each at FF, because their budget counts from the mean
  arrival and the derates apply to the clock paths that the port and its register do not share.

Figures
=======

===================================  ====================  ====================
Figure                               Before (5a84ec6)      After (ad69ea3)
===================================  ====================  ====================
Branch offsets at SS                 -105 to +110 ps       -29 to +33 ps
Branch offsets at FF                 -96 to +136 ps        -10 to +10 ps
Setup WNS at SS after repair         +23.9 ps              +26.0 ps
Hold WNS at FF, one corner           -129.5 ps             +9.6 ps
Hold WNS at SS, one corner           -64.3 ps              +16.3 ps
Hold buffers                         2,487 (capped)        2,970
Global route overflow                0                     0 (20 extra iterations)
===================================  ====================  ====================

The divider gate's offset at FF is not listed: with both corners loaded it reads the slow corner's
latency up to the divider, and it is balanced at SS only.
