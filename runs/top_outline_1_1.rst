.. ==========================================================================
.. top_outline_1_1.rst
.. Outline attempts of release 1.1
.. ==========================================================================

===============================
Outline attempts of release 1.1
===============================

1. Cause
========

Release 1.0's top is 388.422 x 220.320 um, 1.76:1. Its spine of 99.9 um
holds the upright 84 um A macros with 8 um strips above and below them,
because tile pins stood in front of the macros and every wire to them ran
between a macro and a tile. The three earlier attempts at 2:1 turned the
macros, and the router reached none of their pins (section 3 of the record
of the earlier attempts). Release 1.1 keeps the macros upright and moves the
pins instead. The tile's pins take the west 52 um of its edge, the tiles of
the two east columns are turned (R180 above, MY below), and the cluster A0,
A channel, A1, B stack is centred on the die, so no tile pin lies in front
of a macro. The tile was laid out again with the new pins and kept its
outline, utilization and die area (5,056.3 um2). Its whole sign-off with
the new pins passed (``SIGNOFF PASS mxu_tile: 27 passed``, recorded in
runs/signoff.csv), with the figures below against release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Tile figure, sign-off
     - Release 1.0
     - Pins on 52 um
   * - Setup at SS (ps)
     - +58.8
     - +55.8
   * - Hold at FF (ps)
     - +8.4
     - +10.4
   * - Wire length (um)
     - 119,873
     - 108,588
   * - Power (mW)
     - 5.62
     - 5.51
   * - Static drop, worst supply
     - 0.25%
     - 0.31%
   * - SLVT share of cells (own check)
     - 8.45%
     - 4.61%

Over a macro that fills the spine's height only M6 runs east-west. A0 has
1,312 M6 tracks over its 84 um, and the supply straps take 192 of them,
leaving 1,120. The nets with pins on both sides of A0 were counted on each
placed top. Every attempt below was judged at global routing, and each
number is the flow's own, with the constraints' derates and uncertainty.

2. Attempts
===========

The attempts and their results are listed below. Channels were 222 sites
in attempts 1 and 2 and in the first layout of attempt 3, and 221 sites in
the final layout of attempt 3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 32 32

   * - No.
     - Floorplan
     - Placement and global routing
     - Result
   * - 1
     - Spine of 316 rows (85.32 um), no strip. Die 394.416 x 205.740 um,
       81,147 um2, 1.92:1.
     - 1,287 nets across A0 against 1,120 tracks. Setup -39.0 ps SS
       (TNS -262.6 ps), hold +0.1 ps FF, 3,760 tracks over on 3,304 gcell
       edges. Every cut through A0 is 100 to 130 tracks short, and the
       router detoured wires along the die's top edge.
     - Not routable. Stopped at global routing.
   * - 2
     - As 1, with a strip of 20 rows (5.4 um) below the cluster kept free
       of logic. Die 394.416 x 211.140 um, 83,276 um2, 1.87:1.
     - 1,467 nets across A0. The placer filled the A channel with 3,962
       cells, among them the scaler's input registers, the gather's result
       register and parts of the load lanes. Setup -37.4 ps SS, hold 0.0 ps
       FF, 6,951 tracks over on 5,201 edges, 1,239 of them in the strip at
       A0.
     - Not routable. Stopped at global routing.
   * - 3
     - Strips of 20 rows below and above the cluster, M6 keeps all its
       tracks in global routing, scan enable tree cut at the cluster,
       estimates read the extraction rules. Die 394.254 x 216.540 um,
       85,372 um2, 1.82:1.
     - 1,295 nets across A0. Setup -4.7 ps SS (TNS -9.5 ps), hold +10.1 ps
       FF, 904 tracks over on 716 edges, one track over at each edge along
       the upper strip.
     - Routed with 0 violations. Extracted: setup +20.5 ps SS, hold
       +10.3 ps FF, and the ECO stage removed no hold cell. With the link
       input hold margin raised (section 3): setup +15.3 ps, hold
       +10.1 ps, one hold cell removed.

Between attempts 2 and 3, fences were tried at placement only: the A
channel kept for the A read registers, and the holding registers, the
gather's result register with its select logic, the load lanes and the
feeder's column registers fenced beside the cluster. The placer then pushed
the logic that had stood in the fenced areas past the cluster, and the
counts across A0 went to between 1,475 and 2,472. A trial global routing of
the fenced placement without repair left 12,552 tracks of horizontal
overflow, against 4,873 on attempt 2's placement, so the fences were
dropped. The same trial on attempt 3's placement left 304.

The first layout of attempt 3 used channels of 222 sites (11.988 um). The
macro placer moves a tile by up to 18 nm onto the 36 nm grid of its pins,
so the channel between tiles 1 and 2 measured 12.006 um, over the 12 um
limit, and the floorplan check failed. The channels are now 221 sites and
measure 11.934 um. That layout also routed with 0 violations (setup
+17.8 ps SS, hold +10.0 ps FF), and it was replaced.

3. Link input hold
==================

With the estimates reading the extraction rules, hold repair put no surplus
cells on the link inputs, and the ECO stage removed none. Flat timing at FF,
one corner loaded as in sign-off, then read +5.3 ps on the link inputs
(``link_in_data[52]`` to ``u_link_rx.beat_data[52]``), against +8.4 ps at
release 1.0's sign-off. The flow repairs hold with both corners loaded, and
its mean clock arrival at FF, from which the link's input budgets count,
lies about 5 ps later than in a session with one corner. The further hold
margin on the link input registers was therefore raised from 4 to 9 ps, and
the ECO stage's hold floor from 12 to 13 ps. From the clock tree on, the
same placement then gave the figures below. The ECO stage removed one hold
cell, on a link input whose setup at SS was under 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Link margin 4 ps
     - Link margin 9 ps
   * - Setup at SS, flow, extracted (ps)
     - 20.5
     - 15.3
   * - Hold at FF, flow, extracted (ps)
     - 10.3
     - 10.1
   * - Hold cells removed by the ECO stage
     - 0
     - 1
   * - Flat timing, func SS setup (ps)
     - +20.2
     - +18.1
   * - Flat timing, func FF hold (ps)
     - +5.3
     - +10.1

4. Result
=========

Attempt 3 replaces release 1.0's floorplan. The figures below are from its
final layout and the project's own checks (make check-top).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0
     - Attempt 3
   * - Outline (um)
     - 388.422 x 220.320
     - 394.254 x 216.540
   * - Width over height
     - 1.76
     - 1.82
   * - Die area (um2)
     - 85,577
     - 85,372
   * - Widest channel (um)
     - 9.990
     - 11.934
   * - Overflow after global routing (tracks)
     - 260
     - 868
   * - Router violations
     - 0
     - 0
   * - Setup at SS, flow, extracted (ps)
     - 15.3
     - 15.3
   * - Hold at FF, flow, extracted (ps)
     - 9.2
     - 10.1
   * - Hold cells removed by the ECO stage
     - 23
     - 1
   * - SLVT share of the top's cells
     - 13.36%
     - 12.27%
   * - Register clock arrival from the mean, SS and FF (ps)
     - 23.6 and 21.5
     - 20.2 and 15.3
   * - Placed cells of the top, without fill and taps
     - 41,570
     - 40,592
   * - Flat timing, func SS setup and FF hold (ps)
     - +7.3 and +9.2
     - +18.1 and +10.1

Exactly 2:1 is out of reach within the area limit of 85,600 um2. With the
strips the die is 216.54 um high, which allows a width of 395.3 um (1.83:1)
at most, and without them the wires that cross the cluster overflow its M6
tracks (attempts 1 and 2).
