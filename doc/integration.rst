.. ==========================================================================
.. integration.rst
.. Notes for the cluster integrator
.. ==========================================================================

=============================
Orchid-MXU integration notes
=============================

Orchid-MXU is delivered as a hard block, ``mxu_top``, with its GDS, LEF
abstract, gate-level netlist, Liberty timing views, parasitics and constraints.
The ports and the protocols are specified in the Orchid-MXU interface document.
This document gives what the cluster must provide around the block.

Each timing view is written with one corner loaded, from constraints that set
no drivers, loads, uncertainty or derates, so the cluster's constraints must
give them. The top's views are written from the sign-off's extraction of the
final layout. Under the sign-off's port budgets and without a derate, their
link input arcs give 35 to 63 ps more setup and hold slack than the sign-off,
which derates every cell and net by 5% each way, and their output arcs agree
with it within 2 ps (section 7, and the run record of the hand-off check and
the extraction). The views hold the port arcs of both clocks, with ``scan_en``
free so that the scan arcs are present for the shift mode. The abstract gives
the M9 straps as the pins of ``VDD`` and ``VSS``.

The block's clock gates are the kit's ``ICG`` cells. Their Liberty clock arcs
hold only while the enable or the test enable is not held at a constant, so
with ``scan_en`` set to 1 for the shift mode OpenSTA clocks none of the
registers behind them. The project's own timing checks therefore read copies
of the kit's sequential Liberty without that condition (``make`` builds them
in ``build/timing/lib``), and a cluster that times the block's netlist in
shift mode needs the same.

1. Outline and pins
===================

The block is 411.480 x 205.740 um (84,658 um2, 2:1), with its origin at the
lower left corner. Its pins sit on two edges, and the LEF abstract is the
source of every coordinate. The placement by edge is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Pins
     - Edge and layer
     - Span
   * - ``clk``, ``rst_n``, ``link_*`` (428 pins)
     - West, M4
     - The spine's span less 10 um at each end, 70.2 to 135.4 um from the
       south edge
   * - ``ring_*``, ``scan_in[15]``, ``scan_out[15]`` and the scan pins of
       chains 0 to 7 (86 pins)
     - South, M5
     - The mouth between tiles 4 and 5, 92.2 to 104.0 um from the west edge
   * - ``scan_en``
     - South, M5
     - The middle mouth, 191.2 um from the west edge
   * - Scan pins of chains 8 to 14 (14 pins)
     - South, M5
     - The mouth between tiles 6 and 7, 290.3 to 302.1 um from the west
       edge
   * - ``VDD``, ``VSS``
     - M9 straps
     - 1.6 um wide, 7.2 um apart, across the whole die

The block routes signals on M2 to M7 and its power on M8 and M9, so the
cluster may route over it only above M9.

2. Clocks
=========

``clk`` is the compute clock at 941 ps and enters on the west edge. The link
port budgets count from the mean clock arrival at the unit's link registers, so
the cluster's tree must deliver ``clk`` to the cores' link registers at the
same time. The insertion delay from the ``clk`` pin to those registers is given
in the block's Liberty view and in the release record's figures of the
hand-off check, which reads the mean arrival of clk at the 439 link port
registers at each corner. ``ring_clk`` is the
register ring's clock at 4.0 ns and enters on the south edge. The two clocks
are asynchronous, and the block crosses between them internally.

3. Resets
=========

Both resets are asynchronous inputs, active low. ``rst_n`` must be low for at
least 8 ``clk`` cycles with ``clk`` running, and must also reset the cores' ends
of the link, which must leave reset within 4 cycles of the block. ``ring_rst_n``
must be low for at least 4 ``ring_clk`` cycles with ``ring_clk`` running, and
the ring master sends nothing for 4 ring cycles after it rises. At power-up,
``rst_n`` must stay low until ``ring_rst_n`` has been low for 4 ``ring_clk``
cycles with ``ring_clk`` running.

4. Link and ring
================

The port budgets assume the drive and load below, which the cluster's
constraints must match or improve on. Every budget counts from the mean
clock arrival at the block's port registers (section 2).

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Ports
     - Mode
     - Budget outside the block
     - Drive and load
   * - ``link_*`` inputs and outputs
     - func, shift
     - 612 ps input and output delay
     - BUFx4 drive, 5 fF load
   * - ``ring_in_*``, ``ring_out_*``
     - func, shift
     - 1.8 ns input and output delay at 4.0 ns
     - BUFx4 drive, 5 fF load
   * - ``scan_in*``, ``scan_out*``
     - shift
     - 40% of the 10 ns shift period
     - BUFx4 drive, 5 fF load
   * - ``clk``, ``ring_clk``, resets, ``scan_en``
     - func
     - Not timed as data
     - BUFx4 drive, 5 fF load

The cores' end of the link waits 8 cycles after its own reset before its first
``link_out_credit`` pulse and holds at most 16 unused result credits. It sends a
beat only with a credit. The ring master sends the block no write or commit
between a commit and its return, and commits again after any ``rst_n`` that
the ring did not see.

