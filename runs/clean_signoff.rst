.. ==========================================================================
.. clean_signoff.rst
.. make signoff from a fresh clone
.. ==========================================================================

================================
Clean-checkout sign-off
================================

1. Run
======

``make signoff`` ran from a fresh clone of commit ``ff41c3a`` into an empty
build folder, with the default THREADS of 6 (sign-off jobs and simulations)
and the layout thread counts that the make files pin (6 for the tile, 4 for
the top). It took 119 min 52 s and ended with ``signoff: every step
passed``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Wall time
     - Result
   * - signoff-tile
     - 1,888 s
     - Tile from synthesis to GDS and views, then
       ``SIGNOFF PASS mxu_tile: 27 passed``
   * - check-tile
     - 11 s
     - Floorplan and scan check pass, SLVT 8.45%, scan shift of 4 chains,
       reset check, clock 9.5 ps SS and 6.7 ps FF from the mean
   * - signoff-top
     - 5,212 s
     - Top from synthesis to GDS, then
       ``SIGNOFF PASS mxu_top: 29 passed`` (DRC included)
   * - check-top
     - 80 s
     - SLVT 13.36%, channels 9.990 um, clock 23.6 ps SS and 21.5 ps FF from
       the mean, flat timing func SS setup +7.3 ps and FF hold +9.2 ps,
       shift SS setup +686.8 ps, scan shift of 16 chains (42,213 flops),
       reset check with 8 credits granted

The lock check reported not applicable in the clone, since the clone has no
locked copy beside it. The limits themselves are the project's copy, which
the goals check read (die area, MACs per cycle and latency).

2. Defects found and fixed
==========================

The first two tries from a clean clone failed, and were fixed before this
run:

- The tile's clock tree stage read the fast Liberty copies, which only an
  older build folder held. Every stage now has the Liberty copies as
  prerequisites.
- The tile clock check passed the shell's process number as its exit status,
  so it failed after printing CHECK PASS. It now returns its own status.
- The top would have been laid out against the tile's planning views if the
  tile had failed. Its clock tree stage now stops without the tile's
  hand-off views.
- Layout and synthesis now run at a fixed thread count for each level, so a
  make with another THREADS does not rerun either level.

3. Figures
==========

Every figure equals that of the earlier whole runs ``signoff_tile_final``
and ``signoff_top_full``: setup +58.8 ps (tile) and +15.7 ps (top) at SS,
hold +8.4 ps at FF at both levels, IR 0.25% (tile) and 1.18% (top), 127.57
MACs per cycle, row latency 14, coverage 100% of lines and branches at the
top, mutants 29 of 30 and 19 of 20. The top's final DEF has the same
SHA-256 as the layout signed off before (``d69bea5a...``), and both GDS
files differ from the earlier ones only in the time stamps of their library
and cell headers.

The placed cells of the whole unit, counted on the final databases without
fill and tap cells, are 8 x 18,647 in the tiles and 41,570 in the top,
190,746 in all (205,380 with 14,634 tap cells), against the requirements'
estimate of about 226,000.
