# Mordenite-GAB

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, in ASAP7 at 800 MHz.
Four 256-bit accumulate ports feed a 4x4 crossbar and four accumulation slices of eight FP32 lanes
each. A drain engine counts contributions to 64 buckets, reads and clears every ready bucket through
the slices and streams it as flits to the reduce-scatter engine. An AXI4-Lite slave programs the
buckets. The slice (`gab_slice`, placed four times) and the drain engine (`gab_drain`) are hardened
partitions of the top level `gab_tile`.

![Tile floorplan](runs/gab_tile_readme.png)

## Targets and results

RTL freeze: the RTL of commit 1d29912 is frozen. Later RTL changes need a reason from a report, a
review or a failing test. Every figure below comes from that RTL, by the run that its source names.
The design is not signed off, and no release run has ended. `gab_slice` gives SIGNOFF PASS on its
development build with its budgets of 23 December 2026, and `gab_drain` gave SIGNOFF PASS on its
rebuild of commit 3233b38 with the test budgets that it had then. The tile, rebuilt from
its power grid with a new top grid, a clock tree built by register group and hold repair at the late
endpoints, gave SIGNOFF OPEN in its second whole sign-off run of 23 December (`runs/route_gab_tile.rst`
section 15.9): 29 checks passed, setup, hold, the clocks, IR drop and the rule deck among them, and
only the macros check is open, because its floorplan predates the die-wide abstracts. `signoff/pending` lists every
open item with its figure. A release run (`runs/release.rst`) is under way; its slice, built on the
current budgets, gave SIGNOFF PASS.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, extracted | 0 ps | slice +19.2 ps, drain +16.4 ps, tile +10.4 ps; flat +3.3 ps | sign-off runs, `runs/route_*.rst`, `make flat-timing` |
| Hold at SS and FF, extracted | 0 ps | slice +10.9 ps, drain +7.0 ps, tile +20.1 ps; flat +8.1 ps at FF | sign-off runs, `runs/route_*.rst`, `make flat-timing` |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 32.02 FP32 per cycle (ratio 1.0006) | top bench, `workload` |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | top bench (`longest_grant_cycles`), pipeline model |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | `runs/synth_first.rst` |
| Drain engine cells | 31,921 planned (`doc/spec.rst` section 9.3), ceiling 36,000 | 31,921 synthesized with two ABC rounds, 32,531 with the third that the flow now gives it | `runs/synth_first.rst`, `runs/route_gab_drain.rst` section 10 |
| Top-level cells | about 12,000, ceiling 24,000 | 7,984 synthesized | `runs/route_gab_tile.rst` |
| SLVT share | at most 32% per level | slice 0.3%, drain 7.5%, tile 0.0% routed | `make targets` |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain 51.9% | `make targets` |
| Outline | about 1.6:1, die area at most 9,183.8, 15,467.4 and 118,514 um2 | 435.456 x 272.160 um (1.60:1), 118,513.7 um2 | `doc/spec.rst` section 9.3 |
| Plain channels | at most 12 um | 10.368 um, without rows | `runs/route_gab_tile.rst` |
| Static IR drop | 3% (top 2%, partitions 1%) | slice 0.68%/0.69%, drain 0.22%/0.24%, tile 1.17%/1.28%; slice and tile together 1.85%/1.97% | sign-off runs, `make targets`, `runs/route_gab_tile.rst` section 15.6 |
| Clock at the top's port registers | within 62.5 ps of the mean, clock pin slew at most 60 ps at TT | 43.5, 46.9 and 48.3 ps at SS, TT and FF; slew 52.9 ps | sign-off, `runs/route_gab_tile.rst` section 15.9 |
| Power on the workload run | reported | tile 236.7 mW at TT, of which 54.2 mW per slice and 14.4 mW in the drain engine | sign-off, `runs/route_gab_tile.rst` section 15.6 |
| Line and branch coverage | 90% each | 100% and 99.7% | `runs/mutants.rst` |
| Mutants, tile bench | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, 3 survivors argued | `runs/mutants.rst` |
| Mutants, drain engine | 85% | 29 of 30 (96.7%) | `runs/mutants.rst` section 4 |
| Scan chains, routed netlists | every flop on a chain | slice 4 chains, drain 4,806 flops, tile 24 chains and 11,720 flops | `make scan-sim` |

