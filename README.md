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

## Main: release 2.0 in progress

Main is on its way to release 2.0, a derivative of the top laid out by data
flow at 2:1. Its first step folds release 1.2's per-channel ReLU into the RTL:
the RTL, the reference model and the testbench now hold the change that the
ECO's patches made, the testbench has twelve runs with `test=relu`, and the
top's sign-off configuration plants the eleven ReLU faults beside its three
credit and reset faults. The ECO's patches, its make file and its sign-off
configuration have left main. Until release 2.0 is declared, the delivered
design is release 1.3, and the sections below describe it. Its make targets
(`make check-relu` and the other ECO targets among them) exist at its own
commit `bef294f`, from which it rebuilds with `make signoff`.

![mxu_top floorplan](runs/top_layout_relu.png)

The picture shows the final top of release 1.2, the ECO's layout (`make
runs/top_layout_relu.png`, drawn from the final DEF by
`scripts/floorplan_picture.py`): the eight tiles with their pin spans, the
staging macros A0, A1, B0 and B1 upright at the middle of the spine, the
strips below and above them that carry the wires crossing the macros, the
registers coloured by module, and the pins. Routing is left out. The ECO's
203 cells lie among the scaler's and the ring node's, west of the macros.
Release 1.1's top is drawn in runs/top_layout.png.

## Targets and results

The table gives each target of the requirements against the measured result,
with the run that measured it. The figures come from the release run of
release 1.3, commit `bef294f` (runs/release_1_3.rst): from a fresh clone
beside a copy of the locked files, one `make signoff` rebuilt the tile,
release 1.1's top and the ECO and ran their whole sign-off runs, DRC
included, and the project's own checks on the same layouts, and `make
handoff check-handoff` read the hand-off back. The layouts are release
1.2's, and so are the layout figures. The Top column is the ECO's layout,
which is the delivered top; release 1.1's top figures are in
runs/release_1_1.rst. `runs/signoff.csv` holds the figures that the whole
sign-off runs compare against; the release run compared every one of them
and none had moved.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Clock `clk` | 941 ps | 941 ps | 941 ps | sign-off |
| Setup slack, SS 0.63 V 100 C, OCV 5% | >= 0 | +55.8 ps | +18.6 ps | sign-off, `slack` |
| Hold slack, FF and SS | >= 0 | +10.4 ps (FF) | +8.9 ps (FF) | sign-off, `slack` |
| Flat timing across the hierarchy, func and shift | >= 0 | | +18.1 ps setup SS, +10.1 ps hold FF | `make check-relu` |
| Sustained MACs per cycle (requirement 8) | >= 126 | | 127.57 | bench `test=workload` |
| Row readout latency | <= 14 cycles | | 14 | bench `test=latency` |
| SLVT share of cells | <= 25% | 4.6% | 12.2% | `scripts/vt_share.py` |
| Starting utilization of the tile | 54% | 54.2% | | floorplan report |
| Top outline | about 2:1 | | 394.3 x 216.5 um, 1.82:1 | `scripts/check_top_floorplan.tcl` |
| Die area (locked at RTL freeze) | 5,060 um2 tile, 85,600 um2 top | 5,056 um2 | 85,372 um2 | sign-off, `goals` |
| Channels between tiles | <= 12 um | | 11.934 um | `make check-relu` |
| Clock skew, registers from the mean arrival | <= 47 ps | 5.0 ps SS, 3.7 ps FF | 20.1 ps SS, 15.3 ps FF | `make check-tile-clock`, `make check-relu` |
| Static IR drop | 1.0% tile, 2.0% top | 0.31% | 1.14% | sign-off, `ir` |
| Routing layers | M1-M6 tile, M1-M7 top | M2-M6 | M2-M7, supply M8-M9 | sign-off, `routing` |
| Cells | about 26,000 a tile, 18,000 top logic | 16,457 | 25,090 | synthesis |
| Placed cells of the unit, final layouts | about 226,000 | 18,268 a tile | 40,795 top, 186,939 in all (201,608 with taps) | final stage reports |
| Coverage, lines and branches | >= 90% | | 100%, 100% | sign-off, `coverage` |
| Mutants caught, all and control | 26/30, 14/20 | 27/30, 19/20 | 30/30, 19/20 | sign-off, `mutants` |

The outline is 1.82:1 and not exactly 2:1. The staging macros stand upright
in the spine, because the router reaches none of a turned macro's pins, and
over an upright macro only M6 runs east-west. The wires that cross the macro
cluster outnumber A0's free M6 tracks (1,295 against 1,120), so the spine
keeps a 5.4 um strip below and above the cluster for them. With the strips
the die is 216.54 um high, and the area limit of 85,600 um2 then allows
1.83:1 at most. Without them the top did not route (runs/top_outline_1_1.rst).

## Status

Release 1.3 is commit `bef294f`. It changes the testbench, its reference
model, the interface document and the records, and leaves the design and
its layouts alone (Release 1.3 below). Its release run is described in
runs/release_1_3.rst, with the verdict lines in
runs/release_1_3_excerpt.txt:

- From a fresh clone beside a copy of the locked files, one `make signoff`
  at THREADS=8 ran to the end in one go: `SIGNOFF PASS mxu_tile: 28
  passed`, `SIGNOFF PASS mxu_top: 31 passed` and `SIGNOFF PASS
  mxu_top_relu: 32 passed`, with the lock and record checks counted at each
  level, and every own check of the tile, the top and the ECO passed. The
  record check compared every figure with `runs/signoff.csv`, which was not
  renewed, because no figure moved.
- `make handoff check-handoff` then read the hand-off back:
  `check-handoff: PASS`, 22 reports, the constraints within 2.6 ps of the
  sign-off timing.
- The final DEFs keep release 1.2's SHA-256 sums (tile `c49c351c...`,
  release 1.1's top `57fd5e17...`, the ECO `d9b24dcd...`).
- The run's peak memory, measured by `scripts/peak_memory.py` around `make
  signoff`, was 41.2 GiB of 47.2 GiB, in the ECO's fault check with six
  bench compiles. The ECO's sign-off keeps its cap of six jobs, which this
  measurement now supports: one more compile would not fit.

The commits after `bef294f` change only the README, the records and a
comment in the ECO's make file that cites the memory peak.

What stays open is listed in `signoff/pending` and in the run records.
`signoff/pending` holds no row.

- The top's DRC ran on the windows that the sign-off command draws. The
  staging macros have no layout in the kit and are black boxes, so their
  power, timing and IR figures are estimates.
- One control mutant of the load lane's accept term survives: it holds
  `read_pointer == write_pointer` at 1, which differs only in states that a
  two-entry ring never reaches (argument in runs/top_signoff.rst, section
  7), and the command's proof did not settle it.
- Two deliberate faults of the ReLU change are equivalent by reasoning, not
  by proof, and are not listed as faults (runs/eco_relu.rst, section 6).
- The rule that places a commit's table again after `rst_n`, when its
  request rises after the reset ends, was met by 2 commits in
  `test=reset_ring`, and the design took neither, so no run shows a table
  that only this rule allows. The status check of the both-resets cases
  with the request open has not been seen to fail by itself: the fault that
  takes such a request is caught by the table checks first.
- The ring phase of each run is fixed by its seed, so the sweeps cover each
  `clk` and ring cycle of a transfer at one sub-cycle phase per run, and
  the gate-level simulations repeat those phases.
- The hand-off parasitics are the flow's own extraction, one for all three
  corners since the kit's extraction rules hold one corner. Against the
  sign-off's extraction they give the tile's setup a few ps lower at SS
  (doc/integration.rst, section 7).
- The flow repairs hold with both corners loaded, and its mean clock arrival
  at FF lies about 5 ps from that of one-corner timing, so the link inputs
  carry a further hold margin of 9 ps in the flow rather than a repair in
  one-corner sessions.
- The cut through the macro cluster has a thin margin: global routing ends
  with 868 tracks over, one track at many edges along the strips,
  which detailed routing clears. The ECO adds no net across the cluster.

The RTL is frozen at commit `b6bed6d`. The ECO's RTL changes are patches
in `eco/`; later RTL changes need a reason from a report, a review finding
or a failing test.

What is closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`, whose section
  3.3 gives the cycle in which the queue head is taken and so each credit's
  edge), the design review table (`doc/design_review.rst`, the ECO's
  findings RL-1 to RL-11 included, RL-1 now run) and the integration notes
  (`doc/integration.rst`).
