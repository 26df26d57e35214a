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
with the run that measured it. The figures come from the layouts built at commit
`2fb8171`: the tile's whole sign-off run, and for the top its first whole
sign-off run without DRC and a timing re-run after the fixes (runs/top_signoff.rst).

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Clock `clk` | 941 ps | 941 ps | 941 ps | sign-off |
| Setup slack, SS 0.63 V 100 C, OCV 5% | >= 0 | +58.8 ps | +9.9 ps | sign-off, `slack` |
| Hold slack, FF and SS | >= 0 | +8.4 ps (FF) | +9.8 ps (FF) | sign-off, `slack` |
| Sustained MACs per cycle (requirement 8) | >= 126 | | 127.57 | bench `test=workload` |
| Row readout latency | <= 14 cycles | | 14 | bench `test=latency` |
| SLVT share of cells | <= 25% | 8.5% | 13.6% | `scripts/vt_share.py` |
| Starting utilization of the tile | 54% | 54.2% | | floorplan report |
| Top outline | about 2:1 | | 388.4 x 220.3 um, 1.76:1 (missed) | `scripts/check_top_floorplan.tcl` |
| Channels between tiles | <= 12 um | | 9.99 um | `make check-top-channels` |
| Static IR drop | 1.0% tile, 2.0% top | 0.25% | 2.65% VDD, 2.34% VSS (missed) | sign-off, `ir` |
| Routing layers | M1-M6 tile, M1-M7 top | M2-M6 | M2-M7, supply M8-M9 | sign-off, `routing` |
| Cells | about 26,000 a tile, 18,000 top logic | 16,457 | 24,892 | synthesis |
| Coverage, lines and branches | >= 90% | | 100%, 100% | sign-off, `coverage` |
| Mutants caught, all and control | 26/30, 14/20 | | 29/30, 19/20 | sign-off, `mutants` |

## Status

The tile is signed off: its whole sign-off run gave `SIGNOFF PASS mxu_tile:
27 passed`, and its own checks pass. The top is **not signed off**. Its
first whole run, without DRC, passed 22 checks, among them the bench,
coverage, mutants, gate simulation, equivalence, LVS, power and the goals,
and failed on the items listed in `signoff/pending`: the static IR drop at
the B1 staging macro (2.65% against 2.0%), one M4 spacing marker at that
macro, clock pin slew on 7 pins, a port buffer on `ring_rst_n`, scan enable
slew on 21 pins after the last repair, and the record. DRC has not been run
on the top. The top's outline is 1.76:1 rather than about 2:1, and its own
clock check finds registers up to 71 ps from the mean arrival at SS against
47 ps. These are the next work.

The RTL is frozen at commit `b6bed6d`. Later RTL changes need a reason from
a report, a review finding or a failing test.

What is closed:

- The specification (`doc/spec.rst`, `doc/interface.rst`), the design review
  table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- The RTL of both levels, the reference model and the testbench. All eleven
  runs pass, with coverage at 100% of lines and branches and 29 of 30 mutants
  caught.
- Both levels laid out to GDS with their own scripts, from synthesis through
  floorplan, scan, placement, clock tree, routing and fill.
- The tile's sign-off, and its hand-off views (LEF abstract and SS, TT and FF
  Liberty).

What is open is listed in `signoff/pending`, one row per miss with its figure
and cause, and in the run records under `runs/`.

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
