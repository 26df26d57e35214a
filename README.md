<!-- ======================================================================
     README.md
     Orchid-MXU block summary and status
     ====================================================================== -->

# Orchid-MXU

Orchid-MXU is the INT8 matrix accumulator unit of a four-core cluster, hardened
on ASAP7 at 1.0625 GHz (941 ps). Eight identical tiles (`mxu_tile`) each
compute a 2x8 slice of a 16x8 outer product into wrapping INT32 accumulators,
128 MACs per cycle in all. The top (`mxu_top`) holds the tiles, four staging
SRAMs in two banks, the credit-based core link, the command sequencer, a
four-lane scaler that turns accumulators into INT8 results, and a register ring
node that loads the scaler's channel table.

![mxu_top layout](runs/top_layout.png)

## Targets and results

The table gives each target of the requirements against the measured result,
with the run that measured it. The figures come from the release run of
release 1.0, commit `e3a902c`: `make signoff` and `make handoff
check-handoff` from a fresh clone (runs/release.rst), that is the tile's and
the top's whole sign-off runs, DRC included, and the project's own checks on
the same layouts. The layouts are identical to those of the earlier
clean-checkout run at `ff41c3a` (runs/clean_signoff.rst), and every figure
but the top's mutant count equals that run's.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Clock `clk` | 941 ps | 941 ps | 941 ps | sign-off |
| Setup slack, SS 0.63 V 100 C, OCV 5% | >= 0 | +58.8 ps | +15.7 ps | sign-off, `slack` |
| Hold slack, FF and SS | >= 0 | +8.4 ps (FF) | +8.4 ps (FF) | sign-off, `slack` |
| Flat timing across the hierarchy, func and shift | >= 0 | | +7.3 ps setup SS, +9.2 ps hold FF | `make check-top-flat` |
| Sustained MACs per cycle (requirement 8) | >= 126 | | 127.57 | bench `test=workload` |
| Row readout latency | <= 14 cycles | | 14 | bench `test=latency` |
| SLVT share of cells | <= 25% | 8.5% | 13.4% | `scripts/vt_share.py` |
| Starting utilization of the tile | 54% | 54.2% | | floorplan report |
| Top outline | about 2:1 | | 388.4 x 220.3 um, 1.76:1 (missed) | `scripts/check_top_floorplan.tcl` |
| Die area (locked at RTL freeze) | 5,060 um2 tile, 85,600 um2 top | 5,056 um2 | 85,577 um2 | sign-off, `goals` |
| Channels between tiles | <= 12 um | | 9.99 um | `make check-top-channels` |
| Clock skew, registers from the mean arrival | <= 47 ps | 9.5 ps SS, 6.7 ps FF | 23.6 ps SS, 21.5 ps FF | `make check-tile-clock`, `make check-top-clock` |
| Static IR drop | 1.0% tile, 2.0% top | 0.25% | 1.18% VDD, 1.03% VSS | sign-off, `ir` |
| Routing layers | M1-M6 tile, M1-M7 top | M2-M6 | M2-M7, supply M8-M9 | sign-off, `routing` |
| Cells | about 26,000 a tile, 18,000 top logic | 16,457 | 24,892 | synthesis |
| Placed cells of the unit, final layouts | about 226,000 | 18,647 a tile | 41,570 top, 190,746 in all (205,380 with taps) | runs/clean_signoff.rst |
| Coverage, lines and branches | >= 90% | | 100%, 100% | sign-off, `coverage` |
| Mutants caught, all and control | 26/30, 14/20 | 27/30, 19/20 | 30/30, 19/20 | sign-off, `mutants` |

## Status

Release 1.0 is commit `e3a902c`. From a fresh clone of it, `make signoff`
rebuilt both levels and gave `SIGNOFF PASS mxu_tile: 27 passed` and, DRC
included, `SIGNOFF PASS mxu_top: 29 passed`, with every own check passing,
in 84 minutes at THREADS=10; `make handoff check-handoff` then built the 30
hand-off files and read them back, `check-handoff: PASS`, in 14 minutes
(runs/release.rst, verdict lines in runs/release_excerpt.txt). The top's
figures are recorded in `runs/signoff.csv`. The project's own checks pass at both levels: scan
shift through every chain, the four-state reset check, flat timing in both
modes at SS and FF, SLVT share, utilization, channel widths, clock skew and
insertion delay.

What stays open is listed in `signoff/pending` and in the run records:

- The top's outline is 1.76:1 rather than about 2:1 (own check, pending row
  `top_aspect`). A 2:1 outline needs the 84 um A macros on their side, and
  the router reaches none of a turned macro's pins; three attempts are
  recorded in runs/top_outline.rst.
