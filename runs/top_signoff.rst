.. ==========================================================================
.. top_signoff.rst
.. Sign-off runs of the routed top
.. ==========================================================================

=================
Top sign-off runs
=================

1. Whole run
============

The sign-off command ran once over every check but DRC, on the routed top
of 12_final with the top synthesized at the RTL's ``ACC_ENTRIES``, in 50
minutes with four jobs. DRC was left out because at this size it takes
most of a run's time and memory, and it waits until the rest passes. The
tile was read through its hand-off timing views and the top's own abstract
of the tile's final database. The verdict was:

::

   SIGNOFF FAIL mxu_top (not signed off): 22 passed; failed: routing, ir,
   slack, clocks, electrical, levels, record; not applicable: frozen,
   antenna, rebuilt, faults; not run: drc

The bench, coverage, mutants, gate simulation, equivalence, RTL match,
crossings, LVS, grid, placement, macros, power and the goals passed. The
bench measured 127.57 MACs per cycle and a row latency of 14 cycles. Power
on the workload was 92.5 mW, of which 76.1 mW are the macros.

2. Findings
===========

The checks that did not pass are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Finding
     - Cause
   * - slack
     - Hold at FF -0.5 ps, ``link_in_data[255]`` to
       ``u_link_rx.beat_data[255]``, 2 of 20,024 endpoints, in both modes
     - The flow repairs with both corners loaded, and its mean clock
       arrival at FF lies about 9 ps from that of sign-off, which loads one
       corner at a time
   * - clocks
     - Clock pin slew 89.9 ps at TT against 60 ps, 7 of 8,829 pins, first
       ``u_slice_gather.delay_high[2][1]``
     - The tree had no slew aim of its own
   * - electrical
     - ``ring_rst_n`` reaches logic without a buffer
     - Port buffering passes by a port that reaches only a synchronizer
   * - ir
     - 2.65% on VDD and 2.34% on VSS against 2.0%, at the B1 staging macro
       (233.3, 89.2)
     - Each macro draws 6 or 3.5 mW through M4 pins that only the core
       grid's thin M5 straps cross
   * - routing
     - One M4 spacing marker between net ``_09879_`` and the B1 macro at
       (241.65, 110.09)
     - The router left it at the macro's pin edge
   * - levels
     - The tile's own run says FAIL
     - The tile is not signed off yet
   * - record
     - runs/signoff.csv has no row for the top
     - It is written with --record from a whole run that passes

3. Fixes and second run
=======================

The flow now buffers ``ring_rst_n`` by hand, aims the clock tree at 60 ps
of sink slew at SS, and keeps a further 4 ps of hold margin at the 289
registers behind the link's input pins. A margin of 12 ps was tried first
and turned the miss into a setup miss of 4.8 ps at SS on the same paths,
since every picosecond of hold there costs about two of setup. The routed
top was then timed again with slack, clocks and electrical alone.

In the second run slack passed in both modes at every corner: setup 9.9
ps at SS and hold 9.8 ps at FF and 36.0 ps at SS. Electrical still failed.
``ring_rst_n`` is still unbuffered, so the hand-placed buffer did not stay,
and 21 scan enable pins now reach 339 ps of slew at SS against 320 ps. The
routing, IR, LVS and equivalence checks were not run again on this layout.

4. Hand-off abstract, clock and port fixes
==========================================

The tile's hand-off abstract closed M1 to M6 over the whole outline, pins
included, so the top had been routed against an abstract of its own. The
hand-off abstract is now written with every shape within a micron of the
edges as laid out and the interior closed, and the top reads it directly.
With it the router's 16 spacing markers at the tile pins ``sw_data[62]``
and ``sr_data[104]`` disappeared. The last marker lay between B0's lowest
read data pin, 60 nm above the abutted B1, and B1's blockage. B0 now stands
two rows above B1, and the router finishes with no marker.

The seven registers with 90 ps of clock slew shared their leaf with the
clock pin of a staging macro, which the tree had been given after it was
built. That leaf also ran 58 ps behind the mean arrival. Each macro now
gets a buffer of its own driven from the feed of the nearest ungated leaf.
The scan enable's leaves drive 16 loads instead of 24, and the port buffers
of ``scan_en`` and ``ring_rst_n`` are put in after setup repair and kept
from later repair, which had removed the one on ``ring_rst_n``. The
macros got M5 straps of their own, 1.08 um apart, against the static drop.

