.. ============================================================================
.. census_r20.rst : hold, port and repair buffers of release 1.2
.. ============================================================================

======================================
Buffer Census of the R20 Release Build
======================================

The routed block of the release run R20 (commit 0b5f890) holds 1,664 hold buffers in each
partition copy and 3,157 at the top, 9,813 in all (R16: 26,110), besides 1,631 port and repair
buffers in a copy and 2,487 at the top (R16: 2,163 and 2,501). The partition's figures are those
of one copy.

``make buffer-census`` ran as a step of R20's ``make signoff``, on its routed databases, in 251 s
on 4 threads. Its method is that of ``runs/census_r16.rst``, section 1. Sections 2 and 3 below are
its summary (``build/census/summary.rst``) as the step wrote it, copied unchanged; the per-buffer
tables stay in the build folder.

1. Against R16 and R18
======================

=========================  =======  =======  =======
Hold buffers               R16      R18      R20
=========================  =======  =======  =======
Partition, macro input     3,633    1,135    811
Partition, scan shift      1,264    520      527
Partition, register        139      57       52
Partition, input port      776      275      274
Partition, all             5,812    1,987    1,664
Top, macro input           77       70       97
Top, scan shift            312      311      375
Top, register              37       37       55
Top, input port            1,926    1,723    2,182
Top, partition pin         510      493      448
Top, all                   2,862    2,634    3,157
Block                      26,110   10,582   9,813
=========================  =======  =======  =======

R16's figures come from ``runs/census_r16.rst`` and R18's from the same step of that run. The
partition's fell with the tree stage's margin of 10 ps in place of 15, the kit's hold cells, and a
BUFx12 at each bank macro's clock (``runs/r17_recovery_trials.rst``); the block is under the target
of 12,900. The top's input-port buffers rose by 459 against R18; its hold stage's func session at FF
put in 488 more than R18's (``5_2_hold``: 1,946 against 1,458), at 1.81 buffers a chain against
1.48. The top's tree stage changed between the two runs (lone flops and nets over 50 um split,
``runs/r20_release.rst``, section 1), and the partition's views changed with its own tree stage.
Which of the two moved the input ports' hold need was not read.

Without their chains, 381 of the partition's 1,446 chains and 593 of the top's 2,014 would pass
hold at FF (sections 2 and 3, column Pass). As in R16, the estimate takes off the buffers' cell
delays only, no buffer was removed and no layout was timed without one, and hold at SS and TT
was not estimated.

2. Partition
============

``ref_partition``, one copy.

Hold buffers by the class of path they fix and the stage that inserted them, with their chains and the mean buffers a chain and on its worst path:

====================  =====  ================  =======  =======  ======  =======  =======
Class                 5_cts  6_1_global_route  6_3_eco  Buffers  Chains  A chain  On path
====================  =====  ================  =======  =======  ======  =======  =======
scan shift              488                25       14      527     525     1.00     1.00
register to register     44                 2        6       52      52     1.00     1.00
macro input             792                12        7      811     595     1.36     1.31
input port              274                 0        0      274     274     1.00     1.00
total                 1,598                39       27    1,664   1,446     1.15
====================  =====  ================  =======  =======  ======  =======  =======

Hold chains at FF in the mode that binds each, in ps: the lower of the census and sign-off slack, the chain's delay and clock skew (capture less launch) on the worst path, the chains by their estimated slack without the chain, those that pass without it, and the spare buffers:

====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
Class                 Chains  Slack min  Delay mean  Skew mean  < -50  -50 to -20  -20 to 0  0 to 10  10 to 20  >= 20  Pass  Spare
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
scan shift               525      +10.3       +46.1      +33.6      0          57       183      261        24      0   285    287
register to register      52       +8.7       +35.4      +33.2      0           0         7       35         9      1    45     45
macro input              595       +9.0       +54.5      +32.7      0         271       284       22         4     14    40    226
input port               274      +30.7       +41.8                 0           0       263       11         0      0    11     10
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====

Port, repair and clock tree buffers by class and stage, with their mean loads:

======  ===================  =====================  ==========  =======  =====  =======  =====
Family  Class                Prefix                 4_1_global  4_place  5_cts  Buffers  Loads
======  ===================  =====================  ==========  =======  =====  =======  =====
port    port isolation       ``input``                       0        0    275      275    1.0
port    port isolation       ``output``                      0        0    113      113    1.0
repair  placement tree       ``place``                     136        0      0      136   19.7
repair  placement single     ``place``                     919        0      0      919    3.4
repair  slew or capacitance  ``load_slew``                   0        7      0        7    1.4
repair  long wire            ``wire``                        1        8      1       10    2.1
repair  fanout               ``scan_enable_leaf_``           0      157      0      157   23.9
repair  fanout               ``scan_enable_root_``           0       14      0       14   11.2
clock   clock tree           ``clkbuf``                      0        0    514      514    8.9
clock   clock tree           ``clkload``                     0        0    338      338    0.0
clock   clock tree           ``delaybuf``                    0        0     19       19    1.7
======  ===================  =====================  ==========  =======  =====  =======  =====

3. Top
======

``ref_builder``, timed with the partitions as views; hold buffers inside the copies are not
counted here.

Hold buffers by the class of path they fix and the stage that inserted them, with their chains and the mean buffers a chain and on its worst path:

====================  ========  ========  ================  =======  =======  =======  =======  ======  =======  =======
Class                 5_2_hold  5_4_hold  6_1_global_route  6_3_eco  6_4_eco  6_5_eco  Buffers  Chains  A chain  On path
====================  ========  ========  ================  =======  =======  =======  =======  ======  =======  =======
scan shift                 336         2                 7       29        1        0      375     291     1.29     1.28
register to register        45         0                 4        6        0        0       55      29     1.90     1.72
macro input                 70         2                16        6        0        3       97      73     1.33     1.00
input port               1,946       214                19        0        0        3    2,182   1,208     1.81     1.81
partition pin              262         0               186        0        0        0      448     413     1.08     1.08
total                    2,659       218               232       41        1        6    3,157   2,014     1.57
====================  ========  ========  ================  =======  =======  =======  =======  ======  =======  =======

Hold chains at FF in the mode that binds each, in ps: the lower of the census and sign-off slack, the chain's delay and clock skew (capture less launch) on the worst path, the chains by their estimated slack without the chain, those that pass without it, and the spare buffers:

====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
Class                 Chains  Slack min  Delay mean  Skew mean  < -50  -50 to -20  -20 to 0  0 to 10  10 to 20  >= 20  Pass  Spare
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====
scan shift               291       +5.7       +58.8      +62.5     56           3        67      155        10      0   165    182
register to register      29       +8.5       +70.8     +119.9     15           9         2        2         0      1     3      6
macro input               73       +7.1       +54.4      +70.4      0           2        39       22         6      4    32     32
input port             1,208       +7.0       +75.3                35       1,037        70       10        51      5    66  1,010
partition pin            413      +35.3       +45.8      +62.7      0           0        86      199        82     46   327    361
====================  ======  =========  ==========  =========  =====  ==========  ========  =======  ========  =====  ====  =====

Port, repair and clock tree buffers by class and stage, with their mean loads:

======  ===================  =======================  ==========  ========  =======  ========  ================  =======  =======  =====
Family  Class                Prefix                   4_1_global  4_2_scan  4_place  5_1_tree  6_1_global_route  6_4_eco  Buffers  Loads
======  ===================  =======================  ==========  ========  =======  ========  ================  =======  =======  =====
port    port isolation       ``input``                     1,117         0        0         0                 0        0    1,117    1.0
port    port isolation       ``output``                      458         0        0         0                 0        0      458    1.0
port    port isolation       ``scan_port_buffer_``             0         0       72         0                 0        0       72    1.0
repair  placement tree       ``place``                       517         0        0         0                 0        0      517    8.4
repair  placement single     ``place``                       124         0        0         0                 0        0      124    6.2
repair  slew or capacitance  ``load_slew``                     0         0       33         0                10        0       43   37.4
repair  long wire            ``wire``                         32         0       26         0                82       13      153    8.3
repair  fanout               ``scan_enable_buffer_``           0         3        0         0                 0        0        3   28.7
clock   clock tree           ``clkbuf``                        0         0        0       257                 0        0      257   11.2
clock   clock tree           ``clkdly``                        0         0        0       111                 0        0      111    1.0
clock   clock tree           ``clkload``                       0         0        0       129                 0        0      129    0.0
======  ===================  =======================  ==========  ========  =======  ========  ================  =======  =======  =====
