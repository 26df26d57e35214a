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
four-lane scaler with a per-channel ReLU that turns accumulators into INT8
results, and a register ring node that loads the scaler's channel table.

![mxu_top floorplan](runs/top_layout.png)

The picture shows the final top of release 2.0 (`make runs/top_layout.png`,
drawn from the final DEF by `scripts/floorplan_picture.py`): the eight tiles
with their pin spans, the staging macros A0, A1, B0 and B1 upright at the
middle of the spine, the registers coloured by module, and the pins. Routing
is left out. The logic that serves the two west tile columns lies west of
the macros, the A lane and A holding registers lie between the A macros, and
the B lane, the B registers, the east feeders, the east gather and the east
copy of the slice write state lie east of the B stack. The global-route
demand of the same top is drawn in runs/top_route_map.png.

## Status

Release 2.0 is commit `5ef10e4`. Its layout is the one signed off at
`cdca969`, and its hand-off check, which failed there, now passes
(runs/handoff_extraction.rst, verdict lines in
runs/handoff_extraction_excerpt.txt).

- Closed: from a fresh clone of `5ef10e4` beside a copy of the locked
  files, one `make signoff` at THREADS=8 ran to the end in one go, with the
  lock and record checks counted and no `--record`: `SIGNOFF PASS mxu_tile:
  28 passed` and `SIGNOFF PASS mxu_top: 31 passed`, and every own check of
  the tile and the top passed. The final DEFs are release 2.0's
  (`c49c351c...` for the tile, `fd7500ad...` for the top). The run took
  4,635 s, with a peak of 40.6 GiB in use of 47.2 GiB. `make handoff
  check-handoff` then passed all 22 reports in 462 s. CI on the same commit
  passed 14 of 14 steps in 944 s.
- Closed: the hand-off's failures at `cdca969`. The top's timing views and
  resolved constraints had been written from the layout's own extraction,
  which gives the vias no resistance. The clock reached the link registers
  about 15 ps earlier than in the sign-off's extraction (12.6 ps of it from
  the vias at FF), so the views' link input hold arcs were out of tolerance
  and the SS constraints named another reference register. They
  now come from the sign-off's extraction, as do the hand-off's SPEF files.
  The parasitics report then met unused input ports without a net, which it
  now lists as open, and the hand-off renews a copy whenever its source
  differs.

The commits after `cdca969` leave the design, its constraints and its
layout scripts alone. They change the README, the records, the interface
document, the specification and the integration notes, a comment of the
top's sign-off configuration, the recipes of the tile's SLVT and reset
checks, which now return their checkers' status (`6f36b61`,
runs/tile_slvt_check.rst), and the hand-off's make rules and its
parasitics check (`b77cb8f`, `5ef10e4`). Release 2.0's sign-off run at
`cdca969` is recorded in runs/release_2_0.rst.

Releases 1.0 to 1.3 are commits `e3a902c`, `b097630`, `a1ec717` and
`bef294f`. Release 1.3 rebuilds from its own commit as described under
Building and checking.

What stays open is listed in `signoff/pending` and in the run records.
`signoff/pending` holds no row.

- The east copy of the slice write state (`slice_write_east`, 653 flops
  without reset) is covered by the locked testbench alone. Before its first
  load it differs from the registers it mirrors, so no check that maps
  registers proves it; `make equiv-top-release` proves the rest of the RTL
  equal to release 1.2's patched RTL (design review DV-2).
- The one surviving mutant is the load lane's control mutant that holds
  `read_pointer == write_pointer` at 1, which differs only in states that a
  two-entry ring never reaches (runs/top_signoff.rst, section 7); the
  mutants drawn in the new modules were caught (runs/release_2_0.rst).
- Two deliberate faults of the ReLU change are equivalent by reasoning, not
  by proof, and are not listed as faults (runs/eco_relu.rst, section 6).
- The top's DRC ran on the windows that the sign-off command draws. The
  staging macros have no layout in the kit and are black boxes with typical
  timing only, so their power, timing and IR figures are estimates.
