.. ============================================================================
.. r21_eco1_trials.rst : ECO 1 trials on release 1.2's routed top
.. ============================================================================

============================================
R21 ECO 1 Trials on Release 1.2's Routed Top
============================================

ECO 1 stops the counting of region 15 and raises the ``ID`` revision to 0x02 (specification,
section 10). R21 is a set of three trials of the ECO's stages on the routed top of release 1.2. The
base databases are R20's, copied from its build folder (commit 0b5f890). The stages are those of
``eco/eco.mk``: ``eco1-src`` (patch), ``eco1-synth`` (reference), ``eco1-edit`` (gates, placement
and route), the base's hold ECO sessions at func FF, func SS and shift FF, fill, a timing report for
each mode and corner, GDS, pictures and views. The last trial ran on commit 4a7c377, and its
database was then signed off with ``signoff/ref_builder_eco1.toml`` and taken through every own
check. This is a trial on a copied base, not the release run of ECO 1, which is one clean
``make signoff`` from an empty build folder and has not yet run.

1. The change in gates
======================

The RTL change is two lines (``eco/eco1.patch``). The histogram writes an update only when the
region in stage C is not 15 (``d_valid <= c_valid & c_counted``), so a region-15 update still reads
the macro and stays in flight like any other, and the swap and window reads keep release 1.2's
timing. The ID constant's bits 15:8 go from 0x01 to 0x02.

The flops give only QN, so the edit builds each function from the registers' inverted outputs.
Every cell is found from register names by query, and a query that matches no instance or several
stops the stage. The first run of the edit stopped there, since the database escapes a bus index's
brackets (``c_index\[6\]``); the query now compares names without the escapes. The ECO's cells, as
placed in the last trial, are listed below.

=======================  ======================  ==================  =============================
Cell                     Master                  Place (um)          Function
=======================  ======================  ==================  =============================
``eco1_region_counted``  OR4x1_ASAP7_75t_R       96.50, 345.87       c_index[9:6] != 15, from QN
``eco1_valid_counted``   AND2x2_ASAP7_75t_R      95.20, 347.76       D of u_histogram/d_valid
``eco1_address_zero_0``  AND4x1_ASAP7_75t_R      99.20, 365.04       read_address[3:0] == 0
``eco1_address_zero_1``  AND4x1_ASAP7_75t_R      112.97, 363.96      read_address[7:4] == 0
``eco1_address_zero_2``  AND3x1_ASAP7_75t_R      111.40, 365.04      read_address[10:8] == 0
``eco1_identity``        AND3x1_ASAP7_75t_R      111.24, 365.31      read_address == 0
``eco1_held``            INVx1_ASAP7_75t_R       94.66, 369.09       read_address_held
``eco1_forward_write``   INVx1_ASAP7_75t_R       97.79, 366.12       forward_write
``eco1_port_free``       OR2x2_ASAP7_75t_R       97.96, 366.12       ~forward_busy | forward_write
``eco1_id_read``         AND4x1_ASAP7_75t_R      97.15, 367.20       the local ID read
``eco1_id_read_n``       INVx1_ASAP7_75t_R       97.52, 367.20       its complement
``eco1_rdata8``          AND2x2_ASAP7_75t_R      131.76, 366.39      D of s_axi_rdata[8]
``eco1_rdata9``          OR2x2_ASAP7_75t_R       127.22, 367.47      D of s_axi_rdata[9]
=======================  ======================  ==================  =============================

``s_axi_rdata[8]`` takes its old D input AND NOT id_read, and ``s_axi_rdata[9]`` its old D input OR
id_read, where id_read = read_address_held & ~s_axi_rvalid & (~forward_busy | forward_write) &
(read_address == 0) is the local ID read of ``axi_lite_slave``. ``u_histogram/d_valid`` takes its old
D input AND (c_index[9:6] != 15). The partition, its copies and their views are not touched.

2. Trial 1: names shared by a cell and a net
============================================

The edit placed the 13 cells with a largest move of 8.5 um from their fan-in's mean, and the route
of the 35 touched nets ended with no violation after 25 minutes (the router's first pass covers the
whole die). The three hold ECO sessions found nothing to repair. The sign-off's frozen check could
not read the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\eco1_address_zero_0' because a signal with the same name was already created

