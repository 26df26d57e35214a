.. ==========================================================================
.. handoff_extraction.rst
.. Hand-off check: views and constraints from the sign-off's extraction
.. ==========================================================================

=====================================
Hand-off check and the extraction
=====================================

The hand-off check of release 2.0 failed in four of its 22 reports (run
record of release 2.0, section 4). The top's timing views gave the five link
input hold arcs 51 to 79 ps more slack than the sign-off, beyond the check's
tolerance of 15% of the mean insertion plus 10 ps, and the top's ``func``
constraints at SS, read back without the sign-off's helper, gave a worst
setup 6.3 ps under the sign-off's, against a tolerance of 5 ps.

1. Cause
========

The views and the resolved constraints were written from the layout's own
extraction (``12_final.spef``). That extraction gives the vias no
resistance, because the kit's technology LEF has none, while the sign-off's
extraction reads the same rules and sets a resistance on each cut layer. The
clock therefore reaches the top's registers later in the sign-off's
parasitics.

The hold path of ``link_in_valid`` at FF, read without a derate in the view's
own session, shows it. The two middle rows come from the sign-off's own
extractor run on the sign-off's copy of the layout in a scratch folder,
without and with the cut resistances:

.. code-block:: text

   extraction                 clock at u_link_rx.beat_valid   hold arc
   layout's                   258.9 ps                        175.3 ps
   sign-off's tool, no cuts   260.9 ps                        177.8 ps
   sign-off's tool, cuts      273.5 ps                        190.3 ps
   sign-off's                 273.5 ps                        190.3 ps

The vias' resistance accounts for 12.6 ps of the 14.6 ps, and the two
extractors differ by the other 2.0 ps. The layout tool's extractor ignores
cut resistances set on the database: with them set, it still gave 258.9 ps.

With the sign-off's derate of 5% each way added, the sign-off's extraction
gives 287.2 ps at the register, the sign-off's own 295.5 ps less the 7.4 ps of
the clock port's driving cell, so the rest of the difference that the check
saw is the derate, which its tolerance covers. At SS the same shift moved the
register nearest the mean clock arrival: the layout's extraction picked
``u_link_tx.link_out_data[101]`` (437.3 ps), the sign-off
``u_cmd_seq.u_slice.slot_data[153]`` (432.8 ps), so every link budget of the
hand-off file started 4.5 ps late.

2. Fix
======

The top's three views are written from the whole sign-off's SPEF of their
corner, the hand-off's SPEF files of both levels are the sign-offs'
extraction, and ``scripts/resolve_sdc.tcl`` reads it. A missing sign-off SPEF
stops the step with a message. The tile's views stay those that the top was
laid out and signed off with. No layout, constraint or design file changed.

3. Results in the working build
===============================

``make THREADS=8 handoff check-handoff`` on release 2.0's layout (final DEFs
``c49c351c...`` and ``fd7500ad...``) and the sign-off run of that layout gave
``check-handoff: PASS`` with 22 of 22 reports passing. For the column of the
layout's extraction, the three views were written again from it in a scratch
folder and read by the same timing check; they gave the release run's five
failures at each corner with the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Report, in ps
     - Layout's extraction
     - Sign-off's extraction
     - Tolerance
   * - Link input hold, view less sign-off, SS
     - 78.2 to 79.0
     - 59.6 to 60.2
     - 74.9
   * - Link input hold, view less sign-off, TT
     - 60.8 to 61.4
     - 44.2 to 44.8
     - 59.0
   * - Link input hold, view less sign-off, FF
     - 50.5 to 51.1
     - 35.4 to 35.8
     - 49.9
   * - Link input setup, view less sign-off, SS / TT / FF
     - 43.0 to 44.0 / 28.5 to 29.1 / 21.0 to 21.4
     - 61.7 to 62.6 / 45.0 to 45.5 / 36.2 to 36.6
     - as above
   * - Link outputs, view less sign-off, all corners
     - -18.5 to +14.4
     - -1.9 to +0.9
     - as above
   * - Top ``func`` SS constraints, worst setup read back less sign-off
     - -6.3
     - -0.1
     - 5
   * - Every constraint report, worst difference
     - -6.3
     - -0.5
     - 5

.. code-block:: text

   corner                 FF
   clk_reference          266.0 ps
   tolerance              49.9 ps
   link_in_valid        hold           61.9       26.1       35.8
   worst max    read back   0.0115 ns  sign-off   0.0115 ns  difference -0.1 ps
   reference clk       u_cmd_seq.u_slice.slot_data[27]$_DFF_P_/CLK  arrival 0.4329 ns  sign-off 0.4328 ns  difference +0.1 ps
   check-handoff: PASS

