.. ==========================================================================
.. spec.rst
.. Orchid-MXU specification, floorplan and clocking
.. ==========================================================================

===========================
Orchid-MXU specification
===========================

Orchid-MXU is the INT8 matrix accumulator unit of a four-core cluster. It
computes 16x8 outer products of signed INT8 vectors into wrapping INT32
accumulators at 128 multiply-accumulates (MACs) per cycle, and reads the
accumulators out through a per-channel scaler as packed INT8 results. It runs at
1.0625 GHz (941 ps) on ASAP7 and is hardened as two levels: the tile
``mxu_tile``, placed eight times, and the top ``mxu_top``, which holds the tiles,
four staging SRAMs and the unit's own logic. The ports, commands and results are
specified in the Orchid-MXU interface document. This document gives the
structure, the pipelines, the clocking, the budgets and the floorplan that the
implementation is built to.

1. Function and performance
===========================

The unit's targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Target
     - Figure
   * - Compute clock ``clk``
     - 941 ps
     - ``period_ns``
   * - Peak MAC rate
     - 128 per cycle (136 GMAC/s)
     -
   * - Sustained MAC rate, workload of section 5
     - at least 126 per cycle
     - ``macs_per_cycle``
   * - Readout rate
     - 4 values per cycle
     -
   * - Row readout latency, uncontended
     - at most 14 cycles
     - ``row_latency_cycles``
   * - Accumulator entries per tile
     - 96 (32 to 96 accepted)
     - ``ACC_ENTRIES``

The figures ``macs_per_cycle`` and ``row_latency_cycles`` are measured by the
testbench at the ports, in its ``workload`` and ``latency`` runs.

2. Structure
============

2.1 Units
---------

Commands enter on the west edge, operands are staged in the SRAMs at the middle
of the spine, feeders stream them east and west to the tiles, and readout flows
back from the tiles through the gather, the scaler and the packer to the west
edge. The units and their planned sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Unit
     - Level
     - Function
     - Planned cells
   * - ``link_rx``
     - top
     - Input register at the pins, 8-entry input queue, credit grant
     - 4,500
   * - ``link_tx``
     - top
     - 4-entry output queue with bypass, credit count, output register
     - 1,200
   * - ``cmd_seq``
     - top
     - Decode, in-order dispatch to three engines with one pending slot each,
       scoreboard, output entry reservation
     - 1,500
   * - ``stage_mem``
     - top
     - Four SRAM wrappers, bank selection, one write holding register per
       macro
     - 600
   * - ``feeder``
     - top
     - Bank multiplexer, A slicing (two elements per tile), B broadcast,
       distribution registers
     - 1,500
   * - ``slice_gather``
     - top
     - Slice requests to the tiles, gather as two 64-bit halves: a 4-to-1
       select of each half across tiles 0, 1, 4 and 5, and the final 2-to-1
       between west and east
     - 1,300
   * - ``gather_east``
     - top
     - The gather's 4-to-1 select of each half across tiles 2, 3, 6 and 7,
       east of the macro cluster, without registers
     - 400
   * - ``slice_write_east``
     - top
     - Copy of the slice write state for tiles 2, 3, 6 and 7, east of the
       macro cluster: the pending slot's and the running command's data from
       the queue's bus, and the spine registers
     - 2,700
   * - ``scaler``
     - top
     - Four lanes of INT32 x UINT16, rounding shift, zero point, saturation,
       ReLU; active channel table
     - 5,500
   * - ``packer``
     - top
     - Assembly of INT8 values into 128-bit results with their tag
     - 500
   * - ``ring_node``
     - top
     - Ring protocol, working table, table crossing into ``clk``
     - 1,400
   * - ``mac_array``
     - tile
     - 16 signed 8x8 multipliers, two pipeline stages
     - 9,000
   * - ``acc_rf``
     - tile
     - ``ACC_ENTRIES`` x 32-bit register file, four ports, 16 accumulate
       adders
     - 15,000
   * - tile I/O
     - tile
     - Registers at every tile pin
     - 2,000