- The flow repairs hold on the link inputs on estimated clock wires, which
  are slower than the routed ones and most so on the link registers' long
  branch, so the estimate puts those registers 8 ps later against the mean
  at FF than extraction does (up to 25 ps for one register). A scripted ECO
  on the routed database removes the surplus hold cells (23). A fix at the
  cause changes the layout and was not tried (runs/top_signoff.rst,
  section 9).
- The top's DRC ran on the 180 of 897 windows that the sign-off command
  draws. The staging macros have no layout in the kit and are black boxes,
  so their power, timing and IR figures are estimates.
- One control mutant of the load lane's accept term survives: it holds
  `read_pointer == write_pointer` at 1, which differs only in states that a
  two-entry ring never reaches (argument in runs/top_signoff.rst, section
  7), and the command's proof did not settle it. The mutant that moved one
  `link_in_credit` pulse by a cycle is caught since the interface fixes the
  cycle of every credit pulse and the bench checks each one against the
  reference model: the mutant check on the new bench caught 30 of 30 and 19
  of 20 control mutants (`signoff_top_mutants2`, runs/top_signoff.rst,
  section 10).
- The interface leaves open when a busy engine takes the next beat, so the
  bench's cycle model of the queue follows the design's own engine slots,
  load lanes and holding registers. A later change to engine scheduling will
  show as a credit error until the model follows it.
- The hand-off parasitics are the flow's own extraction, one for all three
  corners since the kit's extraction rules hold one corner. Against the
  sign-off's extraction they give the tile's setup up to 9 ps lower at SS
  (doc/integration.rst, section 7).

The RTL is frozen at commit `b6bed6d`. Later RTL changes need a reason from
a report, a review finding or a failing test.

What is closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`), the design review
  table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- The RTL of both levels, the reference model and the testbench. All eleven
  runs pass, with coverage at 100% of lines and branches and 30 of 30 mutants
  caught.
- Both levels laid out to GDS with their own scripts, from synthesis through
  floorplan, scan, placement, clock tree, routing, a hold ECO at the top and
  fill, and both signed off.
- The tile's hand-off views (LEF abstract and SS, TT and FF Liberty), which
  the top is built from.
- `make handoff` builds every hand-off view of both levels into
  `build/handoff` with a manifest, and `make check-handoff` reads the top's
  views back (pins against ports, edges and layers, each Liberty's link arcs
  against the sign-off figures, SPEF annotation, GDS cells against the LEF
  outlines, and each level's constraints of both modes at each corner,
  read without the sign-off command's SDC helper, against the sign-off's
  worst slacks and reference arrivals within 5 ps) and passes.
- The release run of `make signoff` and `make handoff check-handoff` from
  one fresh clone of the release commit (runs/release.rst).

## Release 1.0

Release 1.0 is commit `e3a902c`, built and signed off by the release run of
runs/release.rst. It contains:

- The RTL of `mxu_tile` and `mxu_top`, the reference model and the
  testbench, the constraints of both levels in both modes, and the layout
  scripts that build both levels from synthesis to GDS.
- The hand-off built by `make handoff` into `build/handoff`: for each level
  the GDS (the top's merged with the tiles), the LEF abstract, Liberty at
  SS, TT and FF, the final netlist, SPEF under each corner's name and the
  constraints of each mode at each corner, with a manifest of checksums and
  the commit; `make check-handoff` reads them back.
- The specification, the interface, the design review table, the
  integration notes and the run records.

Open in this release:

- The top's outline is 1.76:1, not about 2:1 (pending row `top_aspect`).
- One control mutant survives, equivalent in every reachable state by
  argument but not by the command's proof.
- The staging macros are black boxes with typical-only views, so the
  power, timing and IR figures that rest on them are estimates; DRC at
  the top is judged on the 180 windows that the sign-off command draws.
- The hold cells that the flow adds on the link inputs on estimated clock
  wires are removed by a scripted ECO rather than at their cause.
- The bench's cycle model of the input queue follows the design's own
  engine scheduling, which the interface leaves open.

## Building and checking

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator and Python 3, all as installed on the team's
machines, with the ASAP7 kit of the OpenROAD flow scripts (`$FLOW_HOME`).

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks
at both levels, the tile's flow through placement with its placement,
floorplan and scan checks, the equivalence of the placed tile with its RTL,
the early sign-off of both levels, and the top's floorplan check.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on the tile and then on the top, and runs the project's own
checks: scan shift through every chain, the four-state reset check, flat
timing across the hierarchy, SLVT share, utilization, channel widths, clock
skew and insertion delay.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout stages of the tile and the top, and shared scan scripts |
| `tools/` | Tool command lines, the synthesis script and the tool notes |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/` | The project's own checks |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and the layout picture |
