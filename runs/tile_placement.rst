.. ==========================================================================
.. tile_placement.rst
.. Tile layout runs from floorplan to detailed placement
.. ==========================================================================

===========================
Tile placement
===========================

1. Floorplan and scan
=====================

The tile was laid out at ``ACC_ENTRIES`` = 96, the RTL's default. Its
synthesized cells cover 2,797.4 um2. At 54% utilization and three wide by two
high, the core is 88.290 x 58.860 um (218 rows of 1,635 sites, 5,196.7 um2),
which gives a starting utilization of 53.83%. The 373 signal pins lie on M3
along the north edge, spread evenly in group order, with each chain's scan
ports at the edges of its band. The power grid has M1 and M2 rails and M5
and M6 straps at 5.4 um, and the M6 straps are the supply pins.

All 4,083 flops became scan flops, which raised the utilization from 54.3% to
60.0% (taps included). After the first global placement they were stitched
into four chains of 1,020, 1,021, 1,021 and 1,021 flops, and the scan enable
got 183 buffers in two levels. The floorplan check passes on the placed
database.

2. Stage results
================

Each stage was timed at SS with the functional constraints (5% derates, 28 ps
setup uncertainty) and ideal clocks. The figures below are those of the stage
reports. Utilization counts cells and taps over the core.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 12 16 12

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - 1_floorplan
     - 102.0
     - 0
     - 17,754
     - 54.26%
     - 10.05%
   * - 2_scan_swap
     - 86.8
     - 0
     - 17,754
     - 59.99%
     - 10.05%
   * - 3_place_initial
     - -335.4
     - -317,503
     - 17,754
     - 59.99%
     - 10.05%
   * - 4_scan_stitch
     - -341.6
     - -343,054
     - 17,933
     - 60.34%
     - 9.95%
   * - 5_place
     - -333.0
     - -373,245
     - 17,933
     - 60.34%
     - 9.95%
   * - 6_repair
     - 54.2
     - 0
     - 18,750
     - 62.28%
     - 10.03%
   * - 7_detail
     - 52.5
     - 0
     - 18,750
     - 62.28%
     - 10.03%

The placement target of -47 ps is met by 99.5 ps.

3. Accumulate loop
==================

The first layout, at 64 entries, ended the repair stage at -125.1 ps with
electrical repair alone, all of it on the accumulate loop. At 96 entries the
same stage gives -203.6 ps (TNS -107,509 ps). The worst path runs from the
accumulator tile select ``u_mac_array.acc_select[5]`` to
``u_acc_rf.g_tile[5].g_row[1].g_col[6].value[31]``:

.. code-block:: text

   Fanout  Delay    Time
       3   135.2   135.2 ^ u_mac_array.acc_select[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       7    42.2   177.5 v _18632_/Y (INVx3_ASAP7_75t_SL)
       4    25.9   203.4 ^ _21161_/Y (INVx6_ASAP7_75t_SL)
      41    85.1   288.5 ^ load_slew175/Y (BUFx6f_ASAP7_75t_R)
      40   125.4   413.9 ^ load_slew176/Y (BUFx5_ASAP7_75t_R)
       1    44.5   458.3 ^ _27572_/Y (OA222x2_ASAP7_75t_SL)
                 ...       six-way read select, then the 32-bit add
       7    33.5   999.4 ^ _28885_/Y (MAJx2_ASAP7_75t_SL)
       6    21.9  1021.3 v _28890_/Y (INVx1_ASAP7_75t_SL)
       1    61.1  1082.4 v _29052_/Y (AO331x1_ASAP7_75t_R)
                  878.8    data required time
                 -203.6    slack (VIOLATED)

Each bit of ``acc_select`` is one register whose output reaches about 1,340
loads through inverters and buffers: the read select of 16 entries of 32
bits, the write-back select of the same entries and their clock gate enables.
The select reaches its first gate after 414 ps, where the loop's estimate
allowed for a registered select next to the adder. The cause lies in the RTL,
and copies of the select register near their loads are the fix there.

Setup repair with logic and pins kept (``repair_timing -setup
-skip_pin_swap``) was added to the repair stage after ``repair_design``. At
96 entries it resized 4,824 cells, 3,323 of them by Vt, and left the worst
path at +54.2 ps with 10.03% of the cells SLVT. The table below gives the
repair stage at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Repair stage
     - WNS 64 (ps)
     - TNS 64 (ps)
     - WNS 96 (ps)
     - TNS 96 (ps)
   * - Electrical repair only
     - -125.1
     - -32,297
     - -203.6
     - -107,509
   * - With setup repair
     - 48.5
     - 0
     - 54.2
     - 0

4. Density
==========

The first global placement asked for a density of 0.60, below the 0.61 that
the scan flops need. At 64 entries, densities of 0.60, 0.65 and 0.70 ended
within 7 ps of each other after detailed placement (51.6, 44.5 and 45.2 ps),
and 0.65 was kept.

5. Checks
=========

The synthesized and the placed netlists were proved equal to the RTL with
``scan_en`` held low and the scan outputs taken off. The early sign-off run on
the placed DEF passed its lock, placement (taps), sdc, constrained and
exceptions checks.

Not checked here: hold at either corner, the shift mode's timing, clock tree
synthesis and routing. The slack above uses ideal clocks, so the clock tree's
skew is still to come out of it.
