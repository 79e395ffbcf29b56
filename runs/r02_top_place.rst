.. ============================================================================
.. r02_top_place.rst : first placement of the top level
.. ============================================================================

=================================
R02 Top Level Through Placement
=================================

The top ``ref_builder`` was synthesized with the partition as a box and placed with four copies of
the partition's placed abstract and timing model (``make ref_builder-place THREADS=4``). Timing is
at SS with ideal clocks, the SDC's derates and the partition's timing model, so paths inside the
partitions are not in these figures.

.. image:: ref_builder_place.png

The west column holds the input registers and the beat check (purple), the east column the output
registers and the noise maximum (magenta), and the north strip the eight register files with the
histogram (blue) and the AXI4-Lite slave (green). The 6.72 um channels between the partitions
(hatched) hold no cells.

Cause and fix
=============

The first placement missed by 85.4 ps on one endpoint. The path ran from the single reset register
in the south-west corner up the west column, across the north strip and down into the east column,
to ``u_output/det_valid``, with 600 ps in wire and buffers::

    reset_n$_DFF_P_/QN          77.3
    u_output/wire2528/Y        641.3
    u_output/_5606_/Y (AND5)   959.3
    u_output/det_valid/D       991.8   slack -85.4

The east column now registers ``rst_n`` from the pin itself, on the same edge as the top's reset
register, so no reset net crosses the die and the behaviour is unchanged. The model comparison and
the four-state reset run passed on the changed RTL.

Figures
=======

The figures before and after the fix are listed below.

===============================  ============  ============
Item                             First try     This run
===============================  ============  ============
Cells after synthesis            12,641        12,381
SLVT share after synthesis       n/a           11.7%
Setup WNS (ps)                   -85.4         +44.8
Setup TNS (ps)                   -85.4         0
Hold WNS (ps), ideal clock       -9.7          -9.7
Utilization, west column         8.5%          8.5%
Utilization, east column         9.1%          9.1%
Utilization, north strip         13.8%         13.8%
===============================  ============  ============

The worst path now ends at the ``det_valid`` port. Not checked in this run: clock tree, routing,
flat timing through the partitions and the power grid's drop.
