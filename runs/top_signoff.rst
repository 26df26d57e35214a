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