2.2 Distribution of the accumulators
------------------------------------

An accumulator tile is 16 rows by 8 columns of INT32 values. Tile ``u_tile_i``
holds rows ``2i`` and ``2i+1`` of every accumulator tile, receives A elements
``2i`` and ``2i+1`` and all eight B elements, and performs 16 of the 128 MACs
of each outer product. Each tile holds ``ACC_ENTRIES``/16 accumulator tiles of
16 entries.

``ACC_ENTRIES`` was set from trial synthesis of the tile, as the value in 32 to
96 whose cell count comes nearest the estimate of 26,000. The counts are below.
The register file needs no write multiplexer, because each entry has its own
clock gate, so the tile is smaller than planned at every size. The unit is
built with 96 entries, six accumulator tiles.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``ACC_ENTRIES``
     - Tile cells
     - Area (um2)
     - Accumulator tiles
   * - 32
     - 9,755
     - 1,520.7
     - 2
   * - 48
     - 11,416
     - 1,788.1
     - 3
   * - 64
     - 14,062
     - 2,176.2
     - 4
   * - 80
     - 15,487
     - 2,450.3
     - 5
   * - 96
     - 17,754
     - 2,797.4
     - 6

These counts come from the first synthesis of the tile, recorded in the runs.
A later change gave each accumulate lane its own copy of the tile select, which
removed the select's buffer tree and brought the 96-entry tile to 16,457
cells.

The register file's accumulate ports read and write the 16 entries of one
accumulator tile (512 bits) in one cycle, so outer products into one
accumulator tile issue back to back. Its slice ports move four values (128 bits)
per cycle. A row of eight values takes two cycles from one tile. A column of
sixteen values takes four cycles, two tiles a cycle, and each tile drives its
pair of values on the 64-bit half that the request names.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The unit has two clocks, listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Period
     - Shift
     - Loads
   * - ``clk``
     - 941 ps
     - 10 ns
     - Top logic, four SRAMs, eight tiles
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - ``ring_node`` ring side only

``clk`` enters on the west edge. The top's tree drives its own registers, the
four SRAM clock pins and the eight tile clock pins, and each tile has its own
tree. The top's tree is balanced to the tiles' insertion delay from their timing
views. ``ring_clk`` enters on the south edge.

3.2 Modes
---------

The unit has two modes. In ``func`` both clocks run at their rated periods and
``scan_en`` is low. In ``shift`` both clock ports run at 10 ns and ``scan_en``
is high. Every clock gate is an integrated clock gate cell behind a wrapper,
with its test enable on ``scan_en``, so every register clocks in ``shift``.

3.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous at their pins and each is
sampled by a two-flop synchronizer in its own domain. A register with a reset
takes it synchronously from the synchronized reset, because no ASAP7 scan
flip-flop has an asynchronous reset. The top sends the tiles a registered copy
of the synchronized ``rst_n``, and each tile registers it once more at its
pin.

Every register resets except those listed below, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers without reset
     - Reason
   * - Held source table and its ``relu`` bits
     - A ring reset must not change data that the compute domain may be
       capturing (section 6)
   * - Accumulators
     - Their contents are kept through a reset (interface document, section
       4.3)
   * - Synchronizer flip-flops, the top's and the tiles' copies of ``rst_n``
     - They carry the reset or follow their input within two cycles, well
       inside the minimum reset length
   * - Data of pipelines, queues and holding registers
     - They are read only under a valid bit, request or flag that resets

The minimum reset lengths follow from this chain. ``rst_n`` takes two cycles
through the synchronizer and two more to reach the tiles' registers, and every
pipeline of the unit is cleared by one active edge. That is 5 cycles, so the
minimum of 8 leaves a margin of 3. ``ring_rst_n`` takes two ring cycles
through its synchronizer and clears the ring side in one, so 4 ring cycles
leave a margin of 1. The effect of each reset alone is given in the interface
document, section 7.

