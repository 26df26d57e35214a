.. ==========================================================================
.. runs.rst
.. Layout runs of every level and their results
.. ==========================================================================

===========================
Layout runs
===========================

Each layout run that was kept is listed below, in the order in which it was
made. Setup WNS and TNS are at SS and hold is the worse of SS and FF, all
from the flow's own timing at the last stage reached, with the
constraints' derates and uncertainty. Overflow is that left after global
routing, and DRC counts the router's violations after detailed routing.
Area is the die area. The record of each run gives its cause and details.

.. list-table::
   :header-rows: 1
   :widths: 9 25 13 9 9 8 9 6 12

   * - Level
     - Run and record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile
     - One select register, tile placement
     - 7_detail
     - 52.5
     - 0
     - not timed
     - not routed
     - not routed
     - 5,196.7
   * - tile
     - Select copy per lane, tile clock tree and routing, section 1
     - 7_detail
     - 62.5
     - 0
     - not timed
     - not routed
     - not routed
     - 5,056.3
   * - tile
     - First route, tile clock tree and routing, section 4
     - 11_fill (stopped)
     - 40.4
     - 0
     - 11.3
     - 0
     - 0
     - 5,056.3
   * - tile
     - Fillers of all Vt, tile clock tree and routing, section 4
     - GDS
     - 46.7
     - 0
     - 9.1
     - 0
     - 0
     - 5,056.3
   * - tile
     - Port buffers, tile clock tree and routing, section 5
     - GDS
     - 38.7
     - 0
     - 9.2
     - 0
     - 0
     - 5,056.3
   * - tile
     - Routing on M2 to M6, supply pins on M6, tile clock tree and routing, section 6
     - GDS
     - 44.6
     - 0
     - 9.5
     - 0
     - 0
     - 5,056.3
   * - top
     - Spine 92 um, top clock tree and routing, section 2
     - 9_global_route
     - 17.8
     - 0
     - 4.7
     - 43,499
     - not routed
     - 82,536
   * - top
     - Spine 100 um, top clock tree and routing, section 2
     - 9_global_route
     - 1.7
     - 0
     - 8.7
     - 1,793
     - not routed
     - 85,577
   * - top
     - Own tile abstract, top clock tree and routing, section 5
     - 10_detail_route (stopped)
     - 2.3
     - 0
     - 2.6
     - 1,872
     - 182
     - 85,577
   * - top
     - Link buffers in the link region, top clock tree and routing, section 3
     - GDS
     - 24.7
     - 0
     - 7.7
     - 275
     - 17
     - 85,577
   * - top
     - Staging macros on ungated leaves, top clock tree and routing, section 4
     - GDS
     - 24.1
     - 0
     - 9.6
     - 137
     - 17
     - 85,577
   * - top
     - Top at the RTL's ACC_ENTRIES, top clock tree and routing, section 4
     - GDS
     - 24.6
     - 0
     - 8.3
     - 189
     - 17
     - 85,577
   * - top
     - Hold margin at the link inputs, top sign-off run, section 3
     - GDS
     - 8.9
     - 0
     - 10.3
     - 7
     - 17
     - 85,577
   * - top
     - Hand-off tile abstract, macro clock buffers, kept port buffers, top
       sign-off runs, section 4
     - GDS
     - 8.7
     - 0
     - 10.1
     - 349
     - 0
     - 85,577
   * - top
     - M8 and M9 straps at 7.2 um, top sign-off runs, section 5
     - GDS
     - 3.2
     - 0
     - 10.1
     - 329
     - 0
     - 85,577
   * - top
     - Link input ECO and tile scan enable buffers, top sign-off runs,
       sections 6 and 7
     - GDS
     - 15.3
     - 0
     - 9.2
     - 260
     - 0
     - 85,577
   * - top
     - Outline attempt 1, macros turned, top_outline.rst
     - 10_detail_route
     - 19.9
     - 0
     - 12.5
     - 313
     - 2,064
     - 75,404
   * - top
     - Outline attempt 2, spine 92 um, top_outline.rst
     - 10_detail_route
     - -29.2
     - -96.2
     - 10.2
     - 10,353
     - 16
     - 82,535
   * - top
     - Outline attempt 3, macros turned and lowered, top_outline.rst
     - 9_global_route
     - 23.3
     - 0
     - 12.7
     - 292
     - not routed
     - 75,404
   * - both
     - Clean-checkout make signoff at ff41c3a, clean_signoff.rst
     - GDS and sign-off
     - 15.7
     - 0
     - 8.4
     - 260
     - 0
     - 85,577
   * - both
     - Release run at e3a902c: make signoff, make handoff check-handoff, release.rst
     - GDS, sign-off and hand-off
     - 15.7
     - 0
     - 8.4
     - 260
     - 0
     - 85,577
   * - tile
     - Pins on the west 52 um of the edge, top_outline_1_1.rst
     - GDS
     - 45.3
     - 0
     - 10.9
     - 0
     - 0
     - 5,056.3
   * - top
     - Release 1.1 attempt 1, no strip, top_outline_1_1.rst
     - 9_global_route
     - -39.0
     - -262.6
     - 0.1
     - 3,760
     - not routed
     - 81,147
   * - top
     - Release 1.1 attempt 2, strip below the cluster, top_outline_1_1.rst
     - 9_global_route
     - -37.4
     - -382.0
     - 0.0
     - 6,951
     - not routed
     - 83,276
   * - top
     - Release 1.1 attempt 3 with 222-site channels (12.006 um), top_outline_1_1.rst
     - GDS
     - 17.8
     - 0
     - 10.0
     - 1,094
     - 0
     - 85,407
   * - top
     - Release 1.1 attempt 3, link hold margin 4 ps, top_outline_1_1.rst
     - GDS
     - 20.5
     - 0
     - 10.3
     - 904
     - 0
     - 85,372
   * - top
     - Release 1.1 attempt 3, link hold margin 9 ps, top_outline_1_1.rst
     - GDS
     - 15.3
     - 0
     - 10.1
     - 868
     - 0
     - 85,372
   * - both
     - Release run at b097630: make signoff, make handoff check-handoff, release_1_1.rst
     - GDS, sign-off and hand-off
     - 19.9
     - 0
     - 8.9
     - 868
     - 0
     - 85,372
   * - top
     - ReLU ECO on release 1.1's routed top, layout sign-off, eco_relu.rst
     - ECO, GDS, sign-off without bench checks
     - 18.6
     - 0
     - 8.9
     - incremental, 0 markers after detailed routing
     - 0
     - 85,372
   * - both
     - Release run at a1ec717 with the ECO: make signoff, the ECO's sign-off again at six jobs, make handoff check-handoff, release_1_2.rst
     - GDS, ECO, sign-off and hand-off
     - 18.6
     - 0
     - 8.9
     - incremental, 0 markers after detailed routing
     - 0
     - 85,372
   * - both
     - Release run at bef294f, bench changes only: make signoff in one go, make handoff check-handoff, release_1_3.rst
     - GDS, ECO, sign-off and hand-off
     - 18.6
     - 0
     - 8.9
     - incremental, 0 markers after detailed routing
     - 0
     - 85,372
   * - top
     - 2:1 outline, zones and split crossing nets, attempt 7 of top_outline_2_0.rst
     - 9_global_route
     - -32.0
     - -270.7
     - 10.2
     - 857
     - not routed
     - 84,658
   * - top
     - 2:1 outline, logic with the registers it feeds, attempt 9 of top_outline_2_0.rst
     - 12_final
     - 0.9
     - 0
     - 8.9
     - 9
     - 0
     - 84,658
   * - top
     - 2:1 outline, fewest crossings, M6 straps at 10.8 um, attempt 12 of top_outline_2_0.rst (release 2.0's layout)
     - 12_final
     - 7.6
     - 0
     - 10.6
     - 0
     - 0
     - 84,658
