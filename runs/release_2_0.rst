.. ==========================================================================
.. release_2_0.rst
.. Derivative 2.0: ReLU fold, east logic, 2:1 top
.. ==========================================================================

===========
Release 2.0
===========

Release 2.0 is a derivative of the top laid out by data flow at 2:1, with
release 1.2's per-channel ReLU folded into the RTL. The tile, its RTL and its
layout are unchanged. The layout attempts are recorded in the record of the
2:1 layout attempts of release 2.0, and the specification's sections 2.1,
8.2 and 9 give the design.

1. ReLU fold
============

The RTL took the ECO's RTL change, and the model and testbench are the
locked copies that signed off release 1.3's ECO. The top's sign-off
configuration plants the eleven ReLU faults, re-based on the folded RTL,
beside its three credit and reset faults. The fold was checked at its own
commit (``0f5a9d6``), before anything else changed, in a worktree of that
commit:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 211 s
   PASS  faults       14 of 14 items passed, 814 s
   figures: bench_macs_per_cycle=127.57 bench_row_latency_cycles=14 bench_commit_return_ring_cycles=7

2. RTL change and its equivalence
=================================

The gather's first level for tiles 2, 3, 6 and 7 became its own
combinational instance (``gather_east``), and an east copy of the slice write
state (``slice_write_east``, 653 flops behind four clock gates) takes the
queue's bus. The locked bench passes on the new RTL with row latency 14 and
127.57 MACs per cycle, at 100% of lines and branches. A copy of the RTL with
bit 77 of the east ``run_data`` stuck at 0 failed 9 of the 12 runs
(latency, slices, credits, scaler, both random seeds, reset_link,
ring_table and relu).

``make equiv-top-release`` compares the derivative with release 1.2's
patched RTL (commit ``bef294f`` with its ECO patch). The east copy has no
reset, so until its first load it holds other values than the originals
that it mirrors, and at the tiles' pins the two designs then differ. Two
checks of the whole derivative therefore ended without an answer: in the
checker's replace mode with 670 registers without partner, and in its reset
mode with the unset registers coupled, after its budget of 740 s. The check
that passes compares the RTL with the east copy's use taken out
(``flow/top/east_copy_bypass.patch``):

.. code-block:: text

   Verdict        PASS after 7 s
     Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
     assuming inputs held at constants: scan_en=0 ... control_rule: off
   Proved       the derivative less the east copy's use, equal to the release
   Testbench    u_slice_write_east, by the locked testbench alone
   Registers mapped by name      265 of 265 in the release, 265 in the derivative (8882 bits)

The same check with the east select bits swapped (``faults/gather_east_swap.patch``)
failed: ``NOT-EQUIVALENT (exit 1)``, first difference at ``link_out_data[100]``.
Glitches on clocks and resets, the crossings between the clocks and the scan
connections are not covered by this check. The top's netlist is compared
with its own RTL by the sign-off command's ``equiv`` and ``rtl`` checks.

3. Layout and the top's first sign-off
======================================

The chosen layout (attempt 12) has 615, 622 and 622 nets across A0, A1 and
the B stack on the placed top, and global routing ends without overflow.
The top's whole sign-off run on it, with ``--record``, passed 27 checks and
failed three:

- ``routing``: three M4 wires of the lowest and highest macro pins lay
  within the spacing rule of the M2 and M4 blockages that steer global
  routing beside the macros. The blockages now come out before detailed
  routing (commit ``ce362d5``); ending them 0.1 um short instead had left
  global routing two tracks over.
- ``levels``: the tile's own sign-off report predated the changed RTL files
  of the tile's bench; the release run signs the tile off again.
- ``faults``: the build folder of the working copy held earlier attempts,
  the fault check's copies of the project filled the disk, and 11 of its 14
  faults could not build. The release run starts from an empty build folder.

The figures of that run were recorded in ``runs/signoff.csv`` and are listed
in section 5 beside the release run's.

4. Release run
==============