- The rule that places a commit's table again after `rst_n`, when its
  request rises after the reset ends, was met by 2 commits in
  `test=reset_ring`, and the design took neither; the status check of the
  both-resets cases with the request open has not been seen to fail by
  itself. The ring phase of each run is fixed by its seed.
- The layout's own extraction gives the vias no resistance, and the
  sign-off's does. The hand-off carries the sign-off's extraction, one for
  all three corners, and the top's views are written from it. The tile's
  views, which the top's layout and sign-off read, the flow's repairs and
  flat timing still read the layout's. Written from the tile's sign-off
  extraction, the tile's hold arcs would move by up to +4.5 ps at FF and
  +10.1 ps at SS (runs/handoff_extraction.rst, section 6). The flow repairs
  hold with both corners loaded, so the link inputs carry a further hold
  margin of 9 ps in the flow.
- The timing views carry no derate. Their link input arcs give 35 to 63 ps
  more slack than the sign-off under its port budgets, which the cluster's
  derate must cover (integration notes).
- Flat timing across the hierarchy leaves +6.8 ps of setup at SS in
  `func`, and the sign-off +11.5 ps: the exit and entry buffers of the nets
  across the cluster take part of release 1.3's margin. Read with both
  sign-off extractions, flat timing gives +13.3 ps.
- The zone rules of the layout name registers of the RTL by pattern; a
  renamed register falls back to the vote of its neighbours
  (runs/top_outline_2_0.rst, section 4).
- Peak memory was measured for the whole run, not for each level.

## Targets and results

The table gives each target of the requirements against the measured result,
with the run that measured it. The figures come from the release run of
release 2.0, commit `cdca969` (runs/release_2_0.rst): from a fresh clone
beside a copy of the locked files, one `make signoff` rebuilt the tile and
the top and ran their whole sign-off runs, DRC included, and the project's
own checks on the same layouts. The release run of commit `5ef10e4`
rebuilt the same final DEFs and gave the same verdicts
(runs/handoff_extraction.rst, section 5). The tile's figures are unchanged
from release 1.3, whose layout it keeps. `runs/signoff.csv` holds the figures that the
whole sign-off runs compare against, renewed for the top's new layout.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Clock `clk` | 941 ps | 941 ps | 941 ps | sign-off |
| Setup slack, SS 0.63 V 100 C, OCV 5% | >= 0 | +55.8 ps | +11.5 ps | sign-off, `slack` |
| Hold slack, SS and FF, func and shift | >= 0 | +10.4 ps (FF) | +34.8 ps SS, +10.0 ps FF, both modes | sign-off, `slack` |
| Flat timing across the hierarchy, func and shift | >= 0 | | +6.8 ps setup SS, +10.6 ps hold FF | `make check-top` |
| Sustained MACs per cycle (requirement 8) | >= 126 | | 127.57 | bench `test=workload` |
| Row readout latency | <= 14 cycles | | 14 | bench `test=latency` |
| SLVT share of cells | <= 25% | 4.61% | 11.39% | tile: `make check-tile-vt` at `6f36b61` (runs/tile_slvt_check.rst); top: `make check-top`, release run |
| Starting utilization of the tile | 54% | 54.2% | | floorplan report |
| Top outline | 2:1 | | 411.480 x 205.740 um, 2.000:1 | `scripts/check_top_floorplan.tcl` |
| Die area (locked at RTL freeze) | 5,060 um2 tile, 85,600 um2 top | 5,056 um2 | 84,658 um2 | sign-off, `goals` |
| Nets across each staging macro, placed top | <= 800 | | 615 A0, 622 A1, 622 B stack | `scripts/count_crossings.tcl` |
| Global-route overflow of the top | 0 | | 0 | layout, 9_global_route |
| Channels between tiles | <= 12 um | | 11.934 um | `make check-top` |
| Clock skew, registers from the mean arrival | <= 47 ps | 5.0 ps SS, 3.7 ps FF | 29.1 ps SS, 17.0 ps FF | `make check-tile-clock`, `make check-top` |
| Static IR drop | 1.0% tile, 2.0% top | 0.31% | 1.40% | sign-off, `ir` |
| Routing layers | M1-M6 tile, M1-M7 top | M2-M6 | M2-M7, supply M8-M9 | sign-off, `routing` |
| Cells | about 26,000 a tile, 18,000 top logic | 16,457 | 26,665 | synthesis, sign-off `size` |
| Placed cells of the unit, final layouts | about 226,000 | 18,268 a tile | 46,448 top, 192,592 in all | final stage reports |
| Coverage, lines and branches | >= 90% | | 100%, 100% | sign-off, `coverage` |
| Mutants caught, all and control | 26/30, 14/20 | 27/30, 19/20 | 30/30, 19/20 | sign-off, `mutants` |