4. Pipelines
============

4.1 MAC path
------------

A MAC command streams one outer product per cycle. The address is registered
into the streaming bank's macros, the read data is registered at the macros'
pins, the feeder selects the bank and registers the operands for distribution,
the tile registers them at its pins, multiplies in two stages and accumulates in
the next cycle.

4.2 Readout path
----------------

A one-row read is budgeted at 12 cycles against the bound of 14, as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - Command on the link pins, registered at the edge
   * - 1
     - Decode and dispatch to the slice engine
   * - 2, 3
     - Slice request registered in the spine, then at the tile's pins
   * - 4
     - Register file read, registered at the tile's output
   * - 5
     - Gather select, registered
   * - 6 to 9
     - Scaler
   * - 10
     - Packer takes the first four values
   * - 11
     - Second four values merge into the link output register
   * - 12
     - Result on the pins

The first result of a read of two or more rows holds two rows (interface
document, section 5.1), which are 16 values in four groups of four. The
register files read them in cycles 4 to 7, the fourth group merges into the
link output register in cycle 13, and the result reaches the pins in cycle 14.
The two spare cycles therefore exist only for a one-row read. A multi-row read
has none, so no stage may be added on the readout path.

The scaler takes four values a cycle through four stages, and each value
carries the entry of its channel with it. Stage 1 registers the value with that
entry, taken from the active table, or from the shadow copy when the first
values of a slice read take a pending table (section 6). Stage 2 registers the
exact 48-bit product. Stage 3 shifts the product and registers the low ten bits
of the floor quotient, its sign, a flag for a quotient within -512 to 511 and
the rounding decision. A quotient outside that range saturates whatever the
zero point, so its other bits are not kept. Stage 4 adds the zero point and the
rounding bit, saturates, and loads the scaler's output register.

From release 1.2 each entry also holds the ``relu`` bit. Stage 1 selects it
with the rest of the entry, through the same shadow bypass, and stages 1 to 3
carry it in one register per lane (``relu_s1`` to ``relu_s3``). Stage 4 gives
the zero point in place of the saturated sum when ``relu_s3`` and the sign of
the floor quotient (``sign_s3``) are both set. This equals the rule of the
interface document, section 4.4, which takes the sign of the rounded quotient.
The two signs differ only when a floor quotient of -1 rounds up to 0, and a
quotient of 0 gives the zero point as well. The select lies before the output
register, so the scaler keeps four stages and the readout keeps the cycles
above.

4.3 Load path
-------------

A load beat leaves the input queue into a holding register of the macro that
it writes. The A holding register writes two vectors in two cycles and the B
holding register four vectors in four cycles. Refills are sent as two A beats
followed by one B beat, so the A and B macros of a bank are written in the same
cycles, one vector each per cycle.

5. Sustained throughput
=======================

Requirement 8's workload runs MAC commands of 256 outer products from
alternating banks into one accumulator tile, while 16-row slice reads of another
accumulator tile run at four values per cycle. A bank refill is bound by the
macros' single port, not by the link: it takes 256 write cycles on each macro of
the bank, exactly the 256 cycles in which the other bank streams. The first
write into a bank is released in the cycle after its last read, and the first
read of a bank in the cycle after its last write. The hand-over between banks is
budgeted at 2 idle MAC cycles, within the 4 per command that the target allows
(128 x 256 / 260 = 126.0). The link then carries 192 operand beats, one MAC
command and eight 16-row readout commands per 256 cycles, 79% of its capacity.

6. Channel table crossing
=========================

Ring writes go to a working table in the ``ring_clk`` domain. A commit copies it
into a held source register, which has no reset so that a ring reset cannot
change data that the compute domain is capturing, and starts a four-phase level
handshake. The request and the acknowledge each cross through a two-flop
synchronizer. The compute domain copies the held table into its shadow copy
while the request is high, which makes the table a qualified crossing, and
returns with the acknowledge a flag that says whether it loaded the table. The
ring side returns the commit flit with that status once the handshake is idle.

