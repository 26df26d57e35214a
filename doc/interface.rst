.. ==========================================================================
.. interface.rst
.. Ports, commands, results, ring and resets
.. ==========================================================================

=========================
Orchid-MXU interface
=========================

Orchid-MXU takes commands and operands from the cluster's cores over a
credit-based link, accumulates INT8 outer products in eight tiles and returns
scaled INT8 results over the same link. A register ring at its own clock loads
the scaler's channel table. This document gives everything that is seen at the
ports, in enough detail to build a checking model from it.

1. Conventions
==============

All link signals are sampled and driven on the rising edge of ``clk``. All ring
signals are sampled and driven on the rising edge of ``ring_clk``. A cycle is
one period of the clock of the interface in question. A value is a signed
two's-complement integer unless it is called unsigned. Element ``k`` of a
packed vector of ``w``-bit elements occupies bits ``[w*k+w-1 : w*k]``.

2. Ports of ``mxu_top``
=======================

The ports of the unit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - Compute-domain reset, active low, asynchronous
   * - ``link_in_valid``
     - in
     - 1
     - A beat is present on ``link_in_cmd`` and ``link_in_data``
   * - ``link_in_cmd``
     - in
     - 32
     - Command of the beat (section 4)
   * - ``link_in_data``
     - in
     - 256
     - Data of the beat
   * - ``link_in_credit``
     - out
     - 1
     - One pulse for each input queue entry granted to the cores
   * - ``link_out_valid``
     - out
     - 1
     - A result is present on ``link_out_data`` and ``link_out_tag``
   * - ``link_out_data``
     - out
     - 128
     - Result data (section 5)
   * - ``link_out_tag``
     - out
     - 6
     - Tag of the command that produced the result
   * - ``link_out_credit``
     - in
     - 1
     - One pulse for each result entry granted by the cores
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring-domain reset, active low, asynchronous
   * - ``ring_in_valid``
     - in
     - 1
     - A flit is present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - Incoming flit (section 6)
   * - ``ring_out_valid``
     - out
     - 1
     - A flit is present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 32
     - Outgoing flit
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

``scan_en`` is held low in functional mode. The scan chains are described in the
specification, section on test.

3. Core link
============

3.1 Beats and credits
---------------------

A beat is transferred in every cycle in which ``link_in_valid`` is high. The
unit has an input queue of 8 entries, and each beat needs one credit. After
reset the unit grants 8 credits, one pulse of ``link_in_credit`` per entry, and
afterwards it pulses ``link_in_credit`` once for each beat that leaves the
queue. A beat that arrives while the cores hold no credit, as counted by the
unit, is discarded without effect.

A beat leaves the queue at the edge that ends the cycle in which its engine
takes it from the queue head, or in which it is discarded. The credit of a beat
that leaves at edge ``d`` is sampled by the cores at edge ``d+2``, as a pulse of
one cycle. The unit counts the credit as held by the cores from edge ``d+1``,
so a beat sampled at edge ``d+1`` or later may use it. A beat sampled at edge
``k`` that finds the queue empty and its engine free leaves at edge ``k+1``, so
its credit is sampled at edge ``k+3``.
Credits are returned in the order in which they are owed, at most one per
cycle. A credit that falls due in a cycle already taken by an earlier one, which
happens only while the reset grant is given, is sampled at the first later edge
that is free.

Results flow the other way in the same manner. The unit starts with no result
credits. Each pulse of ``link_out_credit`` gives it one, and each cycle with
``link_out_valid`` high uses one. ``link_out_valid`` never rises while the unit
holds no credit. The cores may grant at most 16 credits that have not been used.

3.2 Order and throughput
------------------------

Commands are executed in the order of their beats, with the exceptions that
section 4.6 lists. The unit accepts one beat per cycle and returns one result
per cycle at most. Its throughput targets are the specification's.

3.3 Queue head and engine timing
--------------------------------

The cycle in which a beat is taken from the queue head, and with it the edge of
its credit (section 3.1), follows from the rule below. Cycle ``k`` is the cycle
that ends at edge ``k``. What happens in cycle ``k`` follows from the state at
the start of the cycle and takes effect at edge ``k``. After ``rst_n`` the
lanes, holding registers and engines are empty and no output entry is reserved.