The views' input arcs are now more optimistic in setup than before, by the
same amount that their hold arcs became less so, since the later clock
helps setup. Both stay within the tolerance, which stands for the derate
that the views do not carry. At SS the resolved file names
``slot_data[27]`` rather than the sign-off's ``slot_data[153]``; the two
arrivals differ by 0.1 ps.

4. Parasitics report and stale copies
=====================================

The first release run with this change (section 5) failed the six
parasitics reports. The sign-off's extraction writes no net for an input
port that drives nothing (``sr_index[3]`` and ``sw_index[3]`` of the tile,
``link_in_cmd[16]`` of the top), where the layout's extraction had written
one with the pin's capacitance alone. The check's rule already lets an
unannotated driver pass when its net reaches no load, but it looked the
driver up only among the cells' pins, so a port failed with "no such pin".
It now looks up an input port as well and applies the same rule:

.. code-block:: text

   open_outputs           13
     no wire: sr_index[3] net sr_index[3] without load
     no wire: sw_index[3] net sw_index[3] without load
   CHECK PASS

Seen failing on a bad input: the top's SPEF at SS with the net of the loaded
port ``link_in_cmd[15]`` taken out gives ``FAIL link_in_cmd[15]: unannotated
net link_in_cmd[15] with 1 loads`` and exit status 1.

The same run showed why the earlier pass in the working build (section 3)
had not met these ports. The hand-off copied each file only when its source
was newer than the copy, and the sign-off's SPEF files predated the copies
of the previous hand-off, so the working build still held the layout's
SPEF under the new step names. The timing and constraints reports were not
affected, since they read the new views and the sign-off's SPEF directly.
Each copy is now compared with its source on every run and renewed when they
differ.

5. Release runs
===============

Both runs started from a fresh clone beside a copy of the locked files, ran
``make THREADS=8 signoff`` and then ``make THREADS=8 handoff
check-handoff``, each under ``scripts/peak_memory.py``, with the lock and
record checks counted and no ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step
     - Commit ``b77cb8f``
     - Commit ``5ef10e4``
   * - ``signoff-tile``
     - ``SIGNOFF PASS mxu_tile: 28 passed``, 798 s
     - ``SIGNOFF PASS mxu_tile: 28 passed``, 968 s
   * - ``check-tile``
     - passed, 7 s
     - passed, 7 s
   * - ``signoff-top``
     - ``SIGNOFF PASS mxu_top: 31 passed``, 3,607 s
     - ``SIGNOFF PASS mxu_top: 31 passed``, 3,616 s
   * - ``check-top``
     - passed, 40 s
     - passed, 42 s
   * - ``make signoff``
     - exit 0 after 4,453 s, peak 38.6 GiB in use of 47.2 GiB, with a CI
       trial beside it for its first 844 s
     - exit 0 after 4,635 s, peak 40.6 GiB in use of 47.2 GiB, with a CI
       trial beside it for its first 944 s
   * - ``make handoff check-handoff``
     - ``check-handoff: FAIL``, 16 of 22: the six parasitics reports
       (section 4)
     - ``check-handoff: PASS``, 22 of 22, 462 s. Timing and
       constraints reports equal to those of section 3
   * - Final DEFs (SHA-256)
     - tile ``c49c351c...``, top ``fd7500ad...``
     - tile ``c49c351c...``, top ``fd7500ad...``

The verdict lines of the run at ``5ef10e4`` are in the excerpt beside this
record. The CI script passed 14 of 14 steps on ``b77cb8f`` (844 s) and on
``5ef10e4`` (944 s, beside the release run), each from a fresh clone with an
empty HOME. The final DEFs are those of release 2.0's sign-off at
``cdca969``, so the layout that was signed off there is the one handed off
here.

6. What else the extraction moves
=================================

The same difference sits under two other results, which were measured
here but not changed:

- The tile's views, which the top's layout and sign-off read, come from the
  tile's own layout extraction. Written from the tile's sign-off extraction
  at SS and FF in a scratch folder, their hold arcs move by -2.8 to +4.5 ps
  at FF and -6.9 to +10.1 ps at SS, their setup arcs by -10.6 to +8.1 ps, and
  their clock-to-output arcs by -3.4 to +0.7 ps, as means over each arc's
  table. A positive hold move makes the current view optimistic by that
  much.
- Flat timing (``make check-top``) reads the layouts' extractions. Read with
  both sign-off extractions instead, ``func`` gives +13.3 ps setup and +34.5
  ps hold at SS (against +6.8 and +32.6) and +159.6 ps setup and +10.0 ps
  hold at FF (against +156.5 and +10.6).

The layout flow itself, its repair and its ECO stage read the same
extraction, so the flow's timing differs from the sign-off's by this amount
as well. The layout tool's extractor does not take cut resistances set on
the database (section 1), and a flow that gave the vias their resistance
would change the tile's views and therefore the top's layout. Neither was
pursued.
