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
give them. The views hold the port arcs of both clocks, with ``scan_en`` free
so that the scan arcs are present for the shift mode. The abstract gives the
M9 straps as the pins of ``VDD`` and ``VSS``.

1. Clocks
=========

``clk`` is the compute clock at 941 ps and enters on the west edge. The link
port budgets count from the mean clock arrival at the unit's link registers, so
the cluster's tree must deliver ``clk`` to the cores' link registers at the
same time. The insertion delay from the ``clk`` pin to those registers is given
in the block's Liberty view and in the release figures. In the top's whole
sign-off run the mean arrival of clk at its 439 link port registers was
355 ps at SS, 261 ps at TT and 210 ps at FF, with every port register within
26 ps of it. ``ring_clk`` is the
register ring's clock at 4.0 ns and enters on the south edge. The two clocks
are asynchronous, and the block crosses between them internally.

2. Resets
=========

Both resets are asynchronous inputs, active low. ``rst_n`` must be low for at
least 8 ``clk`` cycles with ``clk`` running, and must also reset the cores' ends
of the link, which must leave reset within 4 cycles of the block. ``ring_rst_n``
must be low for at least 4 ``ring_clk`` cycles with ``ring_clk`` running, and
the ring master sends nothing for 4 ring cycles after it rises.

3. Link and ring
================

The cores' end of the link waits 8 cycles after its own reset before its first
``link_out_credit`` pulse and holds at most 16 unused result credits. It sends a
beat only with a credit. The ring master sends the block no write or commit
between a commit and its return, and commits again after any ``rst_n`` that
the ring did not see.

4. Power
========

The block's supplies are ``VDD`` and ``VSS`` on its M9 mesh. The static drop
inside the block is held to 2.0% of the supply, and that inside each tile to
1.0%, with the supplies fed at the M9 straps. The cluster's grid must keep its
own drop to the block's pins within the share that remains of the 3% limit.
The block's drop is analysed with each M9 strap fed at four points 50 um
apart along it (25, 75, 125 and 175 um from the south edge), so the
cluster must feed every strap at least that densely.

5. Test
=======

The block has sixteen scan chains from ``scan_in[k]`` to ``scan_out[k]``, which
shift in ``shift`` mode at 10 ns with ``scan_en`` high. Chain 15 is clocked by
``ring_clk`` and the others by ``clk``. The chains invert, because the scan
flip-flops have an inverted output, and the chain lengths are given in the
release figures.