In cycle ``k`` the queue head is the oldest beat in the queue. While the queue
is empty it is the beat sampled at edge ``k-1``, if that beat found a credit.
It is taken in the first cycle in which its engine accepts it. The conditions
are given below for each command kind of section 4.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Command
     - Taken in a cycle in which
     - Goes to
   * - ``NOP``, reserved opcode, illegal command (section 4.7)
     - Always
     - None, discarded
   * - ``LOAD_A``
     - The A lane holds fewer than two beats, or its oldest beat moves on in
       that cycle
     - A lane
   * - ``LOAD_B``
     - The B lane is empty, or its beat moves on in that cycle
     - B lane
   * - ``MAC``
     - The MAC engine holds no waiting command, or its running command issues
       its last product in that cycle
     - MAC engine
   * - ``SLICE_READ``, ``SLICE_WRITE``
     - The slice engine holds no waiting command, or its running command makes
       its last step in that cycle
     - Slice engine

A lane passes its beats on in order. Each bank has one A and one B holding
register. The oldest beat of a lane moves to the holding register of its kind
and bank in the first cycle after the edge at which it entered the lane in
which that register is empty or makes its last write. The beat then writes the
staging memory in consecutive cycles, two for an A beat and four for a B beat,
and the register is empty after the last of them.

The MAC and slice engines each hold a running command and one waiting command.
A command that is taken while its engine is empty, or while the running command
ends and none is waiting, becomes the running command at the edge that ends
the cycle. Otherwise it becomes the waiting command, and it becomes the running
command at the edge that ends the last product or step of the command before
it. A running command starts in the first cycle in which its waits are met and
then runs in consecutive cycles, unless it waits for an output entry. A MAC
issues ``count+1`` products, one a cycle. A slice command makes two steps for
each row and four for each column, one a cycle.

The waits are given below. Each concerns only commands sent before the waiting
one on the link.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Command
     - Earliest cycle
   * - Load beat into bank ``b``
     - First write in the cycle after it enters its holding register and after
       the last product of every earlier MAC from bank ``b``
   * - MAC from bank ``b`` into tile ``t``
     - First product in the cycle after it becomes running, after the last
       write of every earlier load beat into bank ``b`` and after the last step
       of every earlier slice command on tile ``t``
   * - Slice command on tile ``t``
     - First step in the cycle after it becomes running, and no sooner than
       five cycles after the last product of every earlier MAC into tile ``t``

The unit also has four output entries. A slice read reserves one for each of
its results, in the cycle of the step that begins the result. That is the first
step of each column, and of the first row of each pair of rows. A MAC with
``flag`` set reserves one for its completion, in the first cycle in which its
waits are met and an entry is free. In each cycle the slice engine reserves
only when fewer than four entries are reserved, and then the MAC engine only
when one is still free. A step that cannot reserve waits, and so does the last
product of a MAC that has not reserved yet. Every cycle with ``link_out_valid``
high frees one entry, which can be reserved again in the cycle that ends at the
edge at which the cores sample that result. How soon entries return therefore
depends on ``link_out_credit``.

4. Commands
===========

4.1 Command word
----------------

Every beat carries one command in ``link_in_cmd``. Its fields are given below;
a field that a command does not use is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``opcode``
     - Section 4.2
   * - 27:22
     - ``tag``
     - Tag of the results of the command
   * - 21
     - ``flag``
     - MAC: completion result requested. Slice read: clear after read. Slice
       write: write zeros.
   * - 20
     - ``bank`` / ``column``
     - Load and MAC: staging bank. Slice commands: 0 for rows, 1 for columns.
   * - 19:17
     - ``acc``
     - Accumulator tile
   * - 16
     - reserved
     - Ignored
   * - 15:8
     - ``count``
     - MAC: number of outer products less one (1 to 256). Slice commands: bits
       11:8 are the number of slices less one (1 to 16).
   * - 7:0
     - ``address``
     - Load and MAC: first staging address. Slice commands: bits 3:0 are the
       first row (0 to 15) or column (0 to 7).

4.2 Opcodes
-----------

The opcodes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Name
     - Action
   * - 0
     - ``NOP``
     - None
   * - 1
     - ``LOAD_A``
     - Writes ``data[127:0]`` to A address ``a`` and ``data[255:128]`` to
       address ``a+1`` of bank ``bank``, where ``a`` is ``address`` with bit 0
       cleared
   * - 2
     - ``LOAD_B``
     - Writes ``data[64*j+63 : 64*j]`` to B address ``b+j`` of bank ``bank``,
       for ``j`` = 0 to 3, where ``b`` is ``address`` with bits 1:0 cleared
   * - 3
     - ``MAC``
     - Accumulates ``count+1`` outer products into accumulator tile ``acc``
   * - 4
     - ``SLICE_READ``
     - Reads slices of accumulator tile ``acc`` out through the scaler
   * - 5
     - ``SLICE_WRITE``
     - Writes one row from ``data``, or zeros into slices of tile ``acc``
   * - 6 to 15
     - reserved
     - Illegal

