.. ============================================================================
.. r13_partition_rtl.rst : partition rebuilt on the shared lane valid
.. ============================================================================

===========================================
R13 Partition on the Shared Lane Valid
===========================================

Sign-off of R09 left the partition open on its RTL comparison: 394 of 3,727 registers had next
states that differed from the RTL, because synthesis had merged the lanes' equal valid registers
(``read_valid``, ``gather_valid``, ``lane_valid``) and everything downstream of the merged copies
lost its partner. With four lanes every lane is busy in the same cycles, and each copy drove one
clock gate and one register, so the copies served no timing purpose. Commit e8c2a44 keeps one
register at four lanes (one a lane at three), stops registering the always-zero low bits of
``read_base`` and ``gather_base``, and arms the RTL assertions of ``ref_bank`` and
``tile_control`` at the first reset.

The partition was rebuilt from synthesis with ``make ref_partition-gds ref_partition-views
THREADS=8`` (RTL of e8c2a44, ECO script of 3f9ac70), and signed off with

.. code-block:: sh

    signoff run signoff/ref_partition.toml -j 6 --record

at commit 988165a with the pending row of the RTL comparison removed: 25 minutes beside the top's
ECO runs.

.. image:: ref_partition_route.png

Stages
======

=================  ========  =========================================================
Stage              Time      Result
=================  ========  =========================================================
synthesis          2 min     30,883 cells (R09: 30,778), SLVT 14.5%
floorplan to CTS   6 min
global route       4 min     0 overflow
detailed route     53 min    0 violations
hold ECO           42 min    2 rounds, 18 endpoints under 8 ps at FF before, 0 after
final, GDS, views  5 min     views at SS / TT / FF, one corner a session
=================  ========  =========================================================

The ECO stage printed ``Error: eco.tcl, 313`` in its summary, after its database was saved, and
still passed: the script had been edited while the stage ran. Commit 988165a makes a stage fail
on such a line.

Sign-off
========

``SIGNOFF PASS ref_partition: 28 passed``; frozen, antenna, rebuilt, levels, faults and record
have nothing to judge. Slack in ps, the other figures as given:

======================  ========================  =============================
Item                    R09                       R13
======================  ========================  =============================
RTL registers           394 differ                pass (3,629 of 3,722 proved)
Setup WNS SS / TT / FF  +121.2 / +294.2 / +350.6  +62.7 / +276.1 / +332.0
Hold WNS SS / TT / FF   +17.1 / +13.9 / +8.0      +14.1 / +11.4 / +8.3
Port skew SS / TT / FF  31.9 / 23.6 / 19.8        49.5 / 38.6 / 33.6 (limit 50)
Clock slew at TT        39.1                      49.5 (limit 60)
Slew at SS              within 0.32 ns            0.282 ns worst
Static drop VDD / VSS   0.331% / 0.312%           0.390% / 0.320% (limit 0.75%)
Power at TT             22.44 mW                  22.38 mW
DRC, LVS                0 markers, 7 of 7         0 markers, 7 of 7
Gate-level simulation   pass                      18 of 18, four start states
Mutants, all / control  96.7% / 90%               96.7% / 90%
======================  ========================  =============================

Power, drop and slack are estimates, since they rest on the macros' typical-only views.

What is left
============

- The RTL comparison proves 3,629 of 3,722 registers. The remaining 93 compare points, the lanes'
  ``out_result`` and ``sum_total`` bits, rest on 20,000 random cycles, which sign-off accepts and
  notes as not a full proof.
- Setup at SS fell from +121.2 to +62.7 ps. The worst path runs from the lane gather register
  (``u_gather/g_lane[1].values_q[4]``) to the sort network's first stage. It was not read further
  in this run. Port skew at SS rose to 49.5 ps, 0.5 ps under its limit.
- The mutant draw keeps the three survivors of R09 (``tile_control`` cycle bit 5 and idle reads,
  the input valid's reset). ``make mutant-proofs`` proves that none of them changes an output of
  the block.
