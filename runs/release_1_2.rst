.. ==========================================================================
.. release_1_2.rst
.. Release run of release 1.2
.. ==========================================================================

================================
Release run of release 1.2
================================

1. Run
======

Release 1.2 is commit ``a1ec717``. The run started from a fresh clone of
that commit with an empty build folder, placed beside a copy of the locked
files so that the sign-off command's lock check compared them. It ran
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` and then
``make handoff check-handoff THREADS=10``, with the layout thread counts
that the make files pin (6 for the tile, 4 for the top and the ECO). It
started at 10:18 UTC and ended at 13:16 UTC on 2026-12-25. The verdict lines
of its log are in ``runs/release_1_2_excerpt.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Wall time
     - Result
   * - signoff-tile
     - 1,856 s
     - Tile from synthesis to GDS and views, then
       ``SIGNOFF PASS mxu_tile: 27 passed``, the lock check counted
   * - check-tile
     - 19 s
     - Floorplan and scan check pass (4 chains, 4,173 of 4,173 scan
       flops), SLVT 4.61%, scan shift, reset check, clock 5.0 ps SS and
       3.7 ps FF from the mean
   * - signoff-top
     - 4,252 s
     - Release 1.1's top from synthesis to GDS, then
       ``SIGNOFF PASS mxu_top: 29 passed`` (DRC included), the lock check
       counted
   * - check-top
     - 89 s
     - SLVT 12.27%, channels 11.934 um, clock 20.2 ps SS and 15.3 ps FF
       from the mean, flat timing func SS setup +18.1 ps and FF hold
       +10.1 ps, shift SS setup +749.9 ps, scan shift of 16 chains
       (42,213 of 42,213 flops), reset check
   * - signoff-relu
     - 3,669 s
     - The ECO from the patched copy, its synthesis and the ECO stage to
       GDS, then its whole sign-off: stopped by the kernel's out-of-memory
       killer (``make[1]: *** [flow/eco/relu.mk:159: signoff-relu]
       Killed``) after 30 checks had passed and before the fault check
       ended. The fault check built ten benches at once, about 5 GB each,
       on a machine with 47 GB.
   * - check-relu
     - 103 s
     - Floorplan check, SLVT 12.21%, channels 11.934 um, clock 20.1 ps SS
       and 15.3 ps FF from the mean, flat timing func SS setup +18.1 ps
       and FF hold +10.1 ps, shift SS setup +749.6 ps, scan shift of 16
       chains (42,257 of 42,257 flops), reset check
   * - handoff, check-handoff
     - 662 s
     - Hand-off with the ECO's top; every read-back step passes
       (22 reports, ``check-handoff: PASS``), the constraints within
       2.6 ps of the sign-off timing (tolerance 5 ps)

``make signoff`` therefore ended with ``signoff: failed: signoff-relu``.
The 30 checks of the ECO that had passed were: lock, size, structure,
crossings, design, equiv, bench (16 of 16), coverage, frozen (5 of 5),
grid, rtl, placement, parasitics, electrical, slack (36 of 36), corners,
lvs, gatesim (24 of 24), macros, power, exceptions, constrained, clocks,
sdc, ir, mutants, drc, routing, levels and goals (8 of 8).

In the same clone, with nothing else changed, the ECO's sign-off then ran
again with six jobs, ``make signoff-relu THREADS=6 SIGNOFF_FLAGS=--record``,
from 13:18 UTC:

.. code-block:: text

   SIGNOFF PASS mxu_top_relu: 31 passed; not applicable: antenna, rebuilt, record
   PASS  faults       11 of 11 items passed, 943 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   release: make signoff-relu exit 0 after 4965 s at 2026-12-25T14:40:47Z

The lock, frozen (5 of 5), goals (8 of 8), levels (the tile's whole run of
this release run) and faults (11 of 11) checks passed with the rest; the
ECO's layout was not built again, since its inputs had not changed.

Since check-handoff compares the hand-off's constraints with the ECO's
sign-off timing, ``make check-handoff THREADS=10`` then ran again in the
same clone against this run's timing: 22 reports end in ``CHECK PASS``,
``check-handoff: PASS``, the constraints within 2.6 ps (663 s, ended
15:00 UTC).

Commit ``32593ab`` caps the ECO's sign-off at six jobs, so that ``make
signoff`` at THREADS=10 no longer exhausts the memory. That commit has not
been run from a fresh clone.

2. Figures
==========

The final DEFs have these SHA-256 sums: tile ``c49c351c...`` and release
1.1's top ``57fd5e17...``, the same as in release 1.1's record, and the
ECO's top ``d9b24dcd...``, the same as the build folder's ECO whose
figures runs/eco_relu.rst gives. ``runs/signoff.csv`` was rewritten by
each run with ``--record``: the tile's and the top's rows are unchanged,
and the ECO's rows are new.

Sign-off figures of the ECO's top, the delivered top: setup +18.6 ps at SS
and hold +8.9 ps at FF, power 91.1 mW on the sustained workload (75.1 mW
of it the macros' typical-only models), IR drop 1.14%, 127.57 MACs per
cycle, row latency 14 cycles, die area 85,372 um2, 40,795 placed cells
without fill and taps, 25,090 synthesized cells, coverage 100% of lines
and branches, 30 of 30 mutants and 19 of 20 control mutants caught (the
survivor is the load lane's equivalent mutant, as in release 1.1), frozen
figures 203 cells added, 0 removed, moved or resized, and 427 nets routed
again. The tile's figures are release 1.1's: setup +55.8 ps at SS, hold
+10.4 ps at FF, IR 0.31%. DRC at the top ran on the windows that the
command draws.

3. Not run
==========

The continuous-integration script ran on commit ``a1ec717`` in a fresh
clone with an empty HOME (13 passed, 0 failed, 1,461 s, while the release
run used the other cores). The commits after it change the ECO sign-off's
job count, the README's picture and its make rule, and documents and
records. No other check was skipped.