4.3 Staging memory and MAC
--------------------------

Each of the two banks holds 256 A vectors of 16 signed INT8 elements and 256 B
vectors of 8 signed INT8 elements. Element ``k`` of a vector is its byte ``k``.
The cores fill one bank while the engine streams the other, but any order of
loads and MACs is allowed.

A MAC with first address ``s`` and count field ``n`` performs, for ``k`` = 0 to
``n``, with ``x`` = (``s`` + ``k``) mod 256:

``acc[t][r][c] = acc[t][r][c] + A[x][r] * B[x][c]`` for every row ``r`` (0 to
15) and column ``c`` (0 to 7),

where ``A`` and ``B`` are the vectors of bank ``bank``, ``t`` is the accumulator
tile, and the sum wraps to 32 bits. With ``flag`` set, the MAC returns a
completion result (section 5.2) once its last product has been added.

The accumulator tile count is ``ACC_ENTRIES``/16. The unit is built with
``ACC_ENTRIES`` = 96, so accumulator tiles 0 to 5 exist. Accumulator contents
are unknown after power-up and are not changed by a reset. Software clears a tile before its first
MAC, with a zeroing slice write or a slice read with clear.

4.4 Slice read
--------------

An accumulator tile is 16 rows of 8 INT32 values. A slice is a row (8 values)
or a column (16 values). A slice read with first index ``i`` and count field
``n`` reads the slices ``i`` to ``i+n`` in that order. Each value ``v`` is
scaled with the channel entry of its column (section 6.3) to an INT8 result:

1. ``p = v * scale``, exact, as a 48-bit signed product.
2. ``q = p`` when ``shift`` is 0. Otherwise ``q = floor(p / 2**shift)`` plus
   one when the remainder ``p - floor(p / 2**shift) * 2**shift`` is above
   ``2**(shift-1)``, or equal to it while ``floor(p / 2**shift)`` is odd.
3. ``y = q + zero_point``.
4. ``r`` is ``y`` clamped to -128 to 127.
5. The result is ``zero_point`` when the channel's ``relu`` bit is set and
   ``q`` is negative, and ``r`` otherwise.

The results are packed in order, sixteen to a result word (section 5.1). With
``flag`` set, every slice that is read is set to zero in the same pass, and
later commands see zeros there.

4.5 Slice write
---------------

With ``flag`` clear, a slice write writes one row: ``column`` must be 0 and the
slice count field 0, and value ``c`` of row ``i`` is ``data[32*c+31 : 32*c]``.
With ``flag`` set, the slices ``i`` to ``i+n``, rows or columns, are set to zero
and the data is ignored.

4.6 Execution order and hazards
-------------------------------

Commands leave the input queue in order into three engines, one for loads, one
for MACs and one for slice commands. Each engine executes its own commands in
order, and the engines run concurrently. Wherever two commands meet on one
resource, the outcome is that of executing them in their order on the link.
The cases are these:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Commands on one resource
     - Outcome
   * - Load into bank ``b``, then MAC from ``b``
     - The MAC reads the loaded vectors
   * - MAC from ``b``, then load into ``b``
     - The MAC reads the old vectors; the load writes after its last read
   * - MAC into tile ``t``, then slice read or write of ``t``
     - The slice command sees every product of the MAC
   * - Slice read or write of ``t``, then MAC into ``t``
     - The MAC adds to the values after the slice command
   * - Two slice commands on ``t``
     - Executed in order
   * - Two loads to one address
     - The later one stays
   * - MAC and slice command on different tiles
     - Run concurrently, with no effect on each other

A command that waits for a hazard stops only its own engine. The queue head
waits only while its engine already holds one waiting command, as section 3.3
details.

4.7 Illegal commands
--------------------

A command is illegal if its opcode is reserved, its accumulator tile is not
below ``ACC_ENTRIES``/16, a row slice range runs past row 15, a column slice
range runs past column 7, or a data slice write names a column or more than one
slice. An illegal command is discarded without effect. Its credit is returned as
for any other beat.

5. Results
==========

5.1 Readout results
-------------------

A readout result carries sixteen INT8 values, value ``k`` in
``link_out_data[8*k+7 : 8*k]``, and the tag of its slice read. The values of a
slice read fill results in order: two rows or one column per result. When a
slice read of rows has an odd count, its last result holds one row in bits 63:0
and zeros above. The results of one slice read are returned in order, and those
of successive slice reads in command order.

