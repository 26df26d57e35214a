.. ==========================================================================
.. release_1_1.rst
.. Release run of release 1.1
.. ==========================================================================

================================
Release run of release 1.1
================================

1. Run
======

Release 1.1 is commit ``b097630``. From a fresh clone of that commit, with
an empty build folder, ``make signoff`` and then
``make handoff check-handoff`` ran to the end, with THREADS=10 (sign-off
jobs and simulations) and the layout thread counts that the make files pin
(6 for the tile, 4 for the top). Nothing else ran on the machine meanwhile.
The run started at 00:13 UTC and ended at 01:56 UTC on 2026-12-25,
102 min in all. The log's verdict lines are in
``runs/release_1_1_excerpt.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Wall time
     - Result
   * - signoff-tile
     - 1,449 s
     - Tile from synthesis to GDS and views, then
       ``SIGNOFF PASS mxu_tile: 27 passed``
   * - check-tile
     - 12 s
     - Floorplan and scan check pass (pins within the west 52 um of the
       edge, 4 chains, 4,173 of 4,173 scan flops), SLVT 4.61%, scan shift,
       reset check, clock 5.0 ps SS and 3.7 ps FF from the mean
   * - signoff-top
     - 3,774 s
     - Top from synthesis to GDS, then ``SIGNOFF PASS mxu_top: 29 passed`` (DRC included)
   * - check-top
     - 83 s
     - SLVT 12.27%, channels 11.934 um (limit 12 um), clock 20.2 ps SS and
       15.3 ps FF from the mean, flat timing func SS setup +18.1 ps and FF
       hold +10.1 ps, shift SS setup +749.9 ps, scan shift of 16 chains
       (42,213 of 42,213 flops), reset check with 8 credits granted
   * - handoff, check-handoff
     - 815 s
     - Manifest of 30 files at ``b097630``; every read-back step passes
       (22 reports, ``check-handoff: PASS``), the constraints within 2.2 ps
       of sign-off (tolerance 5 ps)

The lock check reported not applicable in the clone, since the clone has no
locked copy beside it; the limits are the project's copy, which the goals
check read.

2. Figures
==========

The final DEFs of the tile and of the top have the same SHA-256 as those of
the layouts whose whole sign-off runs recorded ``runs/signoff.csv``
(tile ``c49c351c...``, top ``57fd5e17...``), and the record check compared this run's
figures with that file. Sign-off figures: setup +55.8 ps (tile) and +19.9 ps
(top) at SS, hold +10.4 ps and +8.9 ps at FF, IR 0.31% (tile) and 1.14%
(top), 127.57 MACs per cycle, row latency 14 cycles, power 91.0 mW on the
sustained workload (75.1 mW of it the macros' typical-only models), die
areas 5,056 and 85,372 um2, 18,268 and 40,592 placed cells without fill and
taps. Coverage at the top is 100% of lines and branches, and the mutant
checks caught 30 of 30 and 19 of 20 control mutants at the top and 27 of 30
and 19 of 20 at the tile. DRC at the top ran on the windows that the command
draws.

3. Not run
==========

The continuous-integration script ran on commit ``35e3889`` in a fresh clone
with an empty HOME (12 passed, 0 failed, 1,320 s); the commits after it
change documents, the sign-off record and the pending list only. No other
check was skipped.
