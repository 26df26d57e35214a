.. ==========================================================================
.. top_route.rst
.. Top layout runs from the clock tree to GDS
.. ==========================================================================

==========================
Top clock tree and routing
==========================

1. Starting point
=================

The top was laid out again against the tile's hand-off views, whose tile
is 87.102 x 58.050 um. With the 92 um spine of the first floorplan the
outline came out at 388.422 x 212.490 um. Synthesis gave about 25,000
cells, and the placed top met setup at SS by 44.8 ps with ideal clocks.

The stages after placement are the clock tree (8_cts), global routing with
repair on the routes (9_global_route), detailed routing on M2 to M7
(10_detail_route), fill (11_fill) and the final database, DEF, netlist and
parasitics (12_final). Each stage loads SS and FF together, so that setup
and hold are repaired at both corners.

2. Congestion at the staging macros
===================================

The first global route left 43,499 tracks of overflow. The congestion map
showed two causes. Over the macros M4 is blocked and M6 is the only
horizontal layer, and the 4 um strips above and below the 84 um A macros
carry every wire to the tile pins in front of the macros.

::

   [INFO GRT-9011] Tightest area (204.1, 92.3) (206.3, 94.6) um: 145% of
   what detailed routing can fill; 6.2% of the die is above 100%.

The capacity held back on each layer was first cut to fit the spine, whose
cells fill under a fifth of its rows. That left 8,830 tracks, still in the
strips, where the demand exceeded even the full capacity. The spine was
then made 100 um tall, so that each strip is 8 um, and the outline became
388.422 x 220.320 um. Soft blockages keep logic out of the strips.

3. Link pins and their buffers
==============================

The remaining overflow lay at the ends of the link's placement region on
the west edge, and the first detailed route stopped there with 182
violations after 13 rounds, all within 30 um of the west edge. The region
keeps other cells out, so the port and hold buffers of the link pins had
been legalized at the region's ends, and 282 of the 425 link pin nets ran
more than 10 um along the edge. The link pins now take only the region's
span of the edge, and every buffer between a link pin and its register
joins the region. Overflow fell to 275 tracks and detailed routing then
took 40 s.

The link's input registers were also clocked up to 75 ps after the mean
at FF, which cost hold buffers that broke setup at SS on the same paths.
Their leaf clusters had strung 22 registers along 56 ps of wire. Clusters
are now held to a span of 20 um. Swapping the clock gates to LVT was tried
for the same fault and made it worse, so it was not kept.

4. Staging macro clocks
=======================

The staging macros' clock pins are taken off the clock before the tree is
built and hung on the nearest leaf of the register tree afterwards. The
first layout chose leaves by distance alone, and three of the four macros
landed on leaves behind clock gates. Sign-off's equivalence check found it:

::

   fail macros: 4 of 2348 macro inputs differ from the synthesised netlist:
   u_stage_mem.g_bank[1].u_sram_b.u_macro/clk, ...

Only leaves reached from the ``clk`` port through buffers alone are taken
now, and the macros hang 16 to 32 um from their leaf buffers.

The same run showed the top synthesized with ``ACC_ENTRIES`` forced to 64
while the RTL and the tile had moved to 96, so the final netlist failed the
workload and 3,733 registers differed from the RTL. The top is now
synthesized with the RTL's own value.

5. Tile abstract
================

The tile's hand-off abstract blocks M1 to M6 over the whole outline,
pins included, and the router found no access point on any of the 2,976
tile pins. The top is therefore routed against its own abstract of the
tile's final database, written with exact shapes within 0.5 um of the
edges. Sign-off reads the same abstract.

6. Results
==========

The runs are compared below at global routing, after repair on the
routes, with the flow's estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - Overflow (tracks)
     - Setup SS (ps)
     - Hold FF (ps)
     - Routing
   * - Spine 92 um, tile flow's layer reserve
     - 43,499
     - 17.8
     - 4.7
     - not started
   * - Reserve cut for the spine
     - 8,830
     - -67.4
     - 6.7
     - not started
   * - Spine 100 um
     - 1,793
     - 1.7
     - 8.7
     - not started
   * - Link pins beside the region, strips blocked
     - 855
     - -34.1
     - -1.7
     - not started
   * - Clusters of 20 um
     - 1,333
     - -5.0
     - 2.8
     - not started
   * - Own tile abstract
     - 1,872
     - 2.3
     - 2.6
     - 182 violations, stopped
   * - Link buffers in the region
     - 275
     - 18.2
     - 10.4
     - 17 violations
   * - Staging macros on ungated leaves
     - 137
     - 18.7
     - 9.9
     - 17 violations
   * - Top at the RTL's ACC_ENTRIES of 96
     - 189
     - 23.9
     - 10.8
     - 17 violations
   * - Hold margin at the link inputs, slew aim
     - 7
     - 5.6
     - 9.9
     - 17 violations

The final layout is described below, from the extracted parasitics of
12_final.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Outline
     - 388.422 x 220.320 um
   * - Cells of the top, without fill and taps
     - 43,890 (6,647.8 um2)
   * - Utilization of the core outside tiles and macros
     - 17.4%
   * - SLVT share
     - 13.6%
   * - Setup at SS
     - 8.9 ps, TNS 0
   * - Hold at SS and FF
     - 36.0 ps and 10.3 ps
   * - Clock tree of ``clk``
     - 239 to 437 ps at SS, register skew 98.3 ps with derates
   * - Router violations
     - 17

7. Open points
==============

Detailed routing ends with 17 spacing violations, two at every tile and
one on M4. Each lies at the tile pins ``sw_data[62]`` and ``sr_data[104]``,
beside a tile shape on M3 and M4 that reaches 17 nm beyond the tile's
outline. The router cannot keep its spacing there, and the tile's layout
must keep the shape inside its edge.
