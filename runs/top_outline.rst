.. ==========================================================================
.. top_outline.rst
.. Attempts at a 2:1 outline of the top
.. ==========================================================================

=========================
Top outline attempts
=========================

1. Cause
========

The signed-off top is 388.422 x 220.320 um, 1.76:1. The width is set by four
tiles and three 10 um channels. The height is set by the spine of 99.9 um,
which holds the upright 84 um A macros with 8 um strips above and below them
for the wires to the tile pins in front of the macros. A 2:1 outline at this
width is 194.2 um high, which leaves a spine of about 74 um. Three attempts
were laid out in a separate build folder, each judged at global routing and
then at detailed routing. The die-area goal (at most 85,600 um2) held in all
three.

2. Attempts
===========

The attempts and their results are listed below. Timing is the flow's own at
the stage named, with the constraints' derates and uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Floorplan
     - Global routing
     - Detailed routing
   * - 1
     - Spine of 273 rows (73.71 um), die 388.422 x 194.130 um (2.00:1),
       macros turned R90 in one row A0, A1, B0, B1 at y 88.56 um, pins on
       their south edge on the M4 and M5 tracks. Macro M6 straps 2.16 um
       apart. Link region 56 um wide.
     - Setup +26.0 ps SS, hold +12.5 ps FF; 272 gcell edges over by 313
       tracks, as in the signed-off top (259 by 260). A first try with a
       40 um link region had 743 edges over by 945 at the link pins, and
       one with 5 um margins to the tiles failed global routing.
     - 2,064 violations left: 812 shorts and 1,005 spacing faults on M4
       at the macros' pin edges. Each via on a pin overlaps the macro's M4
       obstruction, which covers the whole macro but the 24 nm pin squares.
   * - 2
     - Upright macros, spine of 341 rows (92.07 um) with 4 um strips, die
       388.422 x 212.490 um (1.83:1).
     - Setup -1.4 ps SS; 8,079 gcell edges over by 10,353 tracks, in the
       strips in front of the macros.
     - Setup -29.2 ps SS, 16 violations left. Stopped.
   * - 3
     - As attempt 1, with the macros 24 nm lower, so that an M4 track runs
       just outside each macro and abuts its pins.
     - Setup +23.3 ps SS, hold +12.7 ps FF; 262 edges over by 292 tracks.
     - Stopped at once: no access point for any of the 812 macro pins
       (DRT-0073).

3. Result
=========

None of the attempts gives a routable top. A 2:1 outline needs the A macros
on their side, and the kit's SRAM abstract is drawn for pins reached along
M4 from the west: turned, its pins can be reached neither by a via on the pin
nor from an M4 track beside it. The signed-off floorplan stays, and
``top_aspect`` stays pending at 1.76:1. A memory view with its pins on M5 or
with an obstruction that leaves room at the pins would remove the limit. The
floorplan review of the turned row (design review findings FP-1 to FP-8) also
found that its B feeder would have to move to the die's centre.