Every timing figure rests on the memories' typical-only Liberty views and is an estimate. The
slice's figures come from its development build (`runs/route_gab_slice.rst` section 7, signed off
again on 23 December 2026 with its 780 ps operation and 940/960 ps test budgets), the drain engine's from its rebuild with
the flow of commit 3233b38 (`runs/route_gab_drain.rst` section 9), and the tile's from its second whole
sign-off run of 23 December on the rebuild (`runs/route_gab_tile.rst` section 15.9) and the flat
timing of the same databases (section 15.8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, memory and clock-gate wrappers |
| `tb/` | top testbench, slice and crossbar benches, memory models, generated vectors, scan shift and four-state benches |
| `model/` | Python reference model and vector generator, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make, and the own checks |
| `signoff/` | sign-off configuration per level, with the locked limits, and the pending list |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table, run records, layout pictures, sign-off figures |
| `tests/` | the project's own test inputs (`cases/`) and outside files (`fixtures/`) |
| `eco/` | engineering change scripts and patches |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), Python 3 with pytest, the ASAP7 platform under `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off and is not part of this repository.

## Use

The test command, which CI runs, is:

    make ci

It runs the model tests, the unit benches, the four-state reset check and the broken cases of the own
checks, the top testbench with mutants and coverage through `signoff`, synthesis of every level, the
slice's placement with the floorplan check, and the early constraint checks of every level, in three
lanes side by side (11 min on a clean clone of commit b55883b).

`make signoff` builds every level from its sources to GDS and views, runs the whole `signoff` of the
slice, the drain engine and the tile, writes the hand-off views to `build/handoff/<level>/` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, standalone SDC of each mode and corner, and a manifest, each
read back by the tools), and runs the project's own checks: the targets that `signoff` does not
measure (`make targets`), flat timing across both levels (`make flat-timing`), the partition budget
table (`make flat-budget`), the IR split and map (`make ir-report`), the boundary of the tile's
Liberty view against its netlist (`make handoff-boundary`) and the scan shift simulation of every
routed netlist (`make scan-sim`), each with its broken cases. It takes hours. Other targets are
`make test`, `make model` (Murphi, outside CI), `make synth`, `make place-<level>`,
`make route-<level>`, `make views-<level>`, `make handoff`, `make pin-tables` and
`make picture-readme`. Build output goes to `build/`.

make dates every tracked source by its content before it reads a date (`flow/content_stamps.py`,
with its manifest in `build/.content_stamps.json`): a file whose content is the one last recorded
gets its recorded date back, so a build folder kept from an earlier checkout is rebuilt only from the
stages whose inputs changed, and `make signoff` stopped part way resumes at the stage that was
running. A level's whole sign-off run is a file target too (`build/signoff/full_<level>.done`, which
holds its verdict), remade when its layout, its views or a tracked file other than the records and
documents changed.

The drain engine's routing takes hours, so the tile is built beside it: each partition's early
views (`build/<level>/views_early/`, `make views-early-<level>`) are written from its clock tree
database with estimated parasitics, and the tile's stages up to its detailed route read them
(`EARLY_VIEW_STAGES` in `flow/route.mk`). The tile's ECO stage, final stage, views, sign-off and
hand-off read the final views, and the ECO stage starts only when each partition's early abstract
is the same as its final one line for line (`flow/same_abstract.py`, report
`build/gab_tile/reports/same_abstracts.txt`); both block the whole die on every layer up to M6 and
carry the pins placed at the partition's floorplan. On the development build of
`runs/route_gab_tile.rst` section 14 the early timing views differed from the final ones by a median
of 7.3 ps (slice) and 8.0 ps (drain engine) at SS, and by up to 123 ps on the drain engine's
`scan_out[0]` (`flow/compare_views.py`); the tile's ECO stage repairs on the final views' budget
copies what that changes.

## Status

Closed: the RTL at full size and frozen, the benches, the reference model, the Murphi models, the
flow from synthesis to GDS and views for every level, the hand-off views (`make handoff`,
`runs/handoff.rst`), the integration notes (`doc/integration.rst`) with pin tables generated from the
layouts, and the partition budget table from flat timing (`runs/flat_budget.rst`). The own checks are
written and each fails on its broken cases: the targets check, the scan shift simulation, the
four-state reset check, flat timing, the budget table, the IR split and map, the pin tables and the
hand-off read-back. On the development build the tile's setup, hold, clocks and IR drop now pass
sign-off (`runs/route_gab_tile.rst` section 15.6), and flat timing passes at both corners after the
ECO stage that keeps 60 ps of setup margin at the partitions' inputs (section 15.8).

Open, each with its figure in `signoff/pending`:

- The development tile's floorplan predates the die-wide partition abstracts, so sign-off's macros
  check finds 12 obstruction differences per partition; the release run floorplans the tile on the
  early abstracts, which the flow requires to be the same as the final ones.
- The drain engine's and the slice's test budgets, and the drain engine's scan inputs' minimum, moved
  to what the rebuilt tile takes (`runs/flat_budget.rst` section 6). The development build's drain
  engine was made with the old ones, so its sign-off report is stale and the targets script refuses
  it. The release run builds both partitions with the new budgets.
- On slice 0's data inputs the development tile takes 1,081 ps and the slice accepts 1,042.7 ps, so
  one budget cannot hold for both sides, although flat timing passes there. The tile's clock tree,
  global route and ECO stages now repair against the partitions' budgets through budget views
  (`flow/budget_view.py`), which raise the inputs' setup checks and, since commit b969ee1, the
  outputs' clock to output delays to the budgets. A trial with the input copies, taken through the
  final stage and flat timing, met slice 0's data budget (+0.3 ps) and passed flat timing (setup
  +18.8 ps, hold +7.4 ps), with 24 outside figures below zero against 33 before; the largest setup
  ones left were outputs (slice 0's `ret_valid` -53.0 ps), which the output copies took to -8.6 ps at
  global route, and the hold ones are results into late clocked tile registers (down to -85.1 ps)
  (`runs/route_gab_tile.rst` sections 16.4 and 16.5). The release run's flat budget table will show
  what remains.
- The release run (`runs/release.rst`) began again from an empty folder on a new machine on
  23 December and is under way, at commit 7ef1088 since its fifteenth start. The tile is now built
  up to its detailed route on the partitions' early views, beside the drain engine's routing, and
  its ECO stage starts on the final views once each partition's abstracts are found the same (both
  were, at the fourteenth start). The slice gave SIGNOFF PASS (28 checks, setup +53.5 ps, hold
  +6.4 ps) at every start. The drain engine, built with two ABC mapping rounds, missed setup at
  -32.6 ps on its extracted wires (`u_regs.request_addr` to `u_scoreboard.overrun`, a 35-cell path);
  repair at global route and the ECO stage's setup round (-34.8 ps once routed and extracted, against
  +13.6 ps on its estimate) did not close it, and the ECO stage now keeps the database before it when
  its rounds leave setup worse. A third ABC round gave those paths +377.4 ps at synthesis against
  +295.7 ps and a scratch build +23.0 ps at global route against -22.5 ps
  (`runs/route_gab_drain.rst` section 10); the drain engine now takes it, and the release run
  rebuilds it so. A trial of the tile's ECO stage stopped with RSZ-0074 in the buffer removal move,
  which the tile no longer takes. No level has had `signoff run --release`, and there is no release
  1.0.
