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
The design is not signed off. `gab_slice` and `gab_drain` each give SIGNOFF PASS on their rebuild of
commit 3233b38. The last whole sign-off run of `gab_tile` (`runs/route_gab_tile.rst` section 14.1)
gave SIGNOFF FAIL on setup, clocks and IR drop. The tile has since been rebuilt from its power grid
with a new top grid, a clock tree built by register group and hold repair at the late endpoints
(section 15). That rebuild reached a clean detailed route and, after its ECO stage, setup +10.3 ps at SS and hold
+20.3 ps at FF by the stage's own timing; its final stage and sign-off have not run yet. `signoff/pending` lists every open item with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, extracted | 0 ps | slice +33.2 ps, drain +16.4 ps, tile -9.3 ps (5 endpoints); rebuild -10.8 ps after detailed route, +10.3 ps after its ECO stage (not signed off) | sign-off runs, `runs/route_*.rst` |
| Hold at SS and FF, extracted | 0 ps | slice +10.9 ps, drain +7.0 ps, tile +7.1 ps; flat -5.5 ps at FF (slice 0 to the return merge) | sign-off runs, `runs/route_*.rst`, `make flat-timing` |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 32.02 FP32 per cycle (ratio 1.0006) | top bench, `workload` |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | top bench (`longest_grant_cycles`), pipeline model |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | `runs/synth_first.rst` |
| Drain engine cells | 31,921 planned (`doc/spec.rst` section 9.3), ceiling 36,000 | 31,921 synthesized | `runs/synth_first.rst` |
| Top-level cells | about 12,000, ceiling 24,000 | 7,984 synthesized | `runs/route_gab_tile.rst` |
| SLVT share | at most 32% per level | slice 0.3%, drain 7.5% routed | `make targets` |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain 51.9% | `make targets` |
| Outline | about 1.6:1, die area at most 9,183.8, 15,467.4 and 118,514 um2 | 435.456 x 272.160 um (1.60:1), 118,513.7 um2 | `doc/spec.rst` section 9.3 |
| Plain channels | at most 12 um | 10.368 um, without rows | `runs/route_gab_tile.rst` |
| Static IR drop | 3% (top 2%, partitions 1%) | slice 0.68%/0.69%, drain 0.22%/0.24%, tile 5.18%/5.48% in the last whole run; new grid 1.18%/1.29% in OpenROAD before placement, not yet signed off | sign-off runs, `runs/route_gab_tile.rst` section 15.2 |
| Clock at the top's port registers | within 62.5 ps of the mean | 115.8 ps in the last whole run; rebuild's tree 44.3 ps at SS at the clock tree stage | sign-off, `runs/route_gab_tile.rst` section 15.3 |
| Line and branch coverage | 90% each | 100% and 99.7% | `runs/mutants.rst` |
| Mutants, tile bench | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, 3 survivors argued | `runs/mutants.rst` |
| Mutants, drain engine | 85% | 29 of 30 (96.7%) | `runs/mutants.rst` section 4 |
| Scan chains, routed netlists | every flop on a chain | slice 4 chains, drain 4,806 flops, tile 24 chains and 11,720 flops | `make scan-sim` |

Every timing figure rests on the memories' typical-only Liberty views and is an estimate. The
partitions' figures come from the rebuild with the flow of commit 3233b38 (`runs/route_gab_slice.rst`
section 7, `runs/route_gab_drain.rst` section 9), the tile's sign-off figures from
`runs/route_gab_tile.rst` section 14 and its rebuild's from section 15, all of commit 22d65ec's flow
or earlier as those sections say.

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

The drain engine's routing takes about three hours, so the tile can be started before it ends:
`make views-early-gab_drain` writes the drain engine's abstract and timing views from its clock tree
database with estimated parasitics, in place of the final views, and the tile's targets then run with
`-o build/gab_drain/views/gab_drain_fast.lib`. The early and the final abstract both block the whole
die on every layer up to M6, so they are the same; the early timing views differed from
the final ones by a median of 7.3 ps (slice) and 8.0 ps (drain engine) at SS, and by up to 123 ps on
the drain engine's `scan_out[0]` (`flow/compare_views.py`, `runs/route_gab_tile.rst` section 14). The
drain engine's own run later writes the final views over them, and the tile's sign-off reads those.

## Status

Closed: the RTL at full size and frozen, the benches, the reference model, the Murphi models, the
flow from synthesis to GDS and views for every level, the sign-off of the slice and of the drain
engine (SIGNOFF PASS each), the hand-off views (`make handoff`, `runs/handoff.rst`), the
integration notes (`doc/integration.rst`) with pin tables generated from the layouts, and the
partition budget table from flat timing (`runs/flat_budget.rst`). The own checks are written and
each fails on its broken cases: the targets check, the scan shift simulation, the four-state reset
check, flat timing, the budget table, the IR split and map, the pin tables and the hand-off read-back.
The drain engine's early and final abstracts are now the same, so sign-off's macros check has
nothing left to find there.

Open, each with its figure in `signoff/pending`. The tile's last whole sign-off run missed setup
(-9.3 ps at SS on acc*_addr inputs), the clock of the return merge's commit registers (115.8 ps after
the mean against 62.5 ps) and IR drop (5.18% and 5.48% against 2%). The split of that drop
(`make ir-report`) put 21.3 of 36.3 mV in the slices' own M6 pins, between the top's vias and the pin
centre where sign-off feeds a block's current. The tile's rebuild has the grid, the clock tree and
the hold repair designed from those findings (`runs/route_gab_tile.rst` section 15). It reached a
clean detailed route with -10.8 ps of setup at SS and -10.2 ps of hold at FF. Its ECO stage's setup
round stopped twice with signal 11 inside `repair_timing` and, run without buffering moves, brought
the tile to +10.3 ps at SS and +20.3 ps of hold at FF with no routing violation (3,539 s); the final
stage, sign-off, flat timing and scan simulation of the rebuild have not run yet. Flat timing on the session-6
databases missed setup by 8.3 ps and hold by 5.5 ps, from the partitions' views, which are now
written with no output load. The slice's operation budget is to move from 900 to 780 ps, with a new
sign-off of the slice, and the tile's grant to data select path to slice 0 must become 91.5 ps faster
(`doc/spec.rst` section 11.2). No release run has been made.
