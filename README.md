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
The design is not signed off. `gab_slice` and `gab_drain` each give SIGNOFF PASS. `gab_tile` is
routed to GDS. Its whole sign-off run was stopped unfinished before DRC, IR drop and slack reported;
of the checks that did report, electrical (slew) and clocks (one port register's skew) failed, and structure failed on unused AXI4-Lite
bits that are now allowed. `signoff/pending` lists every open item with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, extracted | 0 ps | slice +33.2 ps, drain +8.4 ps, tile -0.1 ps | sign-off runs, `runs/route_*.rst` |
| Hold at SS and FF, extracted | 0 ps | slice +10.9 ps, drain +3.5 ps, tile -37.7 ps at FF (AXI4-Lite to bridge crossing) | sign-off runs, `runs/route_*.rst` |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 32.02 FP32 per cycle (ratio 1.0006) | top bench, `workload` |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | top bench (`longest_grant_cycles`), pipeline model |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | `runs/synth_first.rst` |
| Drain engine cells | about 18,000, ceiling 36,000 | 31,921 synthesized | `runs/synth_first.rst` |
| Top-level cells | about 12,000, ceiling 24,000 | 7,984 synthesized | `runs/route_gab_tile.rst` |
| SLVT share | at most 32% per level | slice 0.3%, drain 9.0% routed | `make targets` |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain 51.9% | `make targets` |
| Outline | about 1.6:1 | 435.456 x 272.160 um (1.60:1) | `doc/spec.rst` section 9.3 |
| Plain channels | at most 12 um | 10.368 um, without rows | `runs/route_gab_tile.rst` |
| Static IR drop | 3% (top 2%, partitions 1%) | slice 0.68%/0.69%, drain 0.24% | sign-off runs |
| Line and branch coverage | 90% each | 100% and 99.7% | `runs/mutants.rst` |
| Mutants, tile bench | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, 3 survivors argued | `runs/mutants.rst` |
| Mutants, drain engine | 85% | 29 of 30 (96.7%) | `runs/mutants.rst` section 4 |
| Scan chains, routed netlists | every flop on a chain | slice 4 chains, drain 4,806 flops, tile 24 chains and 11,720 flops | `make scan-sim` |

Every timing figure rests on the memories' typical-only Liberty views and is an estimate. The slice's
figures come from its whole run on commit 1d29912, the drain engine's from its whole run on commit
ec8bc20 after the ECO of `runs/route_gab_drain.rst` section 7, and the tile's from its final stage
and whole run of `runs/route_gab_tile.rst` sections 9 and 10.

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

## Status

Closed: the RTL at full size and frozen, the benches, the reference model, the Murphi models, the
flow from synthesis to GDS and views for every level, and the sign-off of the slice and of the drain
engine (SIGNOFF PASS each). The own checks are written and each fails on its broken cases: the
targets check, the scan shift simulation, the four-state reset check and the flat timing (two of
its three broken cases ran; the third, a missing slice SPEF on the tile, was stopped unfinished in
an earlier run). The scan shift simulation passes on all three routed netlists. An ECO stage after
detailed routing cleared the drain engine's scan enable slew.

Open, each with its figure in `signoff/pending`: the tile's whole sign-off run, which was stopped
unfinished (`runs/route_gab_tile.rst` section 12), its targets check, and the tile's timing and slew. Flat timing across
both levels at SS and FF gives setup +6.6 ps, and hold -2.9 ps at SS and -37.7 ps at FF, the worst
on the crossing from the AXI4-Lite slave's request registers to the bridge, with -7.3 ps from slice 0
and -3.0 ps from the drain engine to the top at FF (`build/flat/summary.txt`, `make flat-timing`).
Extraction finds 103 slew violators at SS on crossbar outputs into the slices, which the ECO stage
did not clear (`runs/route_gab_tile.rst` sections 9 and 10).
