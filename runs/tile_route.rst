.. ==========================================================================
.. tile_route.rst
.. Tile layout runs from the clock tree to GDS
.. ==========================================================================

===========================
Tile clock tree and routing
===========================

1. Starting point
=================

The tile RTL was changed so that each of the 16 accumulate lanes has its
own copy of the accumulator tile select. Synthesis then gave 16,457 cells
(4,173 registers, 2,741.8 um2), and the floorplan came out at 87.102 x
58.050 um, 54.22% at the start. The placed tile met setup at SS by 62.5 ps
with ideal clocks, against 52.5 ps with one select register. The table
below compares the detailed placement of both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placed tile (7_detail)
     - Cells
     - WNS (ps)
     - SLVT
   * - One select register
     - 18,750
     - 52.5
     - 10.03%
   * - One select copy per lane
     - 17,338
     - 62.5
     - 7.64%

The worst path still starts at a select copy, now through one local
buffer (``load_slew87``, 13 loads) instead of a two-level tree of 1,340
loads, and ends in the 32-bit adder of the accumulate loop.

2. Clock tree
=============

Every stage from the tree on loads the SS and FF libraries as two corners,
so that setup and hold are repaired against both. Clock wires are
estimated on M5. The tree is built of LVT BUFx12f, BUFx8 and BUFx6f cells
with a skew bound of 25 ps. The constraints are read again after the tree
with ``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival. Setup repair keeps 15 ps in hand and hold
repair 10 ps.

The tree has 375 buffers for 4,173 clock pins. At the slow corner its own
report gives a latency of 178.6 to 191.0 ps, 12.4 ps of skew and at most
37.5 ps of slew at a register, on 13,295 um of wire.

In the run with port buffers, hold repair added 252 buffers after the tree
and 330 more at global route. Of the 582 that stand in that netlist, 478
lead to a scan input, because each flop's QN feeds the next flop's SI with
no logic between.

3. Routing
==========

Global routing starts with about 800 tracks of overflow on some 550 gcell
edges and clears it in four or five extra rounds. The fullest region, near
(33, 33) um in the accumulate array, reaches 79 to 82% of what detailed
routing can fill. The layout picture shows the cells evenly spread, with
the bottom corners less full. Detailed routing goes from about 2,000
violations in its first pass to none by the sixth.

The global router has no capacity on M1, whose tracks hold the cells' pins
and rails. In the first routes the detailed router still put 122 um of M1
wire and patches next to cell pins, and one of those patches broke a rule
of the deck (section 6).

4. Fill
=======

The first fill stage stopped because no filler matched the LVT implant:
only RVT fillers were listed, and the rows hold LVT and SLVT cells too. The
fill list now holds the FILLER and FILLERxp5 cells of all three Vt. Decap cells are left out, because cells added after routing can
break spacing to the wires over them.

5. Port buffers
===============

The first sign-off run of the routed tile failed one electrical item:

.. code-block:: text

   fail port_buffers: 7 ports meet logic with no buffer or pad between:
   mac_valid, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 2 more

Every tile port is registered at the pin, and repair had buffered most
port nets for their length, but not those seven. The clock tree stage now
puts a buffer on every port (``buffer_ports``) before the tree is built,
which adds 236 input and 133 output buffers. ``scan_en`` is under case
analysis and keeps the buffer tree of the scan stitch. ``clk`` and the two
unread index bits get none.

6. M1 patches and supply pins
=============================

The sign-off run of the layout with port buffers drew a new set of deck
windows and found one marker that stock blocks never give:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (14.23, 12.55) in mxu_tile

The DEF has a router patch on M1 there, 8 nm wide, beside a V0 cut of the
XNOR2x2 cell ``_27748_``, so that the M1 over the cut grew wider than the
cut. The platform's own flow routes from M2 up for this reason. Signals are
now routed on M2 to M6, within the M1 to M6 allowed, and the cells' M1 pins
are reached by vias from M2. The final route has no M1 wire.

The same review of the abstract showed that the tile's VDD and VSS pins
held the ends of the M1 and M2 rails at the east and west edges besides the
M6 straps. The power grid script now keeps the M6 shapes alone in each
supply pin, and the floorplan check holds the supply pins to M6.

The table gives the final stage of the last three runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Final stage (12_final)
     - Without port buffers
     - Port buffers, M1 routed
     - Port buffers, M2 to M6
   * - Setup WNS at SS (ps)
     - 46.7
     - 38.7
     - 44.6
   * - Hold WNS at SS (ps)
     - 14.9
     - 14.3
     - 13.9
   * - Hold WNS at FF (ps)
     - 9.1
     - 9.2
     - 9.5
   * - Cells (no fillers or taps)
     - 18,580
     - 18,664
     - 18,647
   * - Utilization (cells and taps)
     - 65.82%
     - 66.03%
     - 66.00%
   * - SLVT share
     - 7.20%
     - 8.44%
     - 8.45%
   * - M1 wire (um)
     - 122
     - 122
     - 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Deck markers judged
     - 0 (36 of 54 windows)
     - 1 (V0.M1.AUX.3)
     - see section 8

