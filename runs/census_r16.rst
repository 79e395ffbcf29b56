.. ============================================================================
.. census_r16.rst : hold, port and repair buffers of the release build
.. ============================================================================

======================================
Buffer Census of the R16 Release Build
======================================

The routed block of the release run R16 (commit e4db664) holds 5,812 hold buffers in each
partition copy and 2,862 at the top, 26,110 in all, besides 2,163 port and repair buffers in a
copy and 2,501 at the top. This census names, for every hold buffer, the stage that inserted it
and the class of path that it fixes, and estimates the hold slack of each chain's path at FF
without the chain. Every port and repair buffer gets its class and stage. The partition's figures
are those of one copy.

``make buffer-census`` ran on R16's build folder as it stood, with no stage rebuilt, from a
checkout of commit 0bd6f54 with ``scripts/buffer_census.tcl`` and ``scripts/buffer_census.py``
added. It ran one OpenROAD session a level and mode on 4 threads, 65 and 67 s for the partition
(func, shift) and 51 and 47 s for the top, and wrote one table a level with a row for each
buffer. Both levels' hold slack at FF equals the sign-off's of the same run within 0.1 ps at every
endpoint that the netlist reaches through buffers alone.

1. Method
=========

Buffers and inverters are sorted by the prefix of their leaf name, which tells the command that
made them. Names of synthesis cells (``_1234_``) are logic and are left out. A buffer of no listed
prefix fails the census.

=============================================  ==========  ===================================
Prefix                                         Family      Class
=============================================  ==========  ===================================
``hold``, ``eco_hold_``                        hold        by its path, below
``input``, ``output``, ``scan_port_buffer_``   port        port isolation
``place``                                      repair      placement tree or single
``load_slew``                                  repair      slew or capacitance
``wire``                                       repair      long wire
``rebuffer``, ``split``                        repair      setup
``gain``, ``scan_enable_*``                    repair      fanout
``clkbuf``, ``clkload``, ``clkdly``,           clock       clock tree, listed apart
``clknet``, ``delaybuf``
=============================================  ==========  ===================================

The stage of a buffer is the first stage database of the unbroken run that holds its name up to
``6_final``. The first database read is ``4_1_global``, which also holds whatever came before it.
Global placement's repair gives no reason for its ``place`` buffers, so they are counted as a tree
where one driver feeds more than one of them, and as single otherwise.

A hold chain is every hold buffer in the buffer tree of one driver: a register output, a port, a
macro or partition pin, or a logic gate. The tree is traced through buffers and inverters to its
loads, and the loads with a hold buffer on their way are the chain's endpoints. The chain's class
comes from its start and endpoints, in this order of precedence:

======================  ====================================================================
Class                   Path
======================  ====================================================================
input port              from an input port
output port             to an output port
partition pin           from or to a pin of a partition copy (top only)
macro input             to a macro input pin
scan shift              from a register output to SI pins
register to register    from a register output to D pins
other                   any other start or endpoint, for example a clock gate enable
======================  ====================================================================

Where logic hides the start or the endpoint, the worst hold path through the chain's worst load
names both (277 chains in the partition, 207 at the top).

Each level is timed at FF with propagated clocks, the SDC's derates and 8 ps hold uncertainty,
``6_final.spef``, and the top's partition views of R16, once in func and once in shift. Each
chain is reported in the mode where its estimate is lower. The estimate without the chain takes
the slack of its worst endpoint, edge by edge, less the cell delays of the chain's buffers on the
way to it. Where the sign-off reads that endpoint lower on the same path, the estimate drops by
the difference. The spare buffers of a chain are the fastest on its worst path whose delays that
path's slack would carry at 0 ps. Clock skew is the late capture arrival less the early launch
arrival, for chains from a register to a register or a macro.

2. Partition
============

The partition's hold buffers by class and by the stage that inserted them are listed below, with
the chains and the mean buffers a chain and on its worst path:

====================  =====  =======  =======  ======  =======  =======
Class                 5_cts  6_3_eco  Buffers  Chains  A chain  On path
====================  =====  =======  =======  ======  =======  =======
scan shift            1,253       11    1,264     834     1.52     1.51
register to register    131        8      139      76     1.83     1.67
macro input           3,633        0    3,633     776     4.68     4.62
input port              776        0      776     275     2.82     2.82
total                 5,793       19    5,812   1,961     2.96
====================  =====  =======  =======  ======  =======  =======

Their chains at FF are given below in ps: the worst slack with the chain, the chain's mean delay
and mean clock skew on the worst path, the chains by their estimated slack without the chain,
those that would pass hold without it, and the spare buffers:

====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
Class                 Chains  Slack min  Delay mean  Skew mean  < -50  -50 to -20  -20 to 0  0 to 10  10 to 20  >= 20  Pass  Spare
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
scan shift               834      +10.2       +21.5      +31.5      1          66       174      304       289      0   593    899
register to register      76       +9.2       +22.5      +33.8      0           2        11       46        16      1    63    112
macro input              776       +9.2       +67.5      +57.5    476          94        16       51        85     54   190  1,196
input port               275      +14.4       +36.4                 0           1       272        2         0      0     2    503
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====

The port, repair and clock tree buffers by class, prefix and stage are listed below, with their
mean loads:

======  ===================  =============  ==========  =======  =====  =======  =====
Family  Class                Prefix         4_1_global  4_place  5_cts  Buffers  Loads
======  ===================  =============  ==========  =======  =====  =======  =====
port    port isolation       ``input``               0        0    275      275    1.0
port    port isolation       ``output``              0        0    113      113    1.0
repair  placement tree       ``place``             136        0      0      136   19.7
repair  placement single     ``place``             919        0      0      919    2.8
repair  slew or capacitance  ``load_slew``           0      616      0      616    6.1
repair  long wire            ``wire``                1      102      1      104    6.8
clock   clock tree           ``clkbuf``              0        0    500      500    9.1
clock   clock tree           ``clkload``             0        0    338      338    0.0
clock   clock tree           ``delaybuf``            0        0     22       22    1.7
======  ===================  =============  ==========  =======  =====  =======  =====

3. Top
======

The top's hold buffers by class and stage are listed below. The top is timed with the
partitions as views, so hold buffers inside the copies are not counted here.

====================  ========  ========  ================  =======  =======  =======  ======  =======  =======
Class                 5_2_hold  5_4_hold  6_1_global_route  6_3_eco  6_5_eco  Buffers  Chains  A chain  On path
====================  ========  ========  ================  =======  =======  =======  ======  =======  =======
scan shift                 303         0                 3        6        0      312     275     1.13     1.12
register to register        33         0                 4        0        0       37      25     1.48     1.48
macro input                 66         2                 3        4        2       77      67     1.15     1.00
input port               1,733       186                 5        0        2    1,926   1,173     1.64     1.64
partition pin              351         1               158        0        0      510     413     1.23     1.23
total                    2,486       189               173       10        4    2,862   1,953     1.47
====================  ========  ========  ================  =======  =======  =======  ======  =======  =======

The top's chains at FF are given below, in ps and with the columns of the partition's:

====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
Class                 Chains  Slack min  Delay mean  Skew mean  < -50  -50 to -20  -20 to 0  0 to 10  10 to 20  >= 20  Pass  Spare
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
scan shift               275      +13.3       +54.1      +55.4     17          47        61      117        30      3   150    168
register to register      25      +13.4       +60.6      +90.5      0          13         9        0         1      2     3     15
macro input               67       +8.5       +55.8      +77.2      0           4        36       21         4      2    27     27
input port             1,173      +11.2       +68.7                32         937       167       16         5     16    37    754
partition pin            413      +18.8       +52.3      +96.5      0           5       178      146        73     11   230    327
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====

The top's port, repair and clock tree buffers are listed below:

======  ===================  =======================  ==========  ========  =======  ========  ================  =======  =======  =====
Family  Class                Prefix                   4_1_global  4_2_scan  4_place  5_1_tree  6_1_global_route  6_4_eco  Buffers  Loads
======  ===================  =======================  ==========  ========  =======  ========  ================  =======  =======  =====
port    port isolation       ``input``                     1,117         0        0         0                 0        0    1,117    1.0
port    port isolation       ``output``                      458         0        0         0                 0        0      458    1.0
port    port isolation       ``scan_port_buffer_``             0         0       72         0                 0        0       72    1.0
repair  placement tree       ``place``                       512         0        0         0                 0        0      512    8.6
repair  placement single     ``place``                       132         0        0         0                 0        0      132    6.0
repair  slew or capacitance  ``load_slew``                     0         0       32         0                13        2       47   29.6
repair  long wire            ``wire``                         32         0       30         0                92        6      160    8.8
repair  fanout               ``scan_enable_buffer_``           0         3        0         0                 0        0        3   15.3
clock   clock tree           ``clkbuf``                        0         0        0       248                 0        0      248   11.6
clock   clock tree           ``clkdly``                        0         0        0       123                 0        0      123    1.0
clock   clock tree           ``clkload``                       0         0        0       138                 0        0      138    0.0
======  ===================  =======================  ==========  ========  =======  ========  ================  =======  =======  =====

4. Reading
==========

Macro inputs carry 3,633 of the partition's 5,812 hold buffers, 4.7 a chain. The bank macros'
clock arrives 57.5 ps after the launching register's on average, and their typical view asks
50 ps of hold, so 476 of the 776 chains would miss hold by more than 50 ps without their buffers.

Most scan shift and register chains of the partition were not needed on the routed layout: 593 of
834 scan shift chains and 63 of 76 register chains would pass without their buffers, 350 of them
by less than 10 ps. They were inserted at the clock tree stage on placement parasitics with a
margin of 15 ps. The partition's input ports need their chains, but all except one by less than
20 ps, and 503 of those 776 buffers are spare.

At the top, the frame-store and AXI4-Lite inputs hold 1,926 of the 2,862 hold buffers, mostly
``HB4xp67``. 937 of their 1,173 chains need 20 to 50 ps. 115 chains, on the AXI4-Lite inputs,
bind in shift, where those inputs count from ``clk``. 230 of the 413 chains from partition outputs
would pass without their buffers, and so would 60 of the 158 buffers that global routing added
on those paths.

In all, 848 of the partition's 1,961 chains (910 buffers) and 447 of the top's 1,953 (453 buffers)
would pass hold at FF without their buffers, and 2,710 and 1,291 buffers are spare on the worst
paths. The top's slew session at SS (``6_4_eco``) added 6 ``wire`` and 2 ``load_slew`` buffers,
which its report counts as "hold buffers added 8".

5. Not checked
==============

The estimate takes off the buffers' cell delays only. The wires to and from them, which a route
without them would shorten, stay in. No buffer was removed and no layout was timed without one.
Hold at SS and TT was not estimated. The hold ECO repairs to 8 ps beyond the SDC in the
partition, since flat timing reads hold inside it 4 to 6 ps worse than the partition alone, and to
5 ps at the top, so a chain that passes here by less than that would still be repaired by the
flow. Chains in series on one path are estimated one at a time, each with the others in place.
