.. ==========================================================================
.. release_1_3.rst
.. Bench changes and release run of release 1.3
.. ==========================================================================

================================
Release 1.3
================================

Release 1.3 changes the testbench, its reference model, the interface
document and the records. The RTL, the ECO's RTL patch, the constraints and
every layout script are those of release 1.2, and the final DEFs keep
release 1.2's SHA-256 sums.

1. Bench changes
================

The reset cases of ``test=reset_ring`` and ``test=relu`` were extended, and
the reference model now orders a commit's table against ``rst_n`` where the
compute domain can take it. The table below gives the new cases.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Cycles and phases
   * - Both resets, ``test=reset_ring``
     - ``ring_rst_n`` (4 ring cycles) falls in each ring cycle from the one
       that sends the commit flit to the one after its return, 10 cycles in
       all with a return after 7. For each, ``rst_n`` (8 ``clk`` cycles)
       falls at 11 offsets from 12 ``clk`` cycles before ``ring_rst_n`` to
       18 after, in steps of 3, so that ``rst_n`` leaves reset first at
       offsets up to 9 and last from 12 on. 110 cases.
   * - After each of those cases
     - A row write and a slice read with the first input credit after
       ``rst_n``, 8 ring reads in the first ring cycle that the master may
       use after ``ring_rst_n``, then a new table committed once ``rst_n``
       has been high for 4 ring cycles, which must return status 1 and be
       used by the next read.
   * - RL-1, within the both-resets cases
     - A commit that arrived 0.5 to 6.5 ns before ``rst_n`` fell, with
       ``ring_rst_n`` falling within 4 ns of the rise of ``rst_n``, had its
       request open as the compute domain left reset. It must not return
       status 1 and its table must not be used (interface section 7). The
       run fails with fewer than 3 such cases. 5 occurred.
   * - ``rst_n`` between sending and sampling a commit
     - ``test=reset_ring`` already let ``rst_n`` fall in each ``clk``
       cycle from the edge that sends the commit flit. ``test=relu`` now
       adds 5 link-reset events with ``rst_n`` falling 0 to 4 ``clk``
       cycles after that edge, and its other link resets may fall from the
       commit's arrival on (the patch kept them 2 ring cycles away before).

Two changes of the model go with them:

- A commit's table version is created at the ring edge where
  ``ring_in_valid`` shows the commit at the node, after any ``rst_n`` that
  fell before that edge, and no longer at the edge that drives the flit.
- The compute domain takes a table only from a request that it has seen
  low after leaving reset, and the node raises the request two ring cycles
  after it samples the commit. A held commit whose arrival plus 8 ns is
  later than the rise of ``rst_n`` is therefore placed again after the
  reset's table. In ``test=reset_ring`` 2 commits were placed again, and
  the design took neither, so this rule was exercised without deciding a
  result.

2. A check that was empty
=========================

While the both-resets cases were written, the table check after a reset
was found to check nothing in most of ``test=reset_ring``. The model marks
every tile that was read or written since its last settled point as unknown
after ``rst_n``, and tile 0, whose row 0 carries the probe values, had been
read by the ring-reset cases before the first ``rst_n``. Every later slice
read of tile 0 in the run was therefore compared against unknown values. The
probe now writes row 0 again before each read.

With the probe fixed, the previous model fails on the design, because it
placed a commit's table before a reset that fell between the edge that
sends the flit and the edge that samples it. The run below (a copy of the
new bench with the drive-edge model, ``test=reset_ring`` alone) failed with
17 errors of this kind, the first at the first ``rst_n`` case:

.. code-block:: text

   BENCH ERROR at 7007.157 ns, Orchid-MXU interface, section 4.4: tag 37
   (tile 0 rows 0 to 0) result 0: got ...4038302820181009, expected
   ...0807060504030201 under table 49 of 1 allowed

With the sample-edge model the same run passes. This is the failure that
the ECO's first bench run met (the ECO's run record, section 4). Its
cause was the model, and the design's behaviour follows interface section
7.