A flag of the compute domain (``fresh``) is set by ``rst_n`` and cleared once
the synchronized request is seen low, and a table is loaded only when the
request rises while the flag is clear. A request that is already high when the
compute domain leaves reset is therefore acknowledged but never loaded, and
the reset table stays in use. Its commit returns with status 2 unless a ring
reset drops it. This covers both resets during a transfer whose request rose
before the compute domain left reset. At power-up the request is defined only
once ``ring_rst_n`` has acted, so ``rst_n`` is released after it (interface
document, section 7).

The scaler makes the shadow copy active when the first values of the next slice
read enter it, and the table's entries travel with each value through the
scaler's stages. Each slice read therefore uses exactly one table.

From release 1.2 a channel entry holds 30 bits, with ``relu`` beside the
scale, shift and zero point, so the table holds 240. The eight ``relu`` bits
are kept in registers of their own beside each of the table's four copies: the
working table, the held source register, the shadow copy and the active table.
Each set of bits is loaded, clocked and reset with the copy it belongs to, so
the source bits have no reset and cross into the shadow copy with the held
table, as part of the same qualified crossing. On the ring side a channel's
bit shares the clock gate of its shift and zero point field. The handshake and
the point at which a table becomes active are unchanged.

The bits are held in the 44 registers listed below, with ``c`` = 0 to 7 for the
channels and ``l`` = 0 to 3 for the scaler's lanes. Each shares the clock gate
of the table copy or scaler stage that it belongs to.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 36

   * - Register
     - Bits
     - Clock
     - Clock gate
   * - ``u_ring_node.g_working[c].relu``
     - 8
     - ``ring_clk``
     - Shift and zero point gate of channel ``c``
   * - ``u_ring_node.source_relu[c]``
     - 8
     - ``ring_clk``
     - Source gate
   * - ``u_ring_node.shadow_relu[c]``
     - 8
     - ``clk``
     - Shadow gate
   * - ``u_scaler.active_relu[c]``
     - 8
     - ``clk``
     - Table gate
   * - ``u_scaler.relu_s1[l]``
     - 4
     - ``clk``
     - Stage 1 gate
   * - ``u_scaler.relu_s2[l]``
     - 4
     - ``clk``
     - Stage 2 gate
   * - ``u_scaler.relu_s3[l]``
     - 4
     - ``clk``
     - Stage 3 gate

With ``clk`` at 941 ps and ``ring_clk`` at 4 ns, a request is high for at least
one ring cycle, four ``clk`` cycles, and the compute domain sees it within
three. A request that the ring side raised is therefore always seen.

7. Timing budgets
=================

7.1 Conditions
--------------

Setup is judged at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV on
cells and nets, 28 ps setup and 8 ps hold uncertainty. The SRAM macros have a
typical view only and carry a 10% derate. Every figure that rests on them is an
estimate.

7.2 Top ports
-------------

