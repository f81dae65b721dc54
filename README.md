# Mordenite-GAB

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, in ASAP7 at 800 MHz.
Four 256-bit accumulate ports feed a 4x4 crossbar and four accumulation slices of eight FP32 lanes
each. A drain engine counts contributions to 64 buckets, reads and clears every ready bucket through
the slices and streams it as flits to the reduce-scatter engine. An AXI4-Lite slave programs the
buckets. The slice (`gab_slice`, placed four times) and the drain engine (`gab_drain`) are hardened
partitions of the top level `gab_tile`.

![Routed slice](runs/gab_slice_routed.png)

## Targets and results

RTL freeze: the RTL of commit 1d29912 is frozen. Later RTL changes need a reason from a report, a
review or a failing test. Every figure below comes from that RTL, by the run that its source names.
The design is not signed off. `gab_slice` and `gab_drain` each give SIGNOFF PASS on their rebuild of
commit 3233b38. `gab_tile` is routed to GDS, placed and routed against the drain engine's early views
and checked by sign-off against its final ones (`runs/route_gab_tile.rst` section 14). Its first whole sign-off run
to reach a verdict gave SIGNOFF FAIL: 25 checks passed (LVS, DRC, hold, routing, bench, mutants among
them); setup, clocks, IR drop and macros missed, and electrical failed on a stale pending row.
`signoff/pending` lists every open item with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, extracted | 0 ps | slice +33.2 ps, drain +16.4 ps, tile -9.3 ps (5 endpoints) | sign-off runs, `runs/route_*.rst` |
| Hold at SS and FF, extracted | 0 ps | slice +10.9 ps, drain +7.0 ps, tile +7.1 ps; flat -5.5 ps at FF (slice 0 to the return merge) | sign-off runs, `runs/route_*.rst`, `make flat-timing` |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 32.02 FP32 per cycle (ratio 1.0006) | top bench, `workload` |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | top bench (`longest_grant_cycles`), pipeline model |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | `runs/synth_first.rst` |
| Drain engine cells | about 18,000, ceiling 36,000 | 31,921 synthesized | `runs/synth_first.rst` |
| Top-level cells | about 12,000, ceiling 24,000 | 7,984 synthesized | `runs/route_gab_tile.rst` |
| SLVT share | at most 32% per level | slice 0.3%, drain 7.5% routed | `make targets` |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain 51.9% | `make targets` |
| Outline | about 1.6:1 | 435.456 x 272.160 um (1.60:1) | `doc/spec.rst` section 9.3 |
| Plain channels | at most 12 um | 10.368 um, without rows | `runs/route_gab_tile.rst` |
| Static IR drop | 3% (top 2%, partitions 1%) | slice 0.68%/0.69%, drain 0.22%/0.24%, tile 5.18%/5.48% | sign-off runs |
| Line and branch coverage | 90% each | 100% and 99.7% | `runs/mutants.rst` |
| Mutants, tile bench | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, 3 survivors argued | `runs/mutants.rst` |
| Mutants, drain engine | 85% | 29 of 30 (96.7%) | `runs/mutants.rst` section 4 |
| Scan chains, routed netlists | every flop on a chain | slice 4 chains, drain 4,806 flops, tile 24 chains and 11,720 flops | `make scan-sim` |

Every timing figure rests on the memories' typical-only Liberty views and is an estimate. The
figures of every level come from the rebuild on a new machine with the flow of commit 3233b38: the
slice's from `runs/route_gab_slice.rst` section 7, the drain engine's from `runs/route_gab_drain.rst`
section 9 and the tile's from `runs/route_gab_tile.rst` section 14.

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
slice's placement with the floorplan check, and the early constraint checks of every level.

`make signoff` builds every level from its sources to GDS and views, runs the whole `signoff` of the
slice, the drain engine and the tile, copies the hand-off views (GDS, LEF, Liberty, netlist, SPEF and
SDC) to `build/handoff`, and runs the project's own checks: the targets that `signoff` does not measure
(`make targets`), flat timing across both levels (`make flat-timing`) and the scan shift simulation of
every routed netlist (`make scan-sim`), each with its broken cases. It takes hours. Other targets are
`make test`, `make model` (Murphi, outside CI), `make synth`, `make place-<level>`,
`make route-<level>`, `make views-<level>` and `make handoff`. Build output goes to `build/`.

The drain engine's routing takes about three hours, so the tile can be started before it ends:
`make views-early-gab_drain` writes the drain engine's abstract and timing views from its clock tree
database with estimated parasitics, in place of the final views, and the tile's targets then run with
`-o build/gab_drain/views/gab_drain_fast.lib`. The early abstract blocks the whole die on every
layer up to M6, which covers the final abstract's obstructions; the early timing views differed from
the final ones by a median of 7.3 ps (slice) and 8.0 ps (drain engine) at SS, and by up to 123 ps on
the drain engine's `scan_out[0]` (`flow/compare_views.py`, `runs/route_gab_tile.rst` section 14). The
drain engine's own run later writes the final views over them, and the tile's sign-off reads those.

## Status

Closed: the RTL at full size and frozen, the benches, the reference model, the Murphi models, the
flow from synthesis to GDS and views for every level, and the sign-off of the slice and of the drain
engine (SIGNOFF PASS each). The own checks are written and each fails on its broken cases: the
targets check, the scan shift simulation, the four-state reset check and the flat timing (all three
of its broken cases failed as expected in an earlier run). The scan shift simulation passes on all
three routed netlists of the rebuild. The drain engine's scan enable is now repaired at global route,
so its ECO stage found nothing to mend and no second detailed route was needed.

Open, each with its figure in `signoff/pending`: the tile's setup on the acc*_addr inputs into the
crossbar's drain request registers (-9.3 ps at SS in sign-off, for which the ECO stage now has a setup
round, tried on a copy to -0.3 ps), the clock of the return merge's commit registers (115.8 ps after
the mean at SS against 62.5 ps, and 61.2 ps of clock slew at TT against 60 ps), and flat timing across
both levels: setup -8.3 ps at SS from scan_in[6] into the drain engine and hold -5.5 ps at FF from slice 0
into the same commit registers (`build/flat/summary.txt`, `make flat-timing`). The tile's static IR
drop is 5.18% on VDD and 5.48% on VSS against 2%, first measured in this run, and its drain engine
abstract differs from the early one that the layout was made with (sign-off's macros check).