.. ==========================================================================
.. release.rst
.. Release run of release 1.0
.. ==========================================================================

================================
Release run
================================

1. Run
======

Release 1.0 is commit ``e3a902c``. From a fresh clone of that commit, with
an empty build folder, ``make signoff`` and then
``make handoff check-handoff`` ran to the end, with THREADS=10 (sign-off
jobs and simulations) and the layout thread counts that the make files pin
(6 for the tile, 4 for the top). Nothing else ran on the machine meanwhile.
The run started at 17:06 UTC and ended at 18:44 UTC on 2026-12-24, 98 min
in all. The log's verdict lines are in ``runs/release_excerpt.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Wall time
     - Result
   * - signoff-tile
     - 1,394 s
     - Tile from synthesis to GDS and views, then
       ``SIGNOFF PASS mxu_tile: 27 passed``
   * - check-tile
     - 12 s
     - Floorplan and scan check pass (4 chains, 4,173 of 4,173 scan flops,
       each chain on ``clk`` only), SLVT 8.45%, scan shift, reset check
       with no unknown output after reset, clock 9.5 ps SS and 6.7 ps FF
       from the mean (limit 47.1 ps)
   * - signoff-top
     - 3,570 s
     - Top from synthesis to GDS, then ``SIGNOFF PASS mxu_top: 29
       passed`` (DRC included)
   * - check-top
     - 79 s
     - SLVT 13.36%, channels 9.990 um (limit 12 um), clock 23.6 ps SS and
       21.5 ps FF from the mean, flat timing func SS setup +7.3 ps and
       FF hold +9.2 ps, shift SS setup +686.8 ps and FF hold +9.2 ps, scan
       shift of 16 chains (42,213 of 42,213 flops), reset check with 8
       credits granted
   * - handoff, check-handoff
     - 817 s
     - Manifest of 30 files at ``e3a902c``; every read-back step passes
       (22 reports, ``check-handoff: PASS``)

The lock check reported not applicable in the clone, since the clone has no
locked copy beside it; the limits are the project's copy, which the goals
check read (die area, MACs per cycle and latency).

2. Figures
==========

The layouts are those signed off before: the final DEF of the tile and of
the top have the same SHA-256 as those of the run at ``ff41c3a``
(runs/clean_signoff.rst). Every sign-off figure of that run is repeated:
setup +58.8 ps (tile) and +15.7 ps (top) at SS, hold +8.4 ps at FF at both
levels, IR 0.25% (tile) and 1.18% (top), 127.57 MACs per cycle, row latency
14 cycles, power 92.3 mW on the sustained workload (76.1 mW of it the
macros' typical-only models), die areas 5,056 and 85,577 um2, 18,647 and
41,570 placed cells. Coverage at the top is 100% of lines and branches.

The one figure that changed is the top's mutant count, since the bench now
checks every ``link_in_credit`` pulse at its cycle: 30 of 30 mutants and 19
of 20 control mutants caught (29 of 30 before). The tile's own draw caught 27 of 30
and 19 of 20 control mutants, as before.

3. Hand-off read-back
=====================

``make check-handoff`` read back the views built in this run:

- Layout: the top's LEF has 529 signal pins equal to the netlist's 529
  ports, 428 on the west edge on M4 and 101 on the south edge on M5, with
  53 M9 shapes of VDD and 54 of VSS; the tile's LEF has 373 pins on the
  north edge on M3 and its supply pins on M6. The top's GDS holds the top
  cell and eight instances of the tile cell at the LEF outlines; only the
  tile's supply vias on its edge rails reach past its outline, by 45 nm
  below and 23 nm above.
- Liberty: each corner's view loads alone, and the link ports' arcs agree
  with the sign-off figures within 15% of the mean clock arrival plus
  10 ps (at SS, inputs differ by up to 55.6 ps against 63.2 ps, mostly the
  sign-off's 5% derate, which the views do not carry).
- Parasitics: every net of each level's netlist is annotated, except open
  outputs, which are listed.
- Constraints: each level's constraints of both modes at each corner, read
  with the netlist and the sign-off's parasitics and without the sign-off
  command's SDC helper, give the sign-off's worst setup and hold slack and
  its reference clock arrival within 3.5 ps (tolerance 5 ps).

4. Not run
==========

The continuous-integration script was not run on this clone; it runs on
every landing. No other check was skipped.
