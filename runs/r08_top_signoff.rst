.. ============================================================================
.. r08_top_signoff.rst : first sign-off run of the routed top level
.. ============================================================================

==============================
R08 Top Level Sign-off
==============================

The top of R07 was routed in the trial folder with the scripts of commit ad69ea3 (global route with
the kit's hold cells and without hold repair between ``aclk`` and ``clk`` in the two-corner
session, 20 extra congestion iterations, 0 overflow; detailed route in 42 minutes on 8 threads,
0 violations; fill, SPEF and GDS), copied to ``build/ref_builder`` and judged by

.. code-block:: sh

    signoff run signoff/ref_builder.toml -j 6 --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
    signoff run signoff/ref_builder.toml -j 4 --only drc,lvs

The bench, coverage and mutant checks were left out, since CI runs them on the same RTL, and the
goals check then had no bench figure to read. The partition inside is that of R06.

.. image:: ref_builder_route.png

Results
=======

===========  =======  ==========================================================================
Check        Result   Figures and misses
===========  =======  ==========================================================================
lock         pass
design       pass
size         pass     12,381 cells synthesized
equiv        pass
rtl          pass     compared with scan_en = 0
structure    fail     28 [[allow]] entries for unread inputs match nothing: hold cells now hang
                      on those AXI inputs
crossings    pass
placement    pass     16,324 placed cells of the top's own
macros       pass
grid         pass
routing      pass
antenna      n/a      the kit has no antenna rules
power        pass     106.7 mW at TT, of which 99.4 mW macros and partitions (estimate)
ir           pass     0.92% (6.4 mV) against 2.25% (estimate)
corners      pass
parasitics   pass
slack        fail     setup +32.5 ps (func SS), +5.47 ns (shift SS); hold -26.0 / -12.5 / -10.6 ps
                      in func at SS / TT / FF and -116 / -97 / -81 ps in shift; output hold
                      -11 to -19 ps on 25 to 135 of 494 ports
clocks       fail     port skew 98.5 / 68.0 / 50.4 ps at SS / TT / FF against 50 ps; clock
                      latency 533 ps, skew 199 ps, slew 43 ps
electrical   fail     slew over 0.32 ns on 65 pins at SS; 69 ports without a buffer
sdc          pass
constrained  pass
exceptions   pass
levels       fail     the partition's R06 run fails
goals        error    no bench figures in a run without the bench
lvs          pass     7 of 7
drc          pass     3 of 3 items, 55 minutes
===========  =======  ==========================================================================

Diagnosis
=========

- Port skew and output hold: signoff's extraction puts the east column's registers about 100 ps
  ahead of the mean at SS (344 ps against 442 ps), where the flow's estimate had them 24 ps ahead.
  The channel's 260 um wire routes on M4 and M6, faster than the M5 resistance that the clock
  estimate takes. The branches are to be balanced again at global route, on routed parasitics.
- Shift-mode hold on the AXI inputs: in ``shift`` the inputs count from ``clk``'s mean and their
  registers sit behind the divider's gate. The two hold sessions after the tree repaired ``func``
  only through the scan enable left free, not the shift mode's port budgets.
- Ports without a buffer and slew: the top had no port buffers and no repair after routing. A trial
  that buffered every port at the clock-tree stage (1,135 input and 494 output buffers, setup
  +63.4 ps after repair at placement) read -1,817 ps at SS after global route, whose congestion
  iterations detoured the crowded west column. It was taken out again. The ports need buffers
  placed at their pins ahead of global placement instead.

Flat timing
===========

``make flat-timing`` (commit f28e0eb, 27 minutes with two sessions of one thread side by side)
timed the routed top of this run and the partition of R06 flat in OpenSTA, one corner a session,
each copy with its SPEF. Slack is in ps. The hold figures of all paths include the ports, whose
budgets here count from a mean that includes the partitions' registers.

======  ======  =========  ========  ===================  =========  ========
Mode    Corner  Setup WNS  Hold WNS  Hold failing         Reg setup  Reg hold
======  ======  =========  ========  ===================  =========  ========
func    SS      +24.5      -119.4    423                  +32.5      +8.1
func    FF      +240.9     -66.0     1,167                +401.3     -26.5
shift   SS      +5,279     -119.1    438                  +9,033     +8.1
shift   FF      +5,482     -66.0     1,220                +9,401     -26.5
======  ======  =========  ========  ===================  =========  ========

Between registers, 736 hold misses at FF run from the top's input registers
(``u_input/beat_data``) into the partitions' input registers, and one in each copy from the
crossbar into a bank (the partition's own -0.39 ps miss, read 4 to 6 ps worse flat). Flat
insertion delay (late arrival) puts the partitions' flops at 362 to 378 ps at FF and 604 to 642 ps
at SS, against 298 and 474 ps at the top's flops. The partition's timing view gives 133 ps (FF)
and 227 ps (SS) of insertion, which the top's balance used. The view is written with an ideal
driver on ``clk``, while in the block the top's buffer drives the partition's long wire from its
clock pin at the south-west corner to the root of its tree. The top's sign-off reads the partition
through the view and sees 4 hold misses at FF; flat timing sees 740. The fix is a buffer at the
partition's clock pin, so that its insertion no longer depends on the driver, and a balance that
checks itself against flat timing.