7. Views and clock
==================

The abstract and the timing views are written from the final database, one
corner per session. The abstract's obstructions reached 23 nm past the
north and south edges, over the pins, and are clipped to the outline. The clock insertion delay and skew over the 4,173
registers, from ``make check-tile-clock``, are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Clock at the registers
     - SS
     - FF
   * - Mean insertion delay (ps)
     - 171.6
     - 97.9
   * - Earliest and latest arrival (ps)
     - 147.2 to 197.4
     - 83.5 to 113.0
   * - Skew of the mean arrivals (ps)
     - 16.9
     - 12.7
   * - Farthest from the mean (ps)
     - 9.5
     - 6.7

8. Checks of the final layout
=============================

``make check-tile`` runs the project's own checks on ``12_final``. Their
results are given below, with the bad input on which each was seen to
fail.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Result
     - Seen to fail on
   * - Floorplan and chains
     - Pass: 54.22% at the start, 66.00% placed, 373 pins north, supplies on
       M6, chains of 1,043, 1,043, 1,043 and 1,044 flops
     - The first database with M6 supply pins, whose supply pins had all
       been removed ("supply pins of VDD on no layer")
   * - SLVT share
     - Pass: 1,576 of 18,647 cells, 8.45%
     - A copy of the netlist with every RVT cell made SLVT (81.49%), and an
       empty file (no kit cells)
   * - Scan shift
     - Pass: each chain shifts in as many cycles as it has flops, inverted
       when that count is odd
     - The synthesized netlist, which has no chains (all four broken)
   * - Reset
     - Pass: ``sr_data_valid`` known in all 40 cycles after reset
     - A copy of the netlist whose ``read_data_valid`` register has an
       undriven D (unknown in 40 of 40 cycles)
   * - Clock skew and insertion
     - Pass at SS and FF (section 7)
     - A missing SPEF file, which stops the timer

A copy with the reset input tied high still passed the reset check,
because the ``read_data_valid`` register loads the registered ``sr_valid``
on every edge, and that input is held low. The check therefore shows that
the output settles with the inputs at rest, not that the reset reaches it.

9. Sign-off
===========

The tile went through three whole sign-off runs and two partial ones. The
runs are listed below in order.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run (folder)
     - Verdict
     - Failed
   * - Whole, first route (``signoff_tile_full``)
     - FAIL
     - ``electrical`` (port buffers), and every check that needs the top's
       bench: it did not build, because the top's RTL then overrode
       ``ACC_ENTRIES`` on the tiles, and two of its runs failed in the
       ring node
   * - Timing, layout and decks, port buffers (``signoff_tile_layout``)
     - FAIL
     - ``drc``: one V0.M1.AUX.3 marker (section 6)
   * - Whole, M2 to M6 routing, old pending rows
     - FAIL
     - Only pending rows under which nothing failed any more, once the top's
       RTL had been mended; ``record`` open
   * - Deck alone, second draw (``signoff_tile_drc_seed2``)
     - PARTIAL
     - None
   * - Whole, same layout, pending list trimmed (``signoff_tile_final``)
     - OPEN
     - None; ``record`` open

The last whole run ended as below, and its figures are given in the table
after it.

.. code-block:: text

   SIGNOFF OPEN mxu_tile (not signed off): 26 passed; open: record; not
   applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Result
     - Limit
   * - Setup slack, func, SS
     - 58.8 ps
     - 0
   * - Hold slack, func, SS and FF
     - 16.4 ps and 8.4 ps
     - 0
   * - Setup slack, shift, SS
     - 4,734 ps
     - 0
   * - Clock skew and mean latency at SS
     - 16.5 ps, 170.4 ps
     -
   * - Port register skew
     - 8.9 ps
     - 47.1 ps
   * - Clock slew at TT
     - 27.2 ps
     - 60 ps
   * - Power, workload at TT
     - 5.62 mW
     -
   * - Static IR drop, VDD and VSS
     - 0.248% and 0.250%
     - 1.0%
   * - Router violations, deck markers judged
     - 0 and 0 (36 of 54 windows)
     - 0
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20
     - 85% and 70%
   * - Line and branch coverage
     - 98.5% and 93.8%
     - 90%

The surviving mutants are a stuck bit and an inverted bit of the column
write word in ``acc_rf`` (lines 71 and 75), a stuck bit of the accumulator
tile compare in ``mac_array`` (line 93), and a column compare of one write
hit in ``acc_rf`` (line 100) stuck at 1. The one line and branch that no
run reaches is the column write arm at ``acc_rf`` line 75.

10. Not checked
===============

The deck runs on 36 of the 54 windows of the die, as sign-off draws them.
A second draw (``--only drc --seed 2``, into ``signoff_tile_drc_seed2``)
found no judged marker either, but the two draws together need not cover
every window.
Sign-off's record of figures (``runs/signoff.csv``) has no row for the
tile yet, which leaves the check ``record`` open.