The table gives the figures of the layout before and after, from the timing
re-run of section 3 and from the run ``signoff_top_timing3`` (slack, clocks
and electrical), which read this layout before the ``ring_rst_n`` buffer
was kept. The project's own clock check read the final layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Router markers after detailed routing
     - 17
     - 0
   * - Setup, func, SS (ps)
     - 9.9
     - 20.9
   * - Hold, func, FF (ps)
     - 9.8
     - 8.4
   * - Clock pin slew, TT (ps)
     - 89.9
     - 32.4
   * - Clock port skew of the link registers, SS (ps)
     - 17.1
     - 31.0
   * - Worst scan enable slew, SS (ps)
     - 339
     - 250 (limit 281 at the tiles' pins)
   * - Registers' farthest arrival from the mean, SS (ps, own check, before
       on the layout of section 1)
     - 71.0
     - 26.4

5. Static drop
==============

The run ``signoff_top_ir`` read the layout of section 4, with the macros'
own M5 straps. The drop at the B1 macro itself fell, but the worst point
moved to a clock buffer in the A channel, and the totals hardly changed:

::

   fail drop/VDD: 2.6081 % (at most 2), 18.3 mV at clkbuf_4_0__f_clk (186.894, 119.61)
   fail drop/VSS: 2.267 % (at most 2), 15.9 mV at clkbuf_4_0__f_clk (186.894, 119.34)

A map of the worst drop in 20 um squares showed a bowl 80 um wide around
the four staging macros, 15 to 18 mV deep, against 2 to 6 mV elsewhere in
the spine. The macros draw 31 of the 92 mW there, and the current reaches
them along M8 and M9 straps 1.6 um wide and 21.6 um apart, so most of the
drop lay in the upper mesh rather than at the macros' pins. The tech LEF
allows M8 and M9 no wider than 2.0 um, so the straps were laid three times
as densely instead, at 7.2 um. Every feed point of the integration notes
still lies on a strap of its supply, since 21.6 um is three pitches. The
run ``signoff_top_ir2`` read the new layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 21.6 um pitch
     - 7.2 um pitch
   * - Drop on VDD (limit 2.0%)
     - 2.61%
     - 1.10%
   * - Drop on VSS (limit 2.0%)
     - 2.27%
     - 0.98%
   * - Worst point
     - A channel clock buffer
     - B1 macro
   * - Power on the workload (mW)
     - 92.4
     - 92.4

The macros' power is what their Liberty and the requirements' figures give,
so both drops are estimates.

6. Link inputs and tile scan enables
====================================

The first whole run on the layout of section 5 was stopped once its timing
report showed a setup miss at SS:

::

   u_link_rx.beat_data[197]$_DFF_P_/D   -0.0004 slack (VIOLATED)
   link_in_data[197] -> input15780 -> hold23893 .. hold23896 -> hold29505 -> hold29595

Six hold cells stood on that path. Timed on the extracted routes with
both corners loaded it had 38.6 ps of hold at FF, so most of them were
not needed. They had been put in at the clock tree and global routing
stages, whose estimates place the link registers' clock later against the
mean arrival at FF than extraction does. The link registers' clock runs
mostly through wire from the west edge, which slows less than the cells
from FF to SS, so those registers sit 35 ps before the mean at SS and up to
35 ps after it at FF. Each picosecond of hold bought at FF on these paths
costs about two of setup at SS.

A scripted ECO stage, ``10_eco``, now follows detailed routing. It extracts
the routed top and, on each link input path with less than 15 ps of setup
at SS, removes the hold cell with the largest FF delay that leaves at least
12 ps of hold at FF, until setup reaches 15 ps or no cell qualifies. The
touched nets are routed again. It removed 23 cells and left no router
marker.

