.. ============================================================================
.. r04_partition_route.rst : clock tree and routing of the partition
.. ============================================================================

==================================
R04 Partition Clock Tree and Route
==================================

``ref_partition`` was taken from the placed database of R01 through the clock tree, global and
detailed routing, fill and GDS (``make`` stages ``5_cts`` to ``6_final`` at 8 threads). The slack
figures are the flow's own timing at SS and FF with its extracted parasitics. The sign-off run on
this database is recorded separately once it has finished.

Cause and fix
=============

After the tree, hold missed by 71 ps at both corners, mostly on the paths into the macros. The
macros' clock pins sat about 450 ps into the tree against 180 to 400 ps at the flops::

    source latency u_crossbar/g_bank[5].data_q[43]/CLK   322.6
    target latency u_bank5/u_tile1.u_macro/clk          -454.4
    hold skew                                           -148.2

Hold repair after the tree added 7,637 buffers (590 um2) and closed hold at both corners. The cell
count rose from 30,984 to 38,413, and utilization from 50.3% to 54%. Setup lost 40 ps from
placement to global route and gained 26 ps back after detailed routing.

Figures
=======

The figures by stage are listed below.

=========================  ===========  ===========  ===========  ===========
Stage                      Setup SS     Hold SS      Setup FF     Hold FF
=========================  ===========  ===========  ===========  ===========
After the tree             +137.5       -71.2        +318.7       -70.5
After hold repair          +142.6       +22.0        +318.6       +11.2
Global route, repaired     +97.4        +22.1        +322.6       +10.1
Routed                     +123.3       +16.0        +348.4       +4.6
=========================  ===========  ===========  ===========  ===========

Global route had no overflow (M2 43.7%, M4 28.4% used). Detailed routing ended with 0
violations, 230,980 um of wire and 317,226 vias, and the antenna check found none. The routed
netlist has 38,413 cells with an SLVT share of 11.1%.

The hold margin of 4.6 ps at FF is below the 4 to 6 ps by which hold inside a block reads worse in
flat timing, so it needs more margin before the top is timed flat. The macro clock latency is
the cause, and detaching the macros' clock pins from the tree's balancing is the next change.