From a fresh clone of ``cdca969`` beside a copy of the locked files, one
``make signoff`` at THREADS=8 ran to the end in one go, then ``make handoff
check-handoff``, each under ``scripts/peak_memory.py``, with the lock and
record checks counted and no ``--record``. The verdict lines are in the
excerpt of this run beside this record.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``signoff-tile``
     - ``SIGNOFF PASS mxu_tile: 28 passed``, 1,308 s
   * - ``check-tile``
     - passed, 7 s
   * - ``signoff-top``
     - ``SIGNOFF PASS mxu_top: 31 passed``, 4,631 s, with the
       fourteen faults, the mutants, coverage, DRC, lock and record
   * - ``check-top``
     - passed, 51 s: floorplan, SLVT, channels, crossings, clock,
       flat timing, scan shift and reset
   * - ``make signoff``
     - exit 0 after 6,000 s; peak memory 39.9 GiB of 47.2 GiB
   * - ``make handoff check-handoff``
     - ``check-handoff: FAIL``: 18 of its 22 reports pass. The top's three timing views give the link inputs' hold 51 to 79 ps more slack than sign-off, beyond the check's tolerance, and the top's func constraints at SS read back a worst setup 6.3 ps under sign-off's, beyond their 5 ps
   * - Final DEFs (SHA-256)
     - tile ``c49c351c...`` (release 1.3's), top ``fd7500ad...``

The hand-off check's timing reports compare each corner's timing view of
the top, under the sign-off's port budgets, with the sign-off's slacks. Its
tolerance is 15% of the mean clock insertion plus 10 ps, because the views
carry no derate while sign-off derates clock and data by 5% each way. Five
link input hold arcs exceed it at every corner, all in the same sense (the
view optimistic):

.. code-block:: text

   corner SS  reference 432.8 ps  tolerance 74.9 ps
   link_in_valid        hold          171.9       92.9       79.0  out of tolerance
   corner FF  reference 266.0 ps  tolerance 49.9 ps
   link_in_valid        hold           77.0       26.1       50.9  out of tolerance
   link_in_data[255]    hold           74.0       23.1       50.9  out of tolerance

Setup of the same ports stays within it (44.0 ps at SS, 21.4 ps at FF).
The cause was not found in this run; the views are written as in release
1.3, whose check passed, so the change lies in the new top's clock or link
input paths.

The fourth failing report is the read-back of the top's ``func``
constraints at SS. Read with its netlist and the sign-off's extraction,
without the sign-off's helper, the hand-off file gives a worst setup slack
of +5.3 ps against the sign-off's +11.55 ps, 6.3 ps apart against a
tolerance of 5 ps. The file names ``u_link_tx.link_out_data[101]$_DFF_P_/CLK``
(arrival 437.3 ps) as the budgets' reference register, where the sign-off
took ``u_cmd_seq.u_slice.slot_data[153]$_DFF_P_/CLK`` (432.8 ps), so every
link budget starts 4.5 ps later. The parasitics, the layout and the other
eleven constraint reports pass. An earlier version of this record and of
the README counted that report as passing (19 of 22); the release run's
excerpt shows it failing.

The CI script ran on the same commit from a fresh clone with an empty HOME,
beside the release run: 14 passed, 0 failed, in 1,165 s. Its new steps
placed the top (77 s) and counted the nets across the macros (2 s).

5. Figures against release 1.3
==============================

The figures of release 2.0 against release 1.3 are listed below. Release 1.3's are those of its delivered top, the ECO's layout, from its release run and its records; figures that its records do not keep are marked so.

.. list-table::
   :header-rows: 1
   :widths: 34 26 26 14

   * - Figure
     - Release 1.3
     - Release 2.0
     - Run
   * - Outline and area
     - 394.254 x 216.540 um, 1.82:1, 85,372 um2
     - 411.480 x 205.740 um, 2.000:1, 84,658 um2
     - floorplan check
   * - Nets across A0, A1, B stack (placed top)
     - 1,376, 908, 904
     - 615, 622, 622
     - ``scripts/count_crossings.tcl``
   * - Of them: queue bus, east gather, bank selects, the rest (A0)
     - (all logic west of the cluster)
     - 257, 129, 129, 100
     - ``scripts/count_crossings.tcl``
   * - Global-route overflow at the end
     - 868 tracks
     - 0
     - 9_global_route
   * - Setup, func SS
     - +18.6 ps
     - +11.5 ps
     - sign-off, ``slack``
   * - Hold, func and shift, SS / FF
     - not kept / +8.9 ps
     - +34.8 ps / +10.0 ps
     - sign-off, ``slack``
   * - Setup, shift SS
     - not kept
     - +733.8 ps
     - sign-off, ``slack``
   * - Flat timing, func SS setup, FF hold
     - +18.1 ps, +10.1 ps
     - +6.8 ps setup SS, +10.6 ps hold FF
     - ``make check-top``
   * - Power on the sustained workload
     - 91.06 mW
     - 91.67 mW
     - sign-off, ``power``
   * - Static IR drop
     - 1.14%
     - 1.40%
     - sign-off, ``ir``
   * - SLVT share of the top
     - 12.21%
     - 11.39%
     - ``scripts/vt_share.py``
   * - Cells, synthesized and placed
     - 25,090, 40,795
     - 26,665, 46,448
     - synthesis, final stage report
   * - Row latency, MACs per cycle
     - 14, 127.57
     - 14, 127.57
     - bench
   * - CI (``.ci/run``, fresh clone, empty HOME)
     - 1,348 s
     - 1,165 s
     - CI trial
   * - ``make signoff``, wall time
     - 10,824 s (three levels)
     - 6,000 s (two levels)
     - release run
   * - Peak memory of ``make signoff``
     - 41.2 GiB
     - 39.9 GiB
     - ``scripts/peak_memory.py``

6. Mutants
==========

The sign-off command drew its mutants of the new RTL: 30/30, 19/20 caught, all and
control. The one survivor is the load lane's control mutant that holds
``read_pointer == write_pointer`` at 1 in the accept term, which differs
only in states that a two-entry ring never reaches (as in every release
since 1.0). Two mutants were set aside by the command's own rule (a RAM's
idle pins, unused reads, the order of words or scan mode). One mutant fell in ``gather_east`` (a select bit stuck at 1, caught by ``test=scaler``) and one in ``slice_write_east`` (a bit of the east ``spine_acc`` stuck at 0, caught by ``test=latency``). One mutant of the link transmitter hung its run (``test=credits``), which the command counts as caught.