The first result of a slice read of rows leaves the unit at most 14 cycles
after the command's cycle on the link, when there is no other traffic and a
result credit is held. That result holds one row for a read of one row and two
rows otherwise.

5.2 Completion results
----------------------

A completion result has ``link_out_data`` all zero and the tag of its MAC. It is
returned once the MAC's last product has been added, so a slice read sent after
it sees every product. Completion results are returned in the order of their
MACs, and their place among readout results of other commands is free.

5.3 Flow control
----------------

The unit reserves an entry of its own output queue before it starts the work
that produces a result. When the cores withhold credits, the slice engine and a
MAC that asks for completion wait, and no result is lost or repeated.

6. Register ring
================

6.1 Flits
---------

The ring is a daisy chain. A flit is transferred in each ring cycle in which
``ring_in_valid`` is high. The node registers the flit at its input pins and
again at its output pins, so a flit sampled at ring edge ``k`` is driven on
``ring_out_data`` after edge ``k+1`` and is sampled by the next node at edge
``k+2``, in order except as section 6.4 says. The fields are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``node``
     - Node address; this unit answers to address 0
   * - 27:26
     - ``op``
     - 0 write, 1 read, 2 commit, 3 reserved
   * - 25:24
     - ``status``
     - 0 request, 1 done, 2 refused, 3 reserved
   * - 23:21
     - ``channel``
     - Channel 0 to 7
   * - 20
     - ``field``
     - 0 scale, 1 shift and zero point
   * - 19:16
     - reserved
     - Sent as 0, returned unchanged
   * - 15:0
     - ``data``
     - Scale (unsigned 16 bits), or ``relu`` in bit 13, shift in bits 12:8
       and zero point in bits 7:0

A flit for another node, or with a status other than 0, is forwarded
unchanged. A request to this node is served and forwarded with its status set,
with the same delay, as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Request
     - Service
   * - Write
     - Writes the field of the working table. Status 1.
   * - Read
     - Replaces ``data`` with the field of the working table. Status 1.
   * - Commit
     - Starts a table transfer (section 6.2) and is held until it ends. Status
       1 when the compute domain took the table, 2 when it did not.
   * - Reserved op
     - Status 2, no other effect

While a commit is held, a write or commit to this node is forwarded with status
2 and has no effect. A read is served.

From release 1.2 software writes bit 13 of the shift and zero point field as
the channel's ``relu`` and bits 15:14 as 0. The node ignores bits 15:14 in a
write and reads them back as 0. Releases 1.0 and 1.1 ignored bit 13 in the
same way, so software written for them must clear it to keep its results.

6.2 Table transfer
------------------

The working table holds eight channel entries (section 6.3). A commit copies
it into a held source register and raises a request to the compute domain. The
compute domain loads the table into its shadow copy and acknowledges, and the
ring side then returns the commit flit. The master sends this node no write or
commit between a commit and its return, so every transferred table is one that
software wrote in full.

The compute domain makes the shadow copy active when the first value of the
next slice read enters the scaler. Each slice read therefore uses exactly one
table. A slice read sent after the commit's return with status 1 uses the new
table, unless a later commit or a reset intervened. A slice read sent before the
return uses the old table or the new one.

6.3 Channel table
-----------------

The channel of a value is its column index, 0 to 7. The entry of each channel is
shown below, with its value after reset.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Field
     - Bits
     - Reset
     - Meaning
   * - ``scale``
     - 16
     - 1
     - Unsigned multiplier
   * - ``shift``
     - 5
     - 0
     - Right shift with rounding to nearest even
   * - ``zero_point``
     - 8
     - 0
     - Signed offset added before saturation
   * - ``relu``
     - 1
     - 0
     - ReLU enable, step 5 of section 4.4

6.4 Returned commits
--------------------

A held commit leaves in the first ring cycle in which no other flit is being
forwarded, once its transfer has ended. Flits that arrive meanwhile pass it.

7. Resets
=========

Each reset is asynchronous at its pin and is synchronized by two flip-flops in
its own domain. Its minimum length and its effect are given below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Empties the input and output queues, drops every command in flight and
       every result not yet sent, clears both credit counts, and sets the
       compute domain's active and shadow tables to the reset table. Staging
       memories and accumulators keep whatever they hold, which may include
       part of a command that the reset cut.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Sets the working table to the reset table, ends any transfer on the
       ring side and drops a held commit without returning it. A transfer
       whose request had been raised is still taken by the compute domain
       when ``rst_n`` is not also asserted. The ring side acts on the reset
       at the third ``ring_clk`` edge after the pin falls, so a commit
       sampled before the fall can still raise its request.

