.. ============================================================================
.. index.rst : table of the implementation runs
.. ============================================================================

==========================
Reference Builder Runs
==========================

Each run below was made from the commit given, at SS with the SDC's derates. Slack figures before
the clock tree use ideal clocks. Figures that rest on the macros' typical-only views are
estimates.

=====  =============  ===========  =========  ========  =========  ========  =====  ==========  ==============
Run    Level          Stage        WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
=====  =============  ===========  =========  ========  =========  ========  =====  ==========  ==============
R01    ref_partition  placement    +158.7     0         -6.8       0         n/a    9,788       r01_partition_place.rst
=====  =============  ===========  =========  ========  =========  ========  =====  ==========  ==============