The new check of the commit flit at the node's input (the bench fails if
the pins do not show the flit at the sampling edge) was seen to fail once,
with ``ring_in_data`` delayed by a ring cycle at the pins:

.. code-block:: text

   BENCH ERROR at 264.873 ns, Orchid-MXU interface, section 6.1: commit
   08000101 sent in ring cycle 66 is not at the node's input

3. The credit rule
==================

Interface section 3.3 now states in which cycle the queue head is taken by
its engine, and so the edge of each ``link_in_credit`` pulse, from the
lanes, holding registers, engine slots, waits and output entries. The
bench's queue timing is that rule, and its credit check stays cycle-exact in
every run. Three deliberate faults in ``signoff/mxu_top.toml`` show the
checks failing on a bad design:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change
     - Caught by
   * - ``credit_early``
     - A credit is pulsed from the beat's departure, one cycle early, when
       no other credit is owed
     - Every run, first ``test=workload`` (section 3.1, extra or early
       pulse)
   * - ``credit_drop``
     - No credit is returned for a reserved opcode
     - ``test=random``, seeds 1 and 2 (section 3.1, missing or late pulse)
   * - ``request_open_taken``
     - A request already high when the compute domain leaves reset is
       taken
     - ``test=reset_ring`` (section 4.4, a table that was not allowed)

4. Run times
============

The table gives the simulated time and the wall time of the changed runs on
the RTL, from release 1.2's release run and from this release's bench trial
(``--only bench``, machine shared with other runs).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Run
     - Release 1.2
     - Release 1.3
     - Wall 1.2
     - Wall 1.3
   * - ``test=reset_ring``, top
     - 38 us
     - 66 us
     - 5.4 s
     - 7.3 s
   * - ``test=relu``, ECO
     - 28 us
     - 37 us
     - 2.3 s
     - 4.2 s
   * - All 11 runs, top
     - 70 us
     - 98 us
     - 10.8 s
     - 12.1 s

At gate level, from the four starts of each sign-off run, ``test=reset_ring``
took the times below. The tile's run simulates the whole top with the tile's
netlists in place of its RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Netlist
     - Release 1.2
     - Release 1.3
   * - Top, synthesized
     - 5.1 to 5.9 s
     - 5.3 to 5.7 s
   * - Top, final
     - 14.7 to 17.3 s
     - 21.0 to 21.4 s
   * - Tile, synthesized
     - 17.4 to 24.9 s
     - 29.8 to 33.7 s
   * - Tile, final
     - 64.3 to 89.1 s
     - 63.5 to 129.6 s

The top's whole checks took 452 s for the bench (425 s in release 1.2),
1,389 s for gate-level simulation (1,498 s) and 3,154 s for mutants
(3,670 s), at 8 jobs against 10, so the longer runs cost no sign-off time
that shows. CI (``.ci/run`` from a fresh clone of ``bef294f`` with an
empty HOME, beside the release run) passed 13 steps in 1,348 s.

5. Release run
==============