The port budgets of the top count from the mean clock arrival at the port
registers. The main paths are budgeted below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Link pin to input register
     - 941 - 612 - 28 = 301 ps for buffering and wire, so the register is
       within about 40 um of its pin, with no logic before it
   * - Output register to link pin
     - 301 ps less about 90 ps of clock-to-output, about 210 ps, so no logic
       follows the register
   * - Ring pin to register
     - 4,000 - 1,800 - 28 = 2,172 ps
   * - Input queue to the holding register at a macro
     - One cycle for the queue's 8-to-1 read and up to about 210 um of wire
       (to B1's write pins)
   * - SRAM to feeder register
     - 941 - 240 - 28 - setup, about 600 ps, so the register sits at the
       macro's pin edge
   * - Feeder register to tile input register
     - One cycle for up to 230 um of buffered wire and a fan-out of eight
       (B)

Because the budgets count from the mean arrival at the port registers, the
insertion delay of the unit's tree is not part of them. The cluster's tree must
deliver its clock to the cores' link registers at the same time as the unit's
tree delivers it to the link registers, and the integration notes give that
insertion delay.

7.3 Tile ports
--------------

Every tile input is captured by a register at its pin, and every output is
driven by a register. The cycle between a top register and a tile register is
split at the tile's pins, as below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Tile port direction
     - Outside delay
     - Share
   * - Input
     - 550 ps max, 30 ps min
     - The top's register and up to 230 um of buffered wire take 550 ps.
       The tile keeps 941 - 550 - 28 = 363 ps from pin to register.
   * - Output
     - 550 ps max, 0 ps min
     - The tile keeps 363 ps from register to pin. The top's wire and its
       two gather selects (4-to-1, then 2-to-1) take 550 ps.

7.4 Accumulate loop
-------------------

The accumulate read, the addition of a 16-bit product into 32 bits and the
write-back close in one cycle. The read select is decoded one stage early, so
the loop holds a six-way AND-OR select, a 32-bit adder and a two-way write
multiplexer, about 600 ps at SS. Each of the 16 lanes has its own copy of the
registered select, so no select drives more than one lane's entries.

8. Floorplan
============

8.1 Tile
--------

The tile's outline is a 3:2 rectangle sized from its synthesized cell area at
54% utilization, with all pins on the long north edge, which faces the spine.
At the planned 26,000 cells and about 0.14 um2 a cell, the core would be
3,640 / 0.54 = 6,740 um2, about 100 x 67 um. The implemented tile is derived
the same way from its synthesized cell area of 2,741.8 um2: the core is
2,741.8 / 0.54 = 5,077 um2, and a 3:2 rectangle of that area is 87.3 x 58.2 um.
Snapped to the 0.054 um site and the 0.270 um row, the tile's outline is
87.102 x 58.050 um, 5,056.3 um2, so the starting utilization is 54.2%. Signals
route on M1 to M6.

The 373 signal pins take the north edge from 0.5 um to 52.0 um, counted from
the west end in the tile's own frame, on M3, in the groups of the tile's
settings: the operands, the clock and controls, the slice write and the slice
read. The east 35.1 um of the edge hold no pin. At the top the macro cluster
stands in front of that end of the two tiles beside it, and no wire can reach
a pin behind a macro (section 8.2).

8.2 Top
-------

Four tiles sit above and four below a horizontal spine, west to east. The
tiles above the spine are mirrored about the x axis so that their pins face
down. A tile's pins take the west 52 um of its edge, so the tiles of the two
east columns are also turned about the y axis: tiles 0 and 1 stand MX and
tiles 2 and 3 R180 above the spine, tiles 4 and 5 R0 and tiles 6 and 7 MY
below it. Every tile's pin-free end then faces the middle of the die. The
channels between tiles are 221 sites, 11.934 um, within the 12 um limit, so a
row of tiles is 4 x 87.102 + 3 x 11.934 = 384.210 um.

The staging macros stand upright in one cluster: A0, the 20 um A channel,
A1, a 4 um gap and the B stack (B0 two rows above B1), 74.136 um in all, from
160.110 to 234.246 um. The cluster is centred on the row of tiles, not on the
die, so that the paths from the link's queue to the A and B macros keep the
lengths of section 7.2. Each tile beside the cluster loses 31.1 um of its
edge to it, and its pins end 4.0 um before the cluster, so no wire has to
reach a tile pin behind a macro.

Over a macro the macro itself blocks M1 to M4, and M5 and M7 run
north-south, so M6 is the only layer on which a wire crosses the cluster. A0
has 1,312 M6 tracks over its 84 um, of which the M6 supply straps take 96,
leaving 1,216. The spine's logic is therefore laid out by data flow in three
zones, so that only the buses that must cross do so:

- West of the cluster, from the west edge: the link registers and queues
  within 40 um of the edge, the command sequencer with the slice engine and
  its spine registers, the scaler, the packer, the ring node, the final
  gather and the feeders of the two west tile columns.
- In the A channel, between the A macros' pins: the A load lane, the A
  holding and read registers and the A bank select.
- East of the B stack, from 8 um past its pins: the B load lane, the B
  holding and read registers, the feeders of the two east columns, the east
  gather and the east copy of the slice write state.

The nets that cross are then the queue's bus to the A lane, the B lane and
the east copy (256), the east gather's two halves (128), the bank selects'
operands for the other side's feeders (about 130), and controls, addresses,
resets and scan (about 100), some 620 across each macro. The bound is 800,
two thirds of A0's free tracks. Each net with loads in more than one zone
crosses each macro exactly once, through a buffer on each side. M2 and M4
are blocked in the two or three rows between each macro's top or bottom edge
and the tile beside it, since the few tracks there crowded and overflowed.

Without strips the spine is the cluster's 316 rows, 85.32 um, and the die is
2 x 58.050 + 85.32 + 2 x 2.16 = 205.74 um high. At 2:1 it is 411.48 um wide
(7,620 sites), 84,658 um2 against the limit of 85,600 um2. The west edge
stays 5.022 um (5 um snapped to the site) beside the link, the east edge
takes the rest, 22.248 um, and the top and bottom edges are 2.16 um (8 rows).
Releases 1.1 to 1.3 kept all of the logic west of the cluster, where 1,295
to 1,376 nets crossed A0, and needed strips of 20 rows beside it, which left
no more than 1.83:1 within the area limit (the attempts of both outlines are
recorded with the layout runs). Turned by 90 degrees, a macro's M4 pins face
north or south, and the router reaches none of them.

A0 and A1 face each other across the A channel, and the B stack's pins face
east. The link pins occupy the spine's span of the west edge less 10 um at
each end. The ring pins, the pins of scan chain 15 and the scan pins of the
chains that begin in the two west tile columns sit on the south edge at the
mouth of the channel between tiles 4 and 5, the scan pins of the chains that
begin in the two east columns at the mouth between tiles 6 and 7, and
scan_en alone at the middle mouth, which opens under the cluster. The top
routes signals on M1 to M7.

9. Power grid
=============

Tiles use M1 and M2 rails with M5 and M6 straps and present their supplies as M6
pins. The top's rows have the same rails and M5 and M6 straps (0.12 and
0.288 um wide, M5 5.4 um and M6 10.8 um apart), and its M6 straps also run
over the staging macros, where they take 96 of the 1,312 M6 tracks over A0.
The top adds M7 straps (0.544 um wide, 10.8 um apart), which also reach
the tiles' M6 pins, and an M8 and M9 mesh (1.6 um straps, 7.2 um apart) that
carries the power. Over the staging macros, M5 straps 1.08 um apart
cross the macros' M4 supply stripes. The static drop limit of 3% is shared as 1.0%
inside the tile and 2.0% at the top, since the two add. IR analysis uses 6 mW
for each 256x128 macro and 3.5 mW for each 256x64 macro.

10. Test
========

The design is fully scanned with plain scan flip-flops, swapped in after the
floorplan and stitched by location after a first global placement. Each tile
has four chains. The top has sixteen chains at its pins. Top chains 0 to 13
each hold two chains of one tile (tiles 0 to 6) and a share of the top's own
``clk`` registers, chain 14 holds the four chains of tile 7, and chain 15 holds
the ``ring_clk`` registers alone, so that no chain crosses between the clocks.
Each chain holds flip-flops of exactly one clock, which is ``ring_clk`` for top
chain 15 and ``clk`` for every other chain of the top and of the tile. No chain
ends on the first stage of a synchronizer.

11. Verification
================

A SystemVerilog reference model executes commands in link order, which is the
specified outcome of every hazard. The self-checking testbench drives the ports
of ``mxu_top`` as the cores and the ring master do, checks every result against
the model, and has the twelve runs described in its own README. The design
review's findings map to runs as the design review table shows.