The denser mesh also moved the scan enable tree, and two tiles 100 um
apart came to share one leaf. Their ``scan_en`` pins, 17.5 fF each with
281 ps of slew allowed at SS by the tile's view, reached 307 and 296 ps.
Every tile pin now gets a buffer of its own beside it before the enable
tree is built. The run ``signoff_top_timing5`` read the result:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Section 5 layout
     - With ECO and tile buffers
   * - Setup, func, SS (ps)
     - -0.4
     - +15.7
   * - Hold, func, FF (ps)
     - not read
     - +8.4
   * - Worst tile ``scan_en`` slew, SS (ps, limit 281)
     - 307.4
     - 28.6 (flow's own extraction)
   * - Worst pin slew, SS (ps, limit 320)
     - not read
     - 313.2

7. Whole run with DRC
=====================

The sign-off command ran over every check, DRC included, on the final top
of section 6 at commit ``122943a`` (the scan trace fix of section 8 touches
no input of it), with eight jobs and ``--record``, in 67 minutes
(``signoff_top_full``). The verdict was:

::

   SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - slack
     - Setup +15.7 ps at SS (``link_in_cmd[25]``), hold +8.4 ps at FF and
       +35.1 ps at SS, in both modes
   * - clocks
     - Clock pin slew 32.7 ps at TT (limit 60). The 439 link port registers
       lie within 25.8 ps of their mean arrival of 354.8 ps at SS (limit
       47.1), 261.4 ps at TT and 209.8 ps at FF
   * - electrical
     - Worst slew 313.2 ps at a scan enable pin (limit 320), every port
       buffered
   * - ir
     - 1.18% on VDD and 1.03% on VSS (limit 2.0%), at a clock buffer in the
       A channel
   * - routing, lvs
     - No marker, short or open, 44,316 nets
   * - drc
     - Passed on 180 of the die's 897 windows, which the command draws. The
       staging macros have no layout and are taken as their LEF pins. The
       158,566 markers of the 13 rules that stock blocks also break are not
       judged
   * - bench, coverage, mutants
     - 127.57 MACs per cycle, row latency 14 cycles; 100% of 660 lines and
       228 branches; 29 of 30 mutants and 19 of 20 control mutants caught
   * - levels
     - The tile's whole run ``signoff_tile_final`` says PASS on the same GDS
       and RTL
   * - record
     - 16 figures written to runs/signoff.csv

Both surviving mutants change ``read_pointer == write_pointer`` in the
accept term of the two-entry load lane A (``rtl/load_lane.sv``). The
control mutant holds the comparison at 1. It differs only where the write
entry is valid while the pointers differ, which a two-entry ring never
reaches, since its write entry is valid only when the lane is full and
both pointers are equal. It is equivalent in every reachable state, but the
command's proof from a start of zeros did not settle it. The other mutant
compares the read pointer with 0. With the lane full and both pointers at
entry 1, it refuses a new beat for one cycle while the oldest one leaves
and takes it in the next, which moves one ``link_in_credit`` pulse by a
cycle. Results and their order are unchanged. The specification fixes no
cycle for a credit, and the testbench checks credits by count and bound,
so no test yet tells the two apart. Both stay listed as weaknesses.

8. Checks of the final layout
=============================

``make check-top`` runs the project's own checks on the final top of
section 6. Their results are given below, with the bad input on which each
was seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Check
     - Result
     - Seen to fail on
   * - SLVT share
     - Pass: 5,555 of 41,570 cells, 13.36% (limit 25%)
     - The tile's bad inputs (the same script), section 8 of the tile's
       routing record
   * - Channels
     - Pass: 9.99 um between every pair of tiles (limit 12 um)
     - A copy of the database with ``u_tile_1`` moved 5 um east (14.99 um)
   * - Clock skew and insertion
     - Pass: top registers within 23.6 ps of the mean at SS (354.7 ps) and
       21.5 ps at FF (208.6 ps), tiles within 10.6 ps, limit 47.1 ps
     - The first routed layout, whose registers lay up to 71.0 ps from the
       mean at SS
   * - Flat timing, func and shift at SS and FF
     - Pass: setup +7.3 ps at SS, hold +9.2 ps at FF in func, +686.8 and
       +9.2 ps in shift
     - A copy of the functional constraints with a 700 ps clock (setup
       -232.8 ps); the layout of section 5 also failed, at -6.6 ps
   * - Scan shift, 16 chains through the tiles
     - Pass: 42,213 scan flops, each chain's length and polarity as traced
       through both netlists
     - A copy with one SI left open (chain 5 broken), and one with a scan
       enable buffer's input tied low (chains 5 and 12)
   * - Scan chain clocks, both levels
     - Pass: top chains 0 to 14 hold only ``clk`` flops and chain 15 its 562
       ``ring_clk`` flops; the tile's 4 chains hold only ``clk`` flops. Each
       flop's clock pin is traced through buffers, inverters, clock gates
       and the tile boundary to a port
     - A top netlist copy with one flop of chain 4 moved to a ``ring_clk``
       leaf (mixed chain), one with a flop clocked from a logic gate
       (untraced clock), and a tile copy with a flop clocked from ``rst_n``
   * - Reset, four-state
     - Pass: ``link_in_credit``, ``link_out_valid`` and ``ring_out_valid``
       known in every cycle after reset, 8 credit pulses
     - A copy whose ``ring_out_valid`` register has an undriven D, and one
       whose reset synchronizer input is tied high (no credits)

The scan check failed once on the final layout itself. Its netlist trace
stopped at a ``CKINVDCx16`` that repair had used as a rebuffer on chain 3,
while the simulation shifted that chain correctly. The trace now follows
clock inverters as inverters, and the check passes.

Flat timing reads each level's final netlist and the flow's own
parasitics, and takes the port budgets from the mean arrival over the
registers of both levels. On the layout of section 5 it failed at -6.6 ps
where sign-off, which sees the tiles through their timing views, had
-0.4 ps.

9. Why the flow over-repairs hold on the link inputs
====================================================

The link's input registers were timed at FF alone, once on the globally
routed database with the flow's estimate (the platform's signal RC and the
clock wires at M5's RC) and once on the detail-routed database with
extracted parasitics. The late clock arrivals, averaged over the registers,
were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Parasitics
     - 289 link input registers (ps)
     - All 8,267 clk registers (ps)
     - Link after the mean (ps)
   * - Estimate, 9_global_route
     - 265.8
     - 250.7
     - 15.1
   * - Extraction, 10_detail_route
     - 230.3
     - 223.3
     - 7.0

The estimate makes every clock wire slower than the routed one (27 ps on
the mean at FF), and the link registers' branch, which runs from the tree's
root to the west edge with few cells, loses 35 ps. Because the port budgets
count from the mean arrival, the link registers stand 8 ps later on average
(up to 25 ps for single registers) in the estimate, and hold repair on the
link inputs adds cells that the routed layout does not need. The ECO stage
times the routed database on extraction and removes the surplus. A fix at
the cause would give the clock estimate the routed layers' RC, or repair the
link inputs' hold only on extracted timing. Either changes the layout, so it
was not tried on the signed-off design, and the ECO stage stays.

10. Credit pulse check
======================

The interface now fixes the cycle of each ``link_in_credit`` pulse, and the
bench compares the pin with a cycle model of the input queue at every edge.
Through the sign-off command the bench passed (15 of 15 items, 327 s,
``h_credit_signoff``) with no credit mismatch in any run. On a copy of the
RTL with the surviving mutant of section 7 applied by hand (the read pointer
compared with 0), 6 of the 11 runs failed on the credit check, for example::

   link_in_credit low in cycle 287 where the cycle model returns a credit
   link_in_credit 1 in cycle 290 where the cycle model returns none

The sign-off's coverage check on the new bench passed (4 of 4 items, 349 s,
``signoff_top_coverage2``). Its mutant check on the new bench
(``signoff run --only mutants -j 8``, ``signoff_top_mutants2``, 657 s)
passed both items: 30 of 30 mutants caught (one more proved equivalent, two
set aside by the command's rule) and 19 of 20 control mutants (one more
proved equivalent). The mutant that compares the read pointer with 0
(number 29 of that draw) is now caught by the ``hazards`` run. One mutant
that the run judged hung (``sent && !queue_empty`` held at 0 in the link
transmitter's count) counts as caught. The one survivor is the control
mutant of section 7 that holds ``read_pointer == write_pointer`` at 1,
equivalent in every reachable state by the argument given there; it stays
listed.