Release 1.3 is commit ``bef294f``. The run started from a fresh clone of
that commit with an empty build folder, placed beside a copy of the locked
files so that the sign-off command's lock check compared them. It ran ``make
signoff THREADS=8`` without ``--record``, so that every level's record check
compared its figures with ``runs/signoff.csv``, and then ``make handoff
check-handoff THREADS=8``, each under ``scripts/peak_memory.py``. It started
at 17:05 UTC and ended at 20:14 UTC on 2026-12-25, in one go. The verdict
lines of its log are in ``runs/release_1_3_excerpt.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Step
     - Wall time
     - Result
   * - signoff-tile
     - 1,650 s
     - Tile from synthesis to GDS and views, then ``SIGNOFF PASS
       mxu_tile: 28 passed``, lock and record counted
   * - check-tile
     - 13 s
     - Floorplan and scan checks (4 chains, 4,173 of 4,173 scan flops),
       SLVT 4.61%, scan shift, reset check, clock
   * - signoff-top
     - 3,962 s
     - Release 1.1's top from synthesis to GDS, then ``SIGNOFF PASS
       mxu_top: 31 passed``, DRC, lock, record and the 3 faults counted
   * - check-top
     - 67 s
     - SLVT 12.27%, clock 20.2 ps from the mean, flat timing, scan shift,
       reset check
   * - signoff-relu
     - 5,083 s
     - The ECO from the patched copy to GDS, then ``SIGNOFF PASS
       mxu_top_relu: 32 passed``, DRC, lock, record, frozen (5 of 5),
       goals (8 of 8) and the 11 faults counted
   * - check-relu
     - 48 s
     - Floorplan check, channels 11.934 um, SLVT 12.21%, clock 20.1 ps
       from the mean, flat timing, scan shift, reset check
   * - handoff, check-handoff
     - 514 s
     - 22 reports end in ``CHECK PASS``, ``check-handoff: PASS``, the
       constraints within 2.6 ps of the ECO's sign-off timing

``make signoff`` ended with ``signoff: every step passed`` after 10,824 s.
The record checks compared their 17 items at the tile and 18 at the top
and the ECO with ``runs/signoff.csv``, which this release did not renew, because no figure
had moved. The final DEFs have release 1.2's SHA-256 sums: tile
``c49c351c...``, release 1.1's top ``57fd5e17...`` and the ECO
``d9b24dcd...``. The clone had no changed file after the run.

The sign-off figures are release 1.2's: at the ECO's top setup +18.6 ps at
SS and hold +8.9 ps at FF, 91.06 mW, IR drop 1.14%, 127.57 MACs per cycle
and 14 cycles of row latency. Coverage is 100% of lines and branches at the
top and the ECO, and mutants 30 of 30 and 19 of 20 control mutants at both
(the survivor is release 1.1's equivalent mutant of the load lane), and 27
of 30 and 19 of 20 at the tile, with the same survivors as in release 1.2.
No new survivor appeared.

The memory peaks were measured as below. The peak of ``make signoff`` came
in the ECO's fault check, with six bench compiles of 4.3 to 4.9 GiB each and
the sign-off command's own 9.6 GiB. The cap of six jobs for the ECO's
sign-off therefore leaves about 6 GiB, less than one more compile.

.. code-block:: text

   command          make signoff THREADS=8
   exit status      0
   wall time        10824 s, 5346 samples every 2 s
   peak of the run  41.2 GiB resident, summed over its processes, at 10157 s
   peak in use      41.6 GiB on the machine, at 10159 s

   command          make handoff check-handoff THREADS=8
   peak of the run  0.8 GiB resident, summed over its processes, at 473 s

The CI trial ran beside the first 23 minutes of the run, before its peak.

6. What stays open
==================

``signoff/pending`` holds no row, and no locked limit was found to misstate
the requirements. These stay open:

- The rule that places a commit's table again after a reset met 2 commits
  in ``test=reset_ring``, and the design took neither, so no run shows a
  table that only this rule allows.
- The status check of the cases with the request open as the compute
  domain leaves reset has not been seen to fail by itself. The fault
  ``request_open_taken`` is caught first by the table checks, also in a run
  of the both-resets part alone (15 errors of section 4.4).
- Each run's ring phase follows from its seed, so each sweep covers the
  cycles of a transfer at one sub-cycle phase per run, and the gate-level
  runs repeat those phases.
- The tile's sign-off runs at 8 jobs were not measured apart from the rest.
  Only the whole run's peak was.
- The items that release 1.2 left open, apart from those closed here: the
  black-box staging macros, the load lane's equivalent control mutant, the
  two ReLU faults that are equivalent by reasoning, the flow-extracted
  hand-off SPEF, the two-corner link hold margin and the thin margin of the
  cut through the cluster.
