.. ==========================================================================
.. design_review.rst
.. Findings of the plan's reviews and their tests
.. ==========================================================================

======================
Design review findings
======================

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below gives the failing case, its severity, the fix now in the
specification, and the testbench run or flow run that covers it. Runs named
``test=...`` are runs of the top-level testbench, and every one of them passes
on the RTL. Findings FP-1 to FP-8 come from the review of a revised
floorplan that laid the staging macros on their side for a 2:1 outline. That
revision was not adopted, and its findings that also hold for the built
floorplan are fixed in the specification. Findings FP-9 to FP-17 come from
the review of release 1.1's floorplan (specification section 8), with the
macros upright, the tile pins out of their shadow and strips beside the
cluster. The runs named for them are the outline attempts of release 1.1
and the release 1.1 run. Findings RL-1 to RL-11 come from the review of
release 1.2's ReLU bit and of the plan to add it as an ECO (specification
sections 4.2 and 6, interface sections 4.4, 6 and 7). The ReLU is now part of
the RTL, and their runs are those of the top's sign-off, whose bench has
``test=relu`` and whose fault check plants the eleven ReLU faults.
Findings DV-1 to DV-4 come from the review of the plan for release 2.0,
the top laid out by data flow at 2:1 (specification sections 2.1 and 8.2).