7. Open
=======

- The hand-off check fails on five link input hold arcs of the top's
  timing views (section 4), so release 2.0 is signed off but not declared.
- The east copy of the slice write state is covered by the locked
  testbench alone (section 2).
- The exit and entry buffers of the nets across the cluster cost part of
  the setup margin: flat timing leaves +6.8 ps at SS in ``func``.
- The release 1.3 items that stay open are listed in the README: the
  black-box staging macros, the equivalent load-lane mutant, the two ReLU
  faults equivalent by reasoning, the flow's hand-off parasitics, the
  two-corner link hold margin, the RL-1 rule met by two commits and the
  seed-fixed ring phase.
- Peak memory was measured for the whole run, not for each level.

8. Figures for the integration notes
====================================

The integration notes' sections 5 and 6 give figures of this layout that the
release run did not keep: the share of the power that the macros take, and
the length and polarity of each scan chain. Both levels were rebuilt from the
committed files (THREADS=8): the tile at ``f72fed0`` and the top at
``c4da38b``, whose design, constraints and layout scripts are those of
``cdca969``. The final DEFs have the release
run's SHA-256 sums: ``c49c351c...`` for the tile and ``fd7500ad...`` for the
top. On that layout:

- ``make check-top`` passed (floorplan, SLVT 11.39%, channels, crossings,
  clock, flat timing func SS +6.8 ps setup, scan shift, reset).
- ``make signoff-tile``: ``SIGNOFF PASS mxu_tile: 28 passed``, whose report
  the top's power check reads for the tiles.
- ``signoff run signoff/mxu_top.toml --only power,ir`` passed both checks.
  The top's sign-off configuration differed from ``c4da38b`` only in the
  comment on the supply feed points, which the next commit renews.

.. code-block:: text

   power total   91.67 mW on the run test=workload, mode func, corner TT
   macro power   75.111 mW: 8 x 5.507 mW mxu_tile (each tile's own run)
                 = 44.058 mW, the four staging macros 31.053 mW
   ir drop/VDD   1.3964 % (at most 2), 9.77 mV at
                 u_stage_mem.g_bank[1].u_sram_b.u_macro (225.886, 81.648)
   ir drop/VSS   1.3444 % (at most 2), 9.41 mV at rebuffer24848 (94.446, 60.48)
   feeds         VDD at the 72 points of power.sources; VSS at the 72 points

The staging macros' share is the sign-off's macro power less the tiles'. The
feed points are every third M9 strap of each net, from x = 8.28 um (VDD)
and 5.08 um (VSS) in steps of 21.6 um to 375.48 and 372.28 um, each at
y = 25, 75, 125 and 175 um; the nine straps east of x = 375.48 um, up to
408.28 um, have no feed point.

The scan check (``make check-top``) traced and shifted every chain of the
final netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flip-flops each
     - Polarity, ``scan_in`` to ``scan_out``
   * - 0
     - 2,724
     - True
   * - 2, 4, 6, 8, 10, 11, 12
     - 2,725
     - Inverted
   * - 1, 3, 5, 7, 9, 13
     - 2,726
     - True
   * - 14
     - 4,173
     - Inverted
   * - 15 (``ring_clk``)
     - 578
     - True

Chains 0 to 13 hold 38,155 flip-flops and the sixteen chains 42,906, all
the scan flip-flops of the two netlists.

``make handoff check-handoff`` ran again on the rebuilt layout, against a
sign-off run of the top's ``slack``, ``clocks`` and ``electrical`` checks
(setup +11.55 ps, hold +9.97 ps, as in the release run) and the tile's whole
sign-off run above. It ended in ``check-handoff: FAIL`` with the same four
reports failing and the same figures to the tenth of a picosecond. The top's
timing views of that run are written one corner to a session, and they
differ by corner as they should: the hold arc of ``link_in_valid`` at its
smallest input transition is 239.2 ps at SS, 195.3 ps at TT and 168.1 ps at
FF. So the slow corner's delays do not reach the fast view. In the
sign-off's own hold path of ``link_in_valid`` at SS, the input runs
through five hold buffers (about 160 ps) to ``u_link_rx.beat_valid``. The
reference register's clock and the port register's share the ``clk`` pin
and four buffers, and the sign-off gives no clock reconvergence credit on
any path that its reports list (0.0 on each), so the derate counts on the
shared part of both clocks. These are readings, not yet a diagnosis.


The cause was found afterwards: the views and the resolved constraints were
written from the layout's own extraction, which gives the vias no
resistance, where the sign-off's extraction does. The record of the hand-off
check and the extraction gives the diagnosis, the fix and the hand-off that
then passed.