## Release 2.0

Release 2.0 is a derivative of the top laid out by data flow at 2:1, with
release 1.2's per-channel ReLU folded into the RTL. The tile, its RTL and
its layout are unchanged. What changed (runs/top_outline_2_0.rst and the
specification's sections 2.1, 8.2 and 9):

- The ReLU is part of the RTL, the model and the bench: the bench has
  twelve runs with `test=relu`, and the top's sign-off plants the eleven
  ReLU faults beside the three credit and reset faults. The ECO's patches,
  make file and sign-off configuration left main.
- The gather's first level for tiles 2, 3, 6 and 7 is its own
  combinational instance east of the macro cluster (`gather_east`), and
  only its two halves cross to the final select, whose register stays in
  readout cycle 5.
- An east copy of the slice write state (`slice_write_east`, 653 flops)
  takes the queue's bus, which crosses the cluster for the load lanes
  anyway, so no slice write word crosses it. Every existing register
  keeps its name.
- The floorplan has no strips: the spine is the cluster's 316 rows and the
  die 411.480 x 205.740 um, with the cluster centred on the tile row as
  before. The spine's logic lies in three zones (west, A channel, east),
  every net across zones crosses each macro once, M2 and M4 are blocked
  in the slivers beside the macros, and the M6 straps stand 10.8 um apart.
- New checks: the crossing count (at most 800 nets across each
  full-height macro, in `make check-top` and in CI on the placed top), the
  floorplan check's 2:1 within 1%, area, spine and cluster targets, and
  `make equiv-top-release` against release 1.2's patched RTL.

The figures of release 2.0 against release 1.3 are listed below. Release
1.3's are those of its delivered top, the ECO's layout, from its release run
and its records; figures that its records do not keep are marked so.

| Figure | Release 1.3 | Release 2.0 | Run |
|---|---|---|---|
| Outline and area | 394.254 x 216.540 um, 1.82:1, 85,372 um2 | 411.480 x 205.740 um, 2.000:1, 84,658 um2 | floorplan check |
| Nets across A0, A1, B stack (placed top) | 1,376, 908, 904 | 615, 622, 622 | `scripts/count_crossings.tcl` |
| Of them: queue bus, east gather, bank selects, the rest (A0) | (all logic west of the cluster) | 257, 129, 129, 100 | `scripts/count_crossings.tcl` |
| Global-route overflow at the end | 868 tracks | 0 | 9_global_route |
| Setup, func SS | +18.6 ps | +11.5 ps | sign-off, `slack` |
| Hold, func and shift, SS / FF | not kept / +8.9 ps | +34.8 ps / +10.0 ps | sign-off, `slack` |
| Setup, shift SS | not kept | +733.8 ps | sign-off, `slack` |
| Flat timing, func SS setup, FF hold | +18.1 ps, +10.1 ps | +6.8 ps setup SS, +10.6 ps hold FF | `make check-top` |
| Power on the sustained workload | 91.06 mW | 91.67 mW | sign-off, `power` |
| Static IR drop | 1.14% | 1.40% | sign-off, `ir` |
| SLVT share of the top | 12.21% | 11.39% | `scripts/vt_share.py` |
| Cells, synthesized and placed | 25,090, 40,795 | 26,665, 46,448 | synthesis, final stage report |
| Row latency, MACs per cycle | 14, 127.57 | 14, 127.57 | bench |
| CI (`.ci/run`, fresh clone, empty HOME) | 1,348 s | 1,165 s at `cdca969`, 944 s at `5ef10e4` | CI trial |
| `make signoff`, wall time | 10,824 s (three levels) | 6,000 s at `cdca969`, 4,635 s at `5ef10e4` (two levels) | release runs |
| Peak memory of `make signoff` | 41.2 GiB | 39.9 GiB at `cdca969`, 40.6 GiB at `5ef10e4` | `scripts/peak_memory.py` |

## Release 1.3

The make targets and files that the sections of releases 1.0 to 1.3 name
(the ECO's `make relu-src`, `make eco-relu` and `make check-relu` among them)
exist at the commits of those releases.

Release 1.3 is commit `bef294f`. It changes the testbench, its reference
model, the interface document and the records, and leaves the design and
its layouts alone: the RTL, the ECO's RTL patch, the constraints and every
layout script are release 1.2's, and the final DEFs keep their SHA-256
sums (runs/release_1_3.rst).

- `test=reset_ring` runs both resets at their minimum lengths in each ring
  cycle of a table transfer, from the cycle that sends the commit to the one
  after its return, with `rst_n` falling at 11 offsets from 12 `clk` cycles
  before `ring_rst_n` to 18 after: 110 cases, in which either domain leaves
  reset first. After each, a beat and a ring read go out in the first cycle
  allowed, and a new table must be committed with status 1 and used. The
  cases with the request open as the compute domain leaves reset (design
  review RL-1) are judged against interface section 7.
- The table check after a reset compares known values again: before, a
  reset after a read of the probe's tile left its values unknown to the
  model, and most of the check was empty.
- The model creates a commit's table version where the node samples the
  flit, and places it again after a reset when the commit's request rises
  after `rst_n` does. The ECO's `test=relu` now lets `rst_n` fall in each
  `clk` cycle between sending a commit and its sampling.
- Interface section 3.3 states when the queue head is taken by its engine,
  and the bench's queue timing is that rule. Deliberate faults in
  `signoff/mxu_top.toml` return a credit early, drop one, and take a request
  that was open as the compute domain left reset; the bench catches each.
- `scripts/peak_memory.py` measures a run's peak memory, and the release
  run used it.

| Figure | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|
| `test=reset_ring`, simulated time | 38 us | 66 us | sign-off, bench |
| `test=relu`, simulated time | 28 us | 37 us | ECO sign-off, bench |
| Both-resets cases, RL-1 cases judged | 5, 0 | 110, 5 | bench `test=reset_ring` |
| Deliberate faults of the top | none | 3 of 3 caught | sign-off, `faults` |
| `make signoff` in one go | no (out of memory) | yes, THREADS=8 | release run |
| CI (`.ci/run`, fresh clone, empty HOME) | 1,128 s | 1,348 s beside the release run | CI trial |

Open in this release: as listed under Status.

## Release 1.2

Release 1.2 is commit `a1ec717`. It adds one bit, `relu`, to each channel
of the scaler's table, in bit 13 of the ring's shift and zero point field:
with it set, a value whose rounded quotient is negative gives the channel's
zero point (doc/interface.rst, sections 4.4 and 6.1). The bit resets to 0
with the rest of the table, and bits 15:14 stay ignored.

What the ECO changed (specification section 12, runs/eco_relu.rst):

- The RTL, model and bench changes are patches in `eco/`, applied to a copy
  by `make relu-src`; the bench adds `test=relu` and changes only the
  expectation that bit 13 reads back as 0. Eleven deliberate faults of the
  change are planted by the ECO's sign-off, and the bench catches each.
- `make eco-relu` applies the change to release 1.1's final top database
  with `flow/eco/relu_eco.tcl`: 44 scan flip-flops on the existing gated
  clocks of their domain, 16 in chain 15 and 28 in chain 5, and 155 gates
  and 4 hold buffers, placed into free sites with every other cell locked;
  203 cells added, none moved, removed or resized; 427 nets routed again,
  with 0 markers.
- Its own sign-off configuration, `signoff/mxu_top_relu.toml`, with the
  locked limits, a frozen table (ports, pins, pin order, outline,
  placement, from release 1.1's final DEF) and goals on the change.
- `make handoff` delivers the ECO's top, and the integration notes describe
  the new bit for the cluster's software.

What it left alone: ports, pins and outline, the 14-cycle row latency,
throughput, the table transfer's protocol, the tile, and every placed cell
of release 1.1's top. The frozen RTL and layout scripts stay as they are,
and `make` still rebuilds release 1.1's layouts unchanged.

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Setup slack, SS | +19.9 ps | +18.6 ps | sign-off, `slack` |
| Hold slack, FF | +8.9 ps | +8.9 ps | sign-off, `slack` |
| Flat timing, func SS setup and FF hold | +18.1 ps, +10.1 ps | +18.1 ps, +10.1 ps | `make check-top`, `make check-relu` |
| Top cells placed | 40,592 | 40,795 | final stage report |
| Sustained MACs per cycle, row latency | 127.57, 14 | 127.57, 14 | sign-off, bench |
| SLVT share of the top | 12.27% | 12.21% | `make check-top`, `make check-relu` |
| Clock, farthest register from the mean, SS and FF | 20.2 ps, 15.3 ps | 20.1 ps, 15.3 ps | `make check-top`, `make check-relu` |
| Power on the sustained workload | 91.0 mW | 91.1 mW | sign-off, `power` |

Open in this release: as listed under Status.

## Release 1.1

Release 1.1 is commit `b097630`, built and signed off by the release run of
runs/release_1_1.rst. It contains what release 1.0 contained, on the new
outline:

- The RTL of `mxu_tile` and `mxu_top` (unchanged), the reference model and
  the testbench, the constraints of both levels in both modes, and the
  layout scripts that build both levels from synthesis to GDS.
- The hand-off built by `make handoff` into `build/handoff`: for each level
  the GDS (the top's merged with the tiles), the LEF abstract, Liberty at
  SS, TT and FF, the final netlist, SPEF under each corner's name and the
  constraints of each mode at each corner, with a manifest of checksums and
  the commit; `make check-handoff` reads them back.
- The specification, the interface, the design review table, the
  integration notes and the run records.

Changed from release 1.0: the top's outline is 394.254 x 216.540 um, 1.82:1
(was 388.422 x 220.320 um, 1.76:1), with the tile's pins on the west 52 um
of its edge and strips along the macro cluster for the wires that cross it
(runs/top_outline_1_1.rst, design review FP-9 to FP-17); the top's
estimates read the kit's extraction rules, and its ECO stage removes one
surplus hold cell. Open in that release: the black-box staging macros, the
one surviving control mutant, the bench's queue model, the hand-off
parasitics and the two-corner hold margin.

## Release 1.0

Release 1.0 is commit `e3a902c`, signed off by the release run of
runs/release.rst, with the top at 388.422 x 220.320 um (1.76:1).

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
the early sign-off of both levels, the top's floorplan check, and the top's
flow through placement with the count of the nets that cross each staging
macro.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and on the top (`SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), and runs the project's own checks on each layout: the
floorplan, scan shift through every chain, the four-state reset check, flat
timing across the hierarchy, SLVT share, channel widths, the nets across
each staging macro, clock skew and insertion delay. `make equiv-top-release`
proves the top's RTL, less the use of its east copy of the slice write
state, equal to release 1.2's patched RTL, and `make handoff check-handoff`,
run after `make signoff` because it takes the whole sign-off runs'
extraction, builds the hand-off and reads it back.

Release 1.3 rebuilds from its own commit: `git checkout bef294f`, then
`make signoff` and `make handoff check-handoff` as its README says. Its
make files still hold the ECO of release 1.2, which builds the delivered top
of that release. Its lock check was signed off against the locked limits
alone, and it fails against the later lock that also holds the testbench
and the model, which release 2.0 folds in; the other checks are as they
were.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout stages of the tile and the top, the top's zones and equivalence run, and shared scan scripts |
| `faults/` | Deliberate faults of the top, planted by its sign-off, and the equivalence run's bad input |
| `tools/` | Tool command lines, layout hooks, the synthesis script and the tool notes |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/` | The project's own checks and the floorplan picture |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and the floorplan picture |