Cells and nets share one name space in Verilog, and the edit had named each new net after its cell.
New nets are now named ``eco1_*_net``. The trial also showed two faults of the gate choice, which
the next trial corrected:

- ``NAND4xp25`` is on the platform's list of cells not to use (``*xp*``). The pending-read gate is
  now an ``AND4x1``, followed by the inverter that gives its complement.
- The setup WNS at SS in func fell from +46.7 ps (R20's flow figure) to +41.0 ps, on the top's
  worst path, ``u_axi/forward_write`` to ``u_registers/response_data[9]``. The inverter on
  ``forward_write`` adds 0.8 fF to the register's QN net (6.0 to 6.8 fF, 94.7 to 98.5 ps), and the
  slew to the next buffer rises from 70.0 to 77.3 ps. No other source of that register's value is
  off the path, so the loss stays. The inverter sits 1.8 um from the register.

3. Trial 2: new nets left unrouted
==================================

With the names and the gate fixed, the route again ended with no violation (24 minutes). The first
hold session repaired one endpoint that the new route had moved under the 5 ps margin, the read
enable of ``u_histogram/u_copy0_macro2``, with one buffer and a route of 22 minutes. The timing
report first read the constraints before the parasitics, so the port delays took a reference
register chosen without wires, and shift mode at FF showed a hold miss of -7.4 ps on
``s_axi_aresetn`` that the hold session did not see. Read after the parasitics, as every other
stage reads them, the report matched the hold sessions.

The sign-off then failed its parasitics check, and flat timing failed the same way:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 162 s
           fail SS: 13 of 19952 loaded nets have no or partial parasitics (unrouted or open?):
                    eco1_d_valid_next_net, eco1_counted_net, eco1_address_zero_0_net, ...
   FLAT TIMING FAIL: 13 driven nets lack parasitics (limit 5)

The 13 new nets had no wire. The edit had called ``global_route -start_incremental`` after it made
the cells and nets, so the global router was never told of the new nets and gave them no guides,
and the detailed router routed the 22 old nets and reported no violation. The edit now starts the
incremental global route before its first change, as the hold ECO does, and the route stage checks
that every touched net has its wire. On trial 2's edited database that check names all 13 nets, so
it fails on the input that it exists for. The rest of trial 2's sign-off passed as far as it ran:
frozen 6 of 6, equiv 6 of 6, structure, slack 36 of 36 (on wires that lacked 13 nets), placement,
grid, crossings, coverage and bench.

4. Trial 3
==========

The third trial ran the stages of commit 4a7c377. The edit and its route took 25 minutes (on 8
threads) and ended with no violation, and every touched net had its wire. None of the three hold
sessions found an endpoint under the 5 ps margin, so none of them routed. The report sessions read:

.. code-block:: text

   func  ss  setup WNS     44.4  TNS      0.0  hold WNS    7.1  TNS      0.0  met
   func  tt  setup WNS    222.9  TNS      0.0  hold WNS    4.5  TNS      0.0  met
   func  ff  setup WNS    285.7  TNS      0.0  hold WNS    5.0  TNS      0.0  met
   shift ss  setup WNS   4363.0  TNS      0.0  hold WNS    7.1  TNS      0.0  met
   shift tt  setup WNS   4475.7  TNS      0.0  hold WNS    4.5  TNS      0.0  met
   shift ff  setup WNS   4539.4  TNS      0.0  hold WNS    5.0  TNS      0.0  met

The three changed registers keep wide margins. Through the new cells, hold at FF holds by at least
48.6 ps (``u_histogram/d_valid``) and setup at SS by at least 208.8 ps (``s_axi_rdata[9]``, in the
``aclk`` domain). The top's worst path at SS is the one that trial 1 read, now 3.0 ps short of
R20's at the sign-off.

The sign-off of ``signoff/ref_builder_eco1.toml`` passed 30 checks and failed ``record``, since
``runs/signoff.csv`` had no row for the configuration. A second run with ``--record`` wrote the rows
and gave ``SIGNOFF PASS ref_builder_eco1: 30 passed; not applicable: antenna, rebuilt,
faults, record``. The ``frozen`` check found no change of ports, pins, pin order, outline, clock
tree or placement, and gave the figures below against the ECO's own targets.

==================  =======  ======
Figure              Trial 3  Target
==================  =======  ======
``cells_added``     13       25
``cells_removed``   0        0
``cells_resized``   0        0
``cells_moved``     0        0
``nets_rerouted``   36       59
==================  =======  ======

The other checks of the ECO's configuration ran on the patched sources and the ECO's layout:
``equiv`` against the patched top resynthesized (6 of 6), ``rtl`` (6 of 6), ``gatesim`` (20 of 20),
the bench with its run ``test=eco1`` (13 of 13), coverage (99.6% of lines, 99.1% of branches) and
mutants (93.3% of all, 95% in control logic). The three survivors are those of release 1.2, in
files that the patch leaves as they are, with proofs in ``make mutant-proofs``. DRC found no
marker beyond the stock classes, and LVS passed 7 of 7. The sign-off's figures are compared with
R20's below (ps unless given).

==================================  =====================  =====================
Figure                              R20 (release 1.2)      R21 trial 3 (ECO 1)
==================================  =====================  =====================
Setup WNS func SS / TT / FF         +47.4 / +222.2 /       +44.4 / +222.9 /
                                    +285.8                 +285.7
Setup WNS shift SS / TT / FF        +4363.0 / +4475.7 /    +4363.0 / +4475.7 /
                                    +4539.5                +4539.4
Hold WNS, both modes, SS / TT / FF  +7.2 / +4.6 / +5.0     +7.1 / +4.5 / +5.0
Port skew, clk, SS / TT / FF        23.0 / 23.4 / 28.7     23.0 / 23.5 / 28.7
Clock slew at TT                    43.9                   43.9
Drop VDD / VSS, stream window       1.62% / 1.61%          1.62% / 1.61%
Power at TT, stream window (mW)     165.09                 165.08
DRC markers, LVS                    0, 7 of 7              0, 7 of 7
==================================  =====================  =====================

Power and drop are estimates, since they rest on the macros' typical-only views. Every own check
ran on the ECO's top as ``make signoff`` runs it, and passed:

- flat timing with the four partition copies: setup +0.5 ps in func at SS (R20: +0.4, the same
  ``scan_in[28]`` path into partition 3), hold +7.1 ps at SS and +5.0 ps at FF, and paths across a
  level hold by at least +17.7 ps;
- level skew: the copies' means lie 7.1 to 9.3 ps before the top's at SS, as in R20;
- throughput and L: 4 positions a cycle a lane and 17 cycles on the patched RTL, the patched top
  resynthesized and the ECO's final netlist;
- instance count: 173,857 placed instances without fill (R20: 173,844);
- the floorplan check on the ECO's routed and filled database, the scan shift simulation through
  all four chains of the top (chains as the base listed them), the four-state simulation on the
  patched RTL, the SLVT share (7.8%) and the withdrawn-macro check;
- pin order and the abstract's pins equal the base top's.

CI ran at commit 4a7c377 in a fresh clone with an empty ``HOME``: 20 of 20 steps passed, among them
the patch step and its stale-patch case, the patched model's tests and the ECO configuration's
``lock,design,bench``. Its steps took 28 minutes together, beside the sign-off run with ``--record``.

5. Hand-off, and what has not run
=================================

The hand-off was written from the trial's top once, as ``make signoff`` writes it
(``HANDOFF_TOP=build/eco1``): 13 files read back in 293 seconds, and the withdrawn-macro check
passed with the hand-off among its 23 inputs. ``make signoff`` itself was started on the trial's
build folder, passed its first three steps (every stage up to date) and was stopped while the
partition's sign-off ran, so the run as a whole has not been tried.

The release run of ECO 1 has not run: one ``make signoff RECORD=1`` from an empty build folder,
which builds the base, the ECO and the hand-off views from the ECO's top. Its time is estimated
from the stages' times here and in R20, not measured. The ECO's stages took 34 minutes on 8
threads here (edit and route 25, hold sessions 4, fill and timing 2, GDS and pictures 1, views 2),
and about 30 are expected on 12. The base top's GDS and views are written beside the ECO, and the
base top's own sign-off (27 minutes in R20) leaves the run, so about 335 minutes are expected
against R20's 309.