1. Findings
===========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A refill sent as all A beats then all B beats through an in-order
       engine ends near cycle 512, and the unit runs at about 64 MACs per
       cycle. Waiting for a completion before refilling costs 5 idle cycles
       per swap (125.5 MACs per cycle).
     - high
     - One write holding register per macro, refills sent ahead as two A
       beats then one B beat, first write released in the cycle after the
       bank's last read, hand-over budgeted at 2 idle cycles.
     - ``test=workload`` prints ``macs_per_cycle`` and fails when a
       hand-over costs more than 4 idle MAC cycles.
   * - DR-2
     - MAC t0, slice read t0, MAC t1: the slice read waits at the queue head
       for t0's write-back and the second MAC waits behind it, so the MAC
       engine idles 5 to 7 cycles per output tile.
     - high
     - One pending slot per engine. Hazards are waited out in the slot, and
       the scoreboard counts pending commands as earlier work.
     - ``test=hazards`` asserts at most one idle MAC cycle between the two
       MACs. ``test=workload`` changes accumulator tile every K loop.
   * - DR-3
     - With the packer's register doubling as the output register, a result
       held for lack of credit is overwritten by the next row half.
     - high
     - The packer has its own assembly register, the output queue has a
       bypass into the output register, and results reserve a queue entry
       before they start.
     - ``test=credits`` withholds credits at random and for long stretches
       and asserts that ``link_out_valid`` never rises without a credit.
   * - DR-4
     - A single 8-to-1 select of 128 bits takes one tile per cycle, so a
       column takes 8 cycles or values are dropped.
     - medium
     - The gather is two 64-bit halves with a select each, and a tile drives
       its column pair on the half that the request names.
     - ``test=slices`` reads every column of every accumulator tile and
       asserts four cycles per back-to-back column result.
   * - DR-5
     - Loading the compute copy only while no readout is in flight never
       happens under sustained readout, and a later ring write can tear the
       232-bit capture.
     - high
     - Working table, held source register, shadow loaded at once,
       activated at the first value of the next slice read, parameters
       carried with the values.
     - ``test=ring_table`` writes the ring in random and consecutive cycles
       during sustained readout and checks every result against its
       command's table.
   * - DR-6
     - A toggle handshake loses an update when ``rst_n`` alone clears one
       side, and ``ring_rst_n`` alone makes the outcome depend on hidden
       parity.
     - high
     - Four-phase level handshake. Each reset returns only its own side to
       idle, and the interface states which table is in use after each.
     - ``test=reset_ring`` resets each domain alone in each cycle of a
       transfer, after odd and even numbers of commits, and both together.
   * - DR-7
     - A beat in the first cycle after ``rst_n`` rises is lost with its
       credit, and ring flits during or just after ``ring_rst_n`` are dropped
       with no way to refuse them.
     - high
     - Credits are granted only after the synchronized reset ends,
       ``link_tx`` starts with none, ``rst_n`` resets both ends of the link,
       and the ring has a stated quiet time.
     - ``test=reset_link`` offers a beat in each of the first four cycles;
       ``test=reset_ring`` sends flits in each ring cycle after the reset.
   * - R2-1
     - The two ends of the link synchronize ``rst_n`` separately. If the
       cores' end leaves reset first and grants credits at once,
       ``link_tx`` still in reset misses some of them for good.
     - high
     - Each end waits 8 cycles after its own reset before its first credit
       pulse, and the ends leave reset within 4 cycles of each other.
     - ``test=reset_link`` releases the cores' end up to 4 cycles before and
       after the unit.
   * - R2-3
     - A commit that waits for a transfer copies the working table when the
       crossing is free, so writes sent after it leak into the transferred
       table.
     - high
     - The commit flit returns only after the compute domain has answered.
       The master sends no write or commit to the node until then, and the
       node refuses one that arrives.
     - ``test=ring_table`` sends a write and a commit while a commit is held
       and checks the refusals and the table in use.

   * - FP-1
     - Revised floorplan with the macros on their side: a B feeder register
       at the B macros' pins (x 262 to 327 um) reaches tile 0's pins over
       236 to 324 um of wire, beyond the 230 um budget of one cycle.
     - high
     - The revision was not adopted (FP-3). A revision that turns the macros
       must place the B bank register near the die's centre.
     - Not applicable to the built floorplan, whose B stack lies at the
       spine's middle. The whole top sign-off (slack) covers it.
   * - FP-2
     - The tiles stand 97.092 um apart, which is not a multiple of the
       0.048 um M5 pitch, so the tiles' pins miss the top's M5 tracks by a
       different offset in each column.
     - low
     - None: the router enters every tile pin off its tracks.
     - Whole top sign-off (routing and LVS: no open, no marker).
   * - FP-3
     - A turned macro's M4 pins lie on its north or south edge inside its
       M4 obstruction. A via on a pin needs M4 beyond the pin's 24 nm
       square, which overlaps the obstruction.
     - high
     - The macros stay upright and the outline stays at 1.76:1, listed as
       pending.
     - Layout attempts 1 and 3 of the outline record (2,064 router
       violations; no access point for 812 pins).
   * - FP-4
     - Revised floorplan: the lower band of 28.35 um carries about 860
       wires across the cut between A0 and A1 against about 1,030 tracks
       on M4 and M6.
     - medium
     - The revision was not adopted (FP-3).
     - Layout attempt 1 of the outline record (global routing within the
       current design's overflow).
   * - FP-5
     - The power grid section gave no width or pitch for the M7, M8 and M9
       straps, so the drop at the macros could not be recomputed.
     - medium
     - Widths and pitches are now given in the specification's power grid
       section.
     - Whole top sign-off (ir: 1.18% against 2.0%).
   * - FP-6
     - The load budget named the input register to the SRAM, while a beat
       leaves the 8-entry input queue into a holding register at the macro.
     - low
     - The budget row names the queue's read and the holding register.
     - Whole top sign-off (slack).
   * - FP-7
     - Revised floorplan: a 56 um link region ends 1.4 um short of A0,
       inside a 2 um halo.
     - low
     - The revision was not adopted (FP-3).
     - Not applicable to the built floorplan.
   * - FP-8
     - The outline's width follows from edges of 5.022 um, not the 5 um that
       the text gave.
     - low
     - The floorplan section gives 5.022 um.
     - Floorplan check (outline 388.422 x 220.320 um).
   * - FP-9
     - The only east-west cut through the cluster is narrow: 1,120 free M6
       tracks over A0, and each 5.4 um strip adds 196 tracks on M4 and M6
       (about 240 with M2), against about 1,300 nets that cross A0. A layer
       adjustment above 0.14 on these layers overflows the cut, and the
       strips cannot grow within the 85,600 um2 limit.
     - high
     - M6 keeps all its tracks in global routing, and the scan enable tree
       groups no loads across the cluster. The margin stays thin.
     - Outline attempt 3 (904 tracks over after global routing, 0 router
       violations) and the whole top sign-off (routing).
   * - FP-10
     - The list of crossing nets leaves about 250 unexplained, and about
       380 could be avoided by a 4-to-1 gather per half east of the B
       stack and by sending the slice write data on the queue's bus.
     - medium
     - Not adopted, because both need RTL changes and the RTL is frozen.
       The specification names the groups that the count found.
     - Count of the nets across A0 on the placed top (1,295), outline
       attempts of release 1.1.
   * - FP-11
     - The tile pitch of 99.090 um is 2,752.5 M3 pitches, so half of the
       tiles' M3 pins would lie off the top's M3 tracks.
     - medium
     - The macro placer puts every tile on the 36 nm grid of its pins. With
       channels of 221 sites each channel measures 11.934 um.
     - Floorplan check (channels) and the whole top sign-off (routing, LVS).
   * - FP-12
     - The B stack's two-row gap (0.54 um) is 11.25 M4 pitches, so B0's and
       B1's pins cannot both lie on M4 tracks.
     - medium
     - None: the stack is as in release 1.0, and the router reaches every
       pin.
     - Outline attempt 3 (0 router violations) and the whole top sign-off
       (routing, LVS).
   * - FP-13
     - The top leaves about 200 um2 under its 85,600 um2 limit, so the
       tile cannot gain a row, although scan flops are swapped in after the
       floorplan.
     - medium
     - None: the tile keeps its outline and utilization, and its placed
       utilization stays under 80%.
     - Tile sign-off (goals) and the tile floorplan check (65.3% placed).
   * - FP-14
     - The stated reason for missing 2:1 was wrong: without the strips, 2:1
       fits in 84,658 um2 with wider side edges.
     - low
     - Specification section 8.2 now gives the reason: with the strips the
       area limit allows 1.83:1 at most, and without them the crossing
       wires overflow (attempts 1 and 2).
     - Floorplan check (outline 394.254 x 216.540 um, 1.82:1).
   * - FP-15
     - One feeder register set cannot reach every tile within the 230 um of
       one cycle, since the operand pins lie up to 372 um apart.
     - medium
     - None needed for the operands: the feeder has one register set per
       tile column, which serves two tiles. The slice write register does
       serve all eight tiles.
     - Whole top sign-off (slack) and flat timing of the top.
   * - FP-16
     - The pins of scan chain 15 were not placed by the text.
     - low
     - Section 8.2 places them with the ring pins at the west mouth.
     - Floorplan check (south edge pins) and the top's scan shift check.
   * - FP-17
     - The text said that no wire passes between a macro and a tile, gave
       84 um as 316 rows, and counted M6 straps that the power grid section
       did not list.
     - low
     - Sections 8.2 and 9 were corrected.
     - None needed.

   * - RL-1
     - Both resets asserted while a transfer's request is high: the
       compute domain leaves reset while the ring side still holds the
       request, and the interface gave two rules for that case.
     - medium
     - Interface section 7 and specification section 6 now state the
       design's rule: a request that is already high when the compute
       domain leaves reset is acknowledged but never taken, and the reset
       table stays in use.
     - ``test=reset_ring``, both resets part: both resets in each ring
       cycle of a transfer at eleven phases of ``rst_n``, and the cases
       with the request open as the compute domain leaves reset judged
       against interface section 7 (release 1.3 run, see the run record of
       release 1.3). ``test=reset_link`` and the single-reset parts of
       ``test=reset_ring`` cover each reset alone.
   * - RL-2
     - Software for release 1.1 that wrote bit 13 as 1 turns on ReLU in
       release 1.2 (write 0x2300, a value of -1000 gives 0 in place of
       -125).
     - medium
     - Interface section 6.1 and the integration notes: software writes
       bit 13 as the channel's relu and bits 15:14 as 0, and older
       software must clear bit 13.
     - ``test=relu`` reads back bits 15:13 after writes with them set.
   * - RL-3
     - A read of two or more rows reaches the pins at cycle 14, so the two
       spare cycles of the readout budget hold only for a one-row read.
     - medium
     - Specification section 4.2 now budgets both cases and allows no
       added stage on the readout path. The ReLU select adds none.
     - ``test=latency`` (14 cycles for several rows, 12 for one).
   * - RL-4
     - The plan did not say how the crossing check learns of the eight
       new ``source_relu`` to ``shadow_relu`` paths.
     - medium
     - The top's sign-off configuration lists ``source_relu`` with the held
       source table as one qualified crossing.
     - Top sign-off, ``crossings``.
   * - RL-5
     - Equivalence with a resynthesis alone proves nothing about the
       patched RTL, and scan connections are not compared.
     - medium
     - The ReLU is synthesized with the rest of the RTL. The top's netlist is
       proved against its synthesis (``equiv``) and compared with the RTL
       (``rtl``), with every register named as in the RTL. The scan
       connections are checked by the scan shift simulation.
     - Top sign-off, ``equiv`` and ``rtl``; ``make check-top`` scan shift
       through all 16 chains.
   * - RL-6
     - The exception for -1 rounded up to 0 changes no output, since 0
       gives the zero point as well, so a mutant that removes it cannot
       be caught.
     - low
     - The stage 4 select uses the product's sign and relu alone.
     - ``test=relu`` (q = -1 rounded to 0, shift 0 and 31, both
       saturations).
   * - RL-7
     - The chain of the 28 ``clk`` registers was not named, and the new
       scan connections had no hold step.
     - low
     - The 28 ``clk`` registers are stitched into chains 0 to 13 by
       location and the 16 ``ring_clk`` registers into chain 15
       (specification section 10). Their scan inputs are repaired for hold
       with every other register's after the clock tree.
     - ``make check-top`` scan shift; top sign-off ``slack`` in shift mode.
   * - RL-8
     - The claim that stage 4 keeps its cycle rested on no timing figure.
     - low
     - The select lies before the scaler's output register. The run record
       "ECO of release 1.2: per-channel ReLU" gives the slack into those
       registers before and after the select was added.
     - Top sign-off, ``slack``.
   * - RL-9
     - The interface stated the ReLU rule four times and bit 13 three
       times.
     - low
     - Each is now stated once (interface sections 4.4 and 6.1).
     - None needed.
   * - RL-10
     - The ``rst_n`` margin in specification section 3.3 was 3 cycles and
       not 4, and not every functional register resets.
     - low
     - Section 3.3 was corrected and lists the registers without reset.
     - ``test=reset_link``.
   * - RL-11
     - Specification section 8.2 repeated a sentence.
     - low
     - Removed.
     - None needed.
   * - DV-1
     - The bound of 950 nets across A0 (85% of its free M6 tracks) sat at
       a fill at which release 1.1's third outline attempt had already
       overflowed global routing (1,295 nets over 1,512 to 1,600 tracks,
       81 to 86%), and no fallback outline fitted the area limit.
     - high
     - At most 800 nets across each of A0, A1 and the B stack on the placed
       top, no overflow at the end of global routing, and a named fallback
       of one 20-row strip at 405.4 x 211.14 um.
     - The crossing count on every placed attempt and on the final top
       (``make check-top-placed-crossings``, ``make check-top``), and the
       router's overflow, in the record of the 2:1 layout attempts: 615,
       622 and 622 nets and no overflow on the chosen layout.
   * - DV-2
     - The slice write data already crosses once, so moving its register
       saves nothing, and the east copy that does save it (pending slot,
       running command and spine registers, about 640 flops without reset)
       can start in a state that differs from its original, which defeats
       a check that maps registers by name.
     - medium
     - The east copy (``slice_write_east``, 653 flops) is fed from the
       queue's bus, which crosses anyway. Registers that the change does not
       touch keep their names. The gather's final select keeps the group
       pipeline's index bit.
     - ``make equiv-top-release``: the RTL less the east copy's use is
       proved equal to release 1.2's patched RTL, and a swap of the east
       select bits fails it. The east copy is covered by the locked
       testbench alone, in which a stuck bit of it fails 9 of the 12 runs.
   * - DV-3
     - Centred on a 411.48 um die, the cluster would move 8.6 um east, and
       the load path from the link's queue to B1's write pins would grow
       from about 194 to about 219 um against about 210 um in the budget of
       section 7.2.
     - medium
     - The west edge stays 5.022 um, the extra width goes to the east edge,
       and the cluster is centred on the tile row, where it stood before.
     - Setup at SS at global routing and in the top's sign-off; the load
       paths' lengths are given in the release record.
   * - DV-4
     - The plan listed hold at FF only.
     - low
     - Hold is met at SS and FF in ``func`` and ``shift``.
     - The top's sign-off timing, both modes at both corners, and the
       project's flat timing.

2. Cases found not to hold
==========================

The second review also reported that the link output budget omits the clock
insertion delay of the unit's tree. The port budgets count from the mean clock
arrival at the port registers, and the cluster's tree is balanced to the
insertion delay that the integration notes give, so the delay is not part of the
612 ps. The sign-off timing check holds the port registers to that convention.