Bit 13 of a channel's shift and zero point field (``field`` = 1) enables
ReLU for that channel (Orchid-MXU interface document, sections 4.4 and 6.1).
It is part of the block's function in the RTL, as it was of release 1.2's
ECO. The bit resets to 0, which gives plain scaling. It is committed with the
table like the other fields, and a read of the field returns it. Release 1.1
ignored the bit, so software written for it must clear the bit in every
write of the field.

5. Power
========

The block's supplies are ``VDD`` and ``VSS`` on its M9 mesh. The static drop
inside the block is held to 2.0% of the supply, and that inside each tile to
1.0%, with the supplies fed at the M9 straps. The cluster's grid must keep its
own drop to the block's pins within the share that remains of the 3% limit.
The block's drop is analysed with the supplies fed at the points below, and
the cluster must feed at least those points: every third M9 strap of each
net, 21.6 um apart, each at 25, 75, 125 and 175 um from the south edge. The
fed ``VDD`` straps stand at 8.28 + 21.6k um from the west edge and the fed
``VSS`` straps at 5.08 + 21.6k um, for k = 0 to 17, so the easternmost fed
straps stand at 375.48 and 372.28 um. The straps east of them, up to
408.28 um on the 411.48 um die, are fed through the mesh alone. The budgets
of the two levels take the whole 3% (2.0% in the top and 1.0% in each
tile), and the measured drops of release 2.0 are 1.40% in the top and 0.31%
in a tile, so the cluster's grid may drop at most 1.29% to the block's
straps while both levels stay at their measured figures.

On the sustained workload of the testbench (outer products into one
accumulator tile while row slices of another are read out), the block draws
91.67 mW at TT. Of that, 75.11 mW are the hard macros as the sign-off counts
them: the eight tiles at 5.51 mW each from the tile's own run (44.06 mW) and
the four staging macros (31.05 mW). The staging macros have a typical
timing view only and no layout, so their power (6 mW per 256x128 macro and
3.5 mW per 256x64 macro in the IR analysis), their timing and the drop
around them are estimates.

These figures come from release 2.0's layout: the drops and the total power
from its release run, and the shares of the power from a run of the
sign-off's power and IR checks on the same layout, rebuilt from the
committed files (run record of release 2.0, section 8).

6. Test
=======

The block has sixteen scan chains from ``scan_in[k]`` to ``scan_out[k]``, which
shift in ``shift`` mode at 10 ns with ``scan_en`` high. Chain 15 is clocked by
``ring_clk`` and the others by ``clk``. Chain 14 holds 4,173 flip-flops and
chain 15 holds 578, and chains 0 to 13 share the other 38,155, 2,724 to
2,726 each, 42,906 in all. Chains 2, 4, 6, 8, 10, 11, 12 and 14 invert from
``scan_in`` to ``scan_out``, and the others do not. These are the lengths and
polarities that the project's scan check traced through the final netlists
of release 2.0's layout and shifted through every chain (run record of
release 2.0, section 8). The shift frequency is 100 MHz.

7. Delivered files
==================

``make handoff`` writes every file below into ``build/handoff``, with a
manifest that gives each file's make step, checksum and commit: for the top,
the merged GDS (tiles included, the staging macros as empty cells), the LEF
abstract, Liberty at SS, TT and FF, the final netlist, SPEF under each corner's
name and the SDC of each mode at each corner; for the tile, the same set. The
SPEF files are the whole sign-off's extraction of each level, in which the vias
have resistance. The kit's extraction rules have one process corner, so the
three SPEF files of a level are equal. The top's Liberty views are written from
that extraction. The tile's views are those that the top was laid out and
signed off with, written from the layout's own extraction, which gives the vias
no resistance. Written from the sign-off's extraction instead, the tile's hold
arcs move by -2.8 to +4.5 ps at FF and by -6.9 to +10.1 ps at SS, and its
clock-to-output arcs by -3.4 to +0.7 ps, as means over each arc's table (run
record of the hand-off check and the extraction).

The project's mode constraints take the port budgets from the layout's mean
clock arrival through a helper of the sign-off command, which picks the
register nearest the mean as the budgets' reference pin. The hand-off
constraints are those files with that pin written out for each corner and
every clock propagated (``scripts/resolve_sdc.tcl`` on the final layout), so
they read in any SDC timing tool without the helper. The reference registers
differ by corner, because the register nearest the mean differs.
``make check-handoff`` reads the top's views back: the LEF pins against the
netlist's ports, edges and layers; each Liberty's link arcs against the
sign-off figures; each SPEF's annotation of its netlist; the GDS cells against
the LEF outlines; and each hand-off constraint file of both levels, read with
its netlist and without the helper, for the worst setup and hold slack and the
clock arrival at its reference registers against the sign-off run of the same
mode and corner, within 5 ps. Every step reads the sign-off's extraction, so
that only the views or the constraints differ from what was signed off.