At power-up, ``rst_n`` must stay low until ``ring_rst_n`` has been low for 4
``ring_clk`` cycles with ``ring_clk`` running.

``rst_n`` also resets the cores' ends of the link, so neither end sends while
the other is in reset. The two ends leave reset within 4 cycles of each other.
When ``rst_n`` is first sampled high at edge ``r``, the 8 grant pulses of
``link_in_credit`` are sampled at edges ``r+8`` to ``r+15``. Because the pin is
asynchronous, a rise within the setup or hold window of an edge may be taken at
that edge or at the next. When ``rst_n`` is first sampled low at edge ``f``,
pulses sampled up to edge ``f+2`` follow section 3.1, and no pulse is sampled
after that until the grant. The cores must send their first
``link_out_credit`` pulse no sooner than 8 cycles after their own reset ends,
when the unit counts it in every order of release. Beats sampled before edge
``r+7``, or without a credit as the unit counts it (section 3.1), are
discarded.

After ``rst_n``, alone or together with ``ring_rst_n``, the reset table is in
use. If ``rst_n`` rises less than 2 ``ring_clk`` cycles after ``ring_rst_n``
falls, a commit that the node sampled before ``ring_rst_n`` fell can raise its
request after the compute domain has left reset. Its table is then taken,
although ``ring_rst_n`` drops its return. The compute domain takes a table only
from a request that it has seen low at least once since it left reset. A
request that is already high when the compute domain leaves reset is therefore
acknowledged but never taken, and its commit returns with status 2, or is
dropped if ``ring_rst_n`` is asserted as well. A commit that returned with
status 1 before ``rst_n`` rose, or within 4 ring cycles after it rose, may have
been undone by the reset, because the two domains see the reset at different
times. The master therefore commits again once ``rst_n`` has been high for 4
ring cycles, and the status of that commit, and of every later one, is exact.

The ring node ignores flits while it is in reset and sends none. The master
sends nothing to the ring until 4 ring cycles after ``ring_rst_n`` rises. A
flit sampled at the first or second ``ring_clk`` edge after the rise is
dropped, one sampled at the third is either dropped or served, and every later
one is served.

8. Tile ports
=============

Each tile ``u_tile_i`` holds rows ``2i`` and ``2i+1`` of every accumulator
tile, as local rows 0 and 1. Entry ``16*t + 8*lr + c`` of its register file is
value ``acc[t][2i+lr][c]``. Its ports all face the spine and are registered at
the pin. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - Compute clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's register, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Four scan chains
   * - ``mac_valid``
     - in
     - 1
     - One outer product
   * - ``mac_acc``
     - in
     - 3
     - Accumulator tile
   * - ``mac_a``
     - in
     - 16
     - A elements ``2i`` (bits 7:0) and ``2i+1`` (bits 15:8)
   * - ``mac_b``
     - in
     - 64
     - B elements 0 to 7
   * - ``sw_valid``
     - in
     - 1
     - Slice write
   * - ``sw_acc``
     - in
     - 3
     - Accumulator tile
   * - ``sw_column``
     - in
     - 1
     - 0 row, 1 column
   * - ``sw_index``
     - in
     - 4
     - Row: bit 0 is the local row. Column: bits 2:0 are the column.
   * - ``sw_half``
     - in
     - 1
     - Row: columns 0 to 3 (0) or 4 to 7 (1). Column: data half.
   * - ``sw_zero``
     - in
     - 1
     - Write zeros in place of ``sw_data``
   * - ``sw_data``
     - in
     - 128
     - Row: values of four columns. Column: local rows 0 and 1 in the
       64-bit half named by ``sw_half``.
   * - ``sr_valid``, ``sr_acc``, ``sr_column``, ``sr_index``, ``sr_half``
     - in
     - 1, 3, 1, 4, 1
     - Slice read, fields as for the slice write
   * - ``sr_data_valid``
     - out
     - 1
     - ``sr_data`` holds a slice read
   * - ``sr_data``
     - out
     - 128
     - Same layout as ``sw_data``; a column read drives zeros on the other half

The tile's timing at its pins is fixed as follows. A MAC sampled at edge ``k``
updates its sixteen entries at edge ``k+3``. A slice write sampled at edge ``k``
updates its entries at edge ``k+1``. A slice read sampled at edge ``k`` shows,
from edge ``k+1`` with ``sr_data_valid`` high, the entries as they stand after
edge ``k``. ``sr_data_valid`` and ``sr_data`` are zero when no read is shown.
The top never sends an accumulate and a slice write that update one entry at the
same edge.