- The RTL of both levels, the reference model and the testbench, and the
  ECO's patches of them. All runs pass, with coverage at 100% of lines and
  branches at the top, 30 of 30 mutants caught, 3 of 3 deliberate faults of
  the top's credit and reset checks and 11 of 11 of the ReLU change caught.
- Both resets at their minimum lengths in each ring cycle of a table
  transfer, at 11 phases of `rst_n`, with the design review's RL-1 case
  judged, and `rst_n` in each `clk` cycle between sending a commit and its
  sampling, in `test=reset_ring` and in the ECO's `test=relu`.
- Both levels laid out to GDS with their own scripts, from synthesis through
  floorplan, scan, placement, clock tree, routing, a hold ECO at the top and
  fill, and the ReLU ECO on the routed top, and all three signed off.
- The tile's hand-off views (LEF abstract and SS, TT and FF Liberty), which
  the top is built from.
- `make handoff` builds every hand-off view of the tile and of the ECO's
  top into `build/handoff` with a manifest, and `make check-handoff` reads
  the top's views back (pins against ports, edges and layers, each
  Liberty's link arcs against the sign-off figures, SPEF annotation, GDS
  cells against the LEF outlines, and each level's constraints of both
  modes at each corner, read without the sign-off command's SDC helper,
  against the sign-off's worst slacks and reference arrivals within 5 ps)
  and passes.
- The release runs of `make signoff` and `make handoff check-handoff` from
  one fresh clone of each release commit (runs/release.rst,
  runs/release_1_1.rst, runs/release_1_2.rst, runs/release_1_3.rst), the
  last in one go.

## Release 1.3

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
at both levels, the lock, design and bench checks of the ECO on its patched
copy, the tile's flow through placement with its placement,
floorplan and scan checks, the equivalence of the placed tile with its RTL,
the early sign-off of both levels, and the top's floorplan check.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECO
included, runs the sign-off command on the tile, the top and the ECO
(`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), and
runs the project's own checks on each layout: scan shift through every chain, the four-state reset check, flat
timing across the hierarchy, SLVT share, utilization, channel widths, clock
skew and insertion delay.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout stages of the tile and the top, the ECO, and shared scan scripts |
| `eco/` | Patches of the RTL, model and bench for the ECO of release 1.2 |
| `faults/` | Deliberate faults of the top, planted by its sign-off |
| `tools/` | Tool command lines, layout hooks, the synthesis script and the tool notes |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `scripts/` | The project's own checks and the floorplan picture |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and the floorplan picture |
