.. ============================================================================
.. r01_partition_place.rst : first placement of the partition
.. ============================================================================

==================================
R01 Partition Through Placement
==================================

The first full-size run of ``ref_partition`` went from the RTL through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement (``make
ref_partition-place THREADS=4``). Timing is at SS with the SDC's 5% OCV, the 10% macro derate and
30 ps of setup uncertainty, with ideal clocks.

.. image:: ref_partition_place.png

The picture shows the lanes in red, the lane gather in orange, the bank logic in blue, the write
crossbar in green, the input registers in purple and the output registers in magenta. The lanes
fill the middle band and the east zone and reach into the pin channels of banks 2 and 3.

Cause and fix
=============

The first synthesis put 39% of the cells in SLVT, because the kit gives every threshold flavour the
same area and ABC's area recovery then keeps the fastest cell. The synthesis now maps against
Liberty copies that price SLVT cells 1.3 times higher, which gave 14.4%.

The first shift-mode check found 7,318 unconstrained endpoints. OpenSTA passes no clock edge
through an ICG whose SE is held at 1, because the kit's arc carries an enable condition. The
run-time platform now drops that condition in its copies of the sequential views, and the shift
check is clean.

The resizer skipped ``scan_en`` (3,760 loads, 92 ns slew) because the net is under case analysis.
The place stage lifts the case for ``repair_design`` and sets it back for the reports.

Figures
=======

The figures before and after the fixes are listed below.

=============================  ===========  ===========
Item                           First try    This run
=============================  ===========  ===========
Cells after synthesis          32,530       30,778
SLVT share after synthesis     39%          14.4%
Cells after placement          n/a          30,984
SLVT share after placement     n/a          12.7%
Utilization                    n/a          50.3%
Setup WNS / TNS (ps)           n/a          +158.7 / 0
Hold WNS (ps), ideal clock     n/a          -6.8
Global route overflow (trial)  n/a          0
Shift-mode unconstrained       7,318        0
=============================  ===========  ===========

The worst setup path runs from the gather register ``u_gather/g_lane[2].values_q[7]`` to the
first sort stage ``g_lane[2].u_lane/u_sort.stage1[16]`` (arrival 781 ps of 940 ps). Two
compare-select nets with fanouts of 20 and 21 take about 300 ps of it with their buffers.

The cell count is 28% above the 24,000 estimate, while the cell area (about 3,630 um\ :sup:`2`)
matches the plan's 3,600 um\ :sup:`2`. The difference comes from the inverter that every
``DFFHQN`` flop needs on its output, since ASAP7 has no scan flop with a true output.

Not checked in this run: clock tree, hold repair, routing and parasitics.
