.. ==========================================================================
.. eco_relu.rst
.. ECO of release 1.2: per-channel ReLU on the routed top
.. ==========================================================================

====================================
ECO of release 1.2: per-channel ReLU
====================================

1. Change and method
====================

Release 1.2 adds the ``relu`` bit of each channel (specification sections
4.2, 6 and 12). The frozen RTL and layout scripts stay as they are. The RTL,
model and testbench changes are patches in ``eco/`` that ``make relu-src``
applies to a copy, and ``make eco-relu`` edits release 1.1's final top
database with ``flow/eco/relu_eco.tcl``, in one session of the router:

1. 44 scan flip-flops and 155 gates are created by query and joined to the
   nets of the registers that they read. Every register of the top has only
   an inverted output, so each value is taken from a QN net or a buffered
   copy of the polarity that the gate needs.
2. Each new cell starts at the mean place of its neighbours, the fillers
   within 1.5 um and two rows of it are removed, and the new cells are
   legalized with every other cell locked.
3. The 16 ``ring_clk`` registers are stitched into chain 15 and the 28
   ``clk`` registers into chain 5, each group ahead of the nearest register
   of its clock whose scan input comes straight from another register.
4. Inputs of the new registers below the ECO hold target (13 ps at FF, on
   placement estimates) get a buffer: 4 buffers.
5. Fill goes back into the gaps, the 203 new nets and 165 nets whose pins
   changed lose their wires, and global and detailed routing run
   incrementally. Detailed routing cleared its 158 first markers in one
   pass and ended with 0 violations.

The top's final stage script then writes the ECO's database, DEF, netlist
and parasitics into ``build/eco_relu``.

2. Review changes before layout
===============================

The review of the change (design review RL-1 to RL-11) showed that the
exception for a quotient of -1 rounded up to 0 changes no output, because a
rounded quotient of 0 gives the zero point as well. The patch's stage 4
select therefore uses the product's sign alone, and the ECO needs 4 gates
fewer in each lane than the first version, which had 215 new cells.

The first sign-off netlist read failed: each new gate's output net had the
gate's own name, which Verilog does not allow, so the nets now end in
``_y``. The first layout sign-off (``build/signoff_relu_layout2``) also
showed that the frozen check counts no fill, so the configuration's
``except`` entry for fillers matched nothing and failed. It was removed and
the goals were tightened to the measured change.

3. Results
==========

The figures before are those of release 1.1's release run and sign-off
record. The figures after come from the layout sign-off run of the ECO
(frozen, equivalence, RTL comparison, structure, crossings, placement, grid,
routing, LVS, timing, goals; ``build/signoff_relu_layout2``), from
``make check-relu`` on the same layout, and from the project's timing of
the final databases without derate (flow estimate column).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - ECO
   * - Setup slack, sign-off, SS
     - +19.9 ps
     - +18.6 ps
   * - Hold slack, sign-off, FF (func and shift)
     - +8.9 ps
     - +8.9 ps
   * - Flat timing func SS setup, FF hold
     - +18.1 ps, +10.1 ps
     - +18.1 ps, +10.1 ps
   * - Flat timing shift SS setup
     - +749.9 ps
     - +749.6 ps
   * - Slack into the scaler's output registers, SS, flow
     - +137.2 ps
     - +95.4 ps
   * - Slack into stage 1 (scale), SS, flow
     - +129.2 ps
     - +68.4 ps
   * - Top cells placed (without fill and taps)
     - 40,592
     - 40,795
   * - Cells added, removed, moved, resized
     -
     - 203, 0, 0, 0
   * - Nets routed again
     -
     - 427
   * - Chains 5 and 15
     - 2,677 and 562
     - 2,705 and 578
   * - SLVT share
     - 12.27%
     - 12.21%
   * - Clock, farthest register from the mean, SS and FF
     - 20.2 ps, 15.3 ps
     - 20.1 ps, 15.3 ps
   * - Synthesized cells of the top
     - 25,012
     - 25,090

The scaler's slack fell because the stage 1 select loads the channel,
valid and first registers of the gather and the shadow pending flag, and the
stage 4 select adds an OA21 after the saturation. Both stay far from the
top's worst paths, which are the link inputs. The 427 rerouted nets are the
368 new or touched nets and the neighbours that the router moved to clear
its markers.

4. Whole sign-off of the ECO
============================

The first run of the patched bench (``build/signoff_relu_bench1``) failed
in ``test=relu``: after a link reset that came while a commit was held, the
design scaled with the committed table where the reference model allowed
only the reset table. A commit that the compute domain first sees after it
leaves reset is taken, as interface section 7 allows, so the bench now
lets the link reset fall at least a ring cycle after the commit has arrived
at the node, and the run passes. The design
was not changed.

