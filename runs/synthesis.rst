.. ==========================================================================
.. synthesis.rst
.. Tile synthesis runs and the register file size
.. ==========================================================================

===========================
Tile synthesis
===========================

1. First synthesis
==================

The tile was synthesized at ``ACC_ENTRIES`` = 64 with the SS Liberty of all
three Vt flavours, RVT first, and the functional constraints. Registers keep
their names and polarity, DFFHQx4 is barred, and the flops and clock gates are
RVT. The run gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 16 20

   * - ``ACC_ENTRIES``
     - Cells
     - Registers
     - Area (um2)
     - SLVT
     - Worst slack
     - Layout estimate
   * - 64
     - 14,062
     - 3,057
     - 2,176.2
     - 10.4%
     - -53.4 ps
     - missed by 3 ps

The worst slack is the synthesis timer's, with ideal clocks and wire loads by
fan-out. Its worst path runs from ``mac_b_q[7]`` through the first
multiplier stage, whose B register drives 31 loads. The layout estimate adds
wires, a clock tree and port buffers, and its worst path is the slice read
output register to ``sr_data``. Both are within the 3% by which layouts part
from the estimate.

The tile is about half of the planned 26,000 cells. The register file needs
no write multiplexer, because every entry has its own clock gate (70 gates in
all), and most of the planned 15,000 cells of ``acc_rf`` are not there.

2. Other sizes
==============

The other accepted sizes were synthesized with the same script and
constraints, to see which comes nearest to 26,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 16 20

   * - ``ACC_ENTRIES``
     - Cells
     - Registers
     - Area (um2)
     - SLVT
     - Worst slack
     - Layout estimate
   * - 32
     - 9,755
     - 2,031
     - 1,520.7
     - 7.4%
     - -75.1 ps
     - met by 3 ps
   * - 48
     - 11,416
     - 2,544
     - 1,788.1
     - 9.9%
     - -68.3 ps
     - met by 1 ps
   * - 64
     - 14,062
     - 3,057
     - 2,176.2
     - 10.4%
     - -53.4 ps
     - missed by 3 ps
   * - 80
     - 15,487
     - 3,570
     - 2,450.3
     - 9.8%
     - -50.3 ps
     - missed by 6 ps
   * - 96
     - 17,754
     - 4,083
     - 2,797.4
     - 10.0%
     - -55.4 ps
     - missed by 10 ps

Each 16 entries add about 510 registers and 1,400 to 2,300 cells. The largest
accepted size, 96, comes nearest to 26,000 cells and is still 32% short of
it. The RTL's default has since been set to 96, and the tile's layout runs
at that size.

3. Not checked
==============

The sizes 32, 48 and 80 were neither laid out nor proved equivalent, and
their slack figures rest on the synthesis estimate only.
