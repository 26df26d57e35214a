.. ==========================================================================
.. top_outline_2_0.rst
.. Layout attempts of the 2:1 top of release 2.0
.. ==========================================================================

=========================================
Layout attempts of the 2:1 top, release 2.0
=========================================

1. Cause
========

Release 1.3's top is 394.254 x 216.540 um (1.82:1). All of its logic sat
west of the staging macro cluster, so every wire to the two east tile
columns crossed the cluster, where only M6 runs east-west: 1,376 nets had
pins on both sides of A0 on its placed top, counted by the project's
crossing count (``make check-top-placed-crossings`` on release 1.3's
7_detail database; the check failed there, as it should). Two strips of
20 rows beside the cluster carried the surplus, and the area limit of
85,600 um2 then allowed no more than 1.83:1.

Release 2.0 moves the logic that serves tiles 2, 3, 6 and 7 east of the
cluster, drops the strips and draws the die at 2:1: 411.480 x 205.740 um,
84,658 um2, with the spine the cluster's 316 rows, the west edge 5.022 um,
the east edge 22.248 um and the cluster centred on the tile row at
197.145 um, where it stood in release 1.3. The RTL change behind it is the
east gather (``gather_east``) and the east copy of the slice write state
(``slice_write_east``), in the specification's section 2.1.

2. Attempts
===========

Each attempt below started from synthesis or from the floorplan, with four
threads, and was judged on the placed top and at global routing. The counts
are nets with pins on both sides of A0, A1 and the B stack on the placed top
(limit 800 each). Setup is the flow's worst slack at SS and hold its worst at
FF after global routing, with the constraints' derates and uncertainty.
Overflow is the router's own figure at the end of global routing.

.. list-table::
   :header-rows: 1
   :widths: 5 39 17 39

   * - No.
     - Change
     - A0 / A1 / B
     - Result
   * - 1
     - 2:1 outline, east gather, no placement rule for the spine
     - 1,278 / 978 / 978
     - The placer kept the east gather's selects, the feeders and the
       holding registers west of the cluster. Stopped at placement.
   * - 2 to 6
     - Zones (west, A channel, east) as placement regions, registers placed
       by name, other logic by a vote of its neighbours; later with the
       buffers of repair and scan joined to the zone of their loads, and
       nets split per zone
     - 2,127 to 1,046
     - Synthesis had merged logic across the zone borders, and buffers
       outside every region were legalized into the tile channels and
       along the die's edges, so nets crossed the cluster two and three
       times. Setup at placement -126 to -501 ps. Stopped at placement.
   * - 7
     - The east gather and the link receiver kept whole in synthesis; each
       net across zones split by an exit buffer in the driver's zone and an
       entry buffer in the load's zone, the net between them kept from
       repair
     - 845 / 846 / 846
     - 857 tracks over at global routing, at the B stack's pins and along
       the tiles' edges above it, where the wires to the east tiles' slice
       write pins ran. Setup -32.0 ps, hold +10.2 ps.
   * - 8
     - East copy of the slice write state; the east zone 6 um clear of the
       B pins
     - 1,139 / 1,142 / 1,142
     - The slice engine's data select had taken the east zone by vote, so
       the queue's bus crossed twice. 56 tracks over. Setup -109.4 ps, hold
       +10.3 ps.
   * - 9
     - Logic goes with the registers that it feeds, before any vote
     - 680 / 679 / 679
     - 9 tracks over, at A0's lower west corner. Setup -1.1 ps, hold +0.9 ps.
       Routed with 0 violations, but a gated clock had been split like a
       data net, and the project's clock check read 59.6 ps from the mean
       at SS against 47.1 ps.
   * - 10
     - Clock nets left to the clock tree; M2 and M4 blocked in the slivers
       between the macros and the tiles
     - as 9
     - 3 tracks over at A0's lower west corner. Setup +7.4 ps, hold +9.8 ps.
   * - 11
     - A last pass moves each cell to the zone in which its nets cross the
       fewest macros, which takes the A bank select into the A channel
     - 615 / 622 / 622
     - 1 track over, at A0's lower west corner, where a pair of M6 supply
       straps lay on the spine's edge. Setup +12.9 ps, hold +10.0 ps.
   * - 12
     - M6 supply straps 10.8 um apart instead of 5.4 um
     - 615 / 622 / 622
     - No overflow: the router reached none after 11 of its rounds, and
       the incremental routes of repair left none. Setup +9.1 ps, hold
       +9.9 ps. Chosen.

The top's sign-off on attempt 12 then counted three M4 wires of the lowest
and highest macro pins within the spacing rule of the M2 and M4 blockages,
which end on the macros' edges. Blockages that end 0.1 um short left global
routing two tracks over in the slivers, so the release's layout keeps
attempt 12's blockages for global routing and removes them before detailed
routing; its global routing, placement and timing are attempt 12's, and the
sign-off's routing check passes on it.

Attempts 2 to 6 were steps toward the zone rules rather than outlines of
their own. The three well-founded outlines are attempts 7, 9 and 12, and
the last met both bounds, so the named fallback (one 20-row strip at
405.4 x 211.14 um) was not needed.

3. Crossings of the chosen layout
=================================

The groups of nets across each macro on the placed top of attempt 12 are
listed below. A net is named by the first register that it reaches.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group
     - A0
     - A1
     - B stack
   * - Queue's bus to the A lane, the B lane and the east copy
     - 257
     - 257
     - 257
   * - Gather halves of the east tiles
     - 129
     - 128
     - 128
   * - B bank select to the west feeders
     - 64
     - 64
     - 64
   * - A bank select to the west feeders
     - 65
     - 
     - 
   * - A bank select to the east feeders
     - 
     - 65
     - 65
   * - Controls, addresses, resets, scan and the rest
     - 100
     - 108
     - 108
   * - Total (limit 800)
     - 615
     - 622
     - 622

A0 has 1,312 M6 tracks over its 84 um, and with the straps 10.8 um apart
the supply takes 96 of them, which leaves 1,216. The 615 nets are 51% of
them, against 81 to 86% in release 1.1's attempt that overflowed.

4. What stays open
==================

- The exit and entry buffers add two buffers to each crossing net; their
  delay is in every figure above and in the sign-off.
- The zone rules name registers of the RTL by pattern; a register that is
  renamed falls back to the vote and to the west zone.
- The picture of the global-route demand is made from the router's guides,
  not from its capacity per gcell, which it does not export.