``make signoff-relu`` then ran the whole sign-off of the ECO, DRC included,
with THREADS=10 (``build/signoff_relu_full``, about 55 minutes):

.. code-block:: text

   SIGNOFF FAIL mxu_top_relu (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail mxu_tile: build/signoff_tile_final/report.json says FAIL
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mxu_top_relu: run once with --record, and commit it

Every check of the design and its layout passed: bench 16 of 16 runs,
gate-level simulation 24 of 24, coverage 100% of lines and branches,
mutants 100% and 95% of control mutants (the one survivor is release 1.1's
equivalent mutant of the load lane), frozen 5 of 5, goals 8 of 8, DRC on
176 of 880 windows, LVS, setup +18.6 ps at SS and hold +8.9 ps at FF, power
91.1 mW (75.1 mW of it the macros, estimates) and IR drop 1.14%. The two
failures are records: the tile's whole run in this build folder is an
earlier one that failed only on its own record, and the ECO had no row in
the sign-off record yet. The release run (runs/release_1_2.rst) signed the
tile off afresh and recorded with ``--record``, which closed both.

``make check-relu`` passed on the same layout: floorplan and channel checks,
SLVT share, clock skew and insertion delay at SS and FF, flat timing in
both modes at SS and FF, scan shift through all 16 chains (42,257 flops)
and the four-state reset check with 8 credits granted.

5. Hand-off of the ECO's top
============================

``make handoff check-handoff`` in the same build folder, at commit
``5432d7b``, built the hand-off with the ECO's top in place of release
1.1's (30 files in the manifest) and read it back: 22 reports end in
``CHECK PASS``, and ``check-handoff: PASS``. The constraints of both modes
at each corner, read without the sign-off command's helper, lie within
2.6 ps of the ECO's sign-off (tolerance 5 ps).

6. Bench changes and deliberate faults
======================================

At commit ``25c75b1`` the ring-reset case of ``test=relu`` always sends one
commit and lets ``ring_rst_n`` fall anywhere from the commit's arrival at
the node to six ring cycles after it, so that a ring reset in the node's
sampling window of a commit is run as well; the link-reset case keeps its
two to six cycles. The patched bench passed its 16 runs in the sign-off's
``bench`` check (``build/sig_relu_faults``, 376 s).

The sign-off command's mutants cover every module, the patched scaler and
ring node among them. The faults of the change itself are eleven patches in
``eco/faults/``, each a plausible slip in the scaler or the ring node of the
patched copy, planted by ``make relu-fault`` and listed in the ECO's
sign-off configuration as faults that the bench must catch. In the same run
(``signoff run signoff/mxu_top_relu.toml --only bench,faults -j 8`` at
commit ``a1ec717``), ``PASS faults 11 of 11 items passed, 1468 s``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failing runs
   * - relu ignored
     - ``test=relu``, ``test=ring_table``
   * - sign taken from the ten kept quotient bits
     - ``test=relu``, ``test=ring_table``
   * - sign taken from q plus the zero point
     - ``test=relu``, ``test=ring_table``
   * - relu from the active table when the shadow is taken
     - ``test=relu``, ``test=ring_table``
   * - active relu not reset by ``rst_n``
     - ``test=relu``
   * - working relu not reset by ``ring_rst_n``
     - ``test=relu``
   * - stage 3 fed from stage 1
     - ``test=relu``, ``test=ring_table``
   * - 0 given in place of the zero point
     - ``test=relu``, ``test=ring_table``
   * - relu indexed by lane instead of channel
     - ``test=relu``, ``test=ring_table``
   * - bit 13 not read back
     - ``test=relu``, ``test=ring_table``
   * - bit 14 stored in place of bit 13
     - ``test=relu``, ``test=ring_table``

Two further faults were written and not listed, because by reasoning no
input can show them; no proof was run:

- The shadow's relu not reset by ``rst_n``: the pending flag is cleared by
  the reset, and every load rewrites the whole shadow before it can be
  taken.
- The shadow's relu loaded from the working table instead of the held
  source: the ring node refuses table writes while a commit is held, so
  the two are equal whenever the shadow loads.

A gap of the frozen bench was found while these faults were written: the
reference model records the table version of a commit when the bench
drives the flit, not when the node samples it. A ``rst_n`` that falls
between those two edges can make the checker reject a table that the
design took legally. The released runs pass, but another ring phase of
``test=reset_ring`` could meet it. The bench is locked, so this stays open.
