# Mordenite-GAB

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, in ASAP7 at 800 MHz.
Four 256-bit accumulate ports feed a 4x4 crossbar and four accumulation slices of eight FP32 lanes
each. A drain engine counts contributions to 64 buckets, reads and clears every ready bucket through
the slices and streams it as flits to the reduce-scatter engine. An AXI4-Lite slave programs the
buckets. The slice (`gab_slice`, placed four times) and the drain engine (`gab_drain`) are hardened
partitions of the top level `gab_tile`.

![Placed tile](runs/gab_tile_placed.png)

## Targets and results

The figures below come from the RTL of commit cbb6c00 (synthesis and placement) and of commit 1d29912
(testbench, mutants and coverage). The later commit changed only two reset details at the top level.
Nothing is signed off yet: no level has been routed and no whole `signoff` run has been made.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, placed, ideal clocks | WNS no worse than -62.5 ps | slice +21.7 ps, drain +22.3 ps, tile +7.5 ps | `runs/place_*.rst` |
| Setup and hold at SS and FF, signed off | 0 ps | open | |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 32.02 FP32 per cycle (ratio 1.0006) | top bench, `workload` |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | pipeline model, 4 ports, `doc/model_check.rst` |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized, 20,732 placed | `runs/synth_first.rst` |
| Drain engine cells | about 18,000, ceiling 36,000 | 31,921 synthesized, 34,700 placed | `runs/synth_first.rst` |
| Top-level cells | about 12,000, ceiling 24,000 | 8,073 synthesized, 9,914 placed | `runs/place_gab_tile.rst` |
| SLVT share | at most 32% per level | slice 0.2%, drain 5.6%, tile 0.1% placed | `runs/place_*.rst` |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain 51.9% | `flow/check_floorplan.py` |
| Outline | about 1.6:1 | 435.456 x 272.160 um (1.60:1) | `runs/place_gab_tile.rst` |
| Plain channels | at most 12 um | 10.368 um | `runs/place_gab_tile.rst` |
| Static IR drop | 3% (top 2%, partitions 1%) | not run | |
| Line and branch coverage | 90% each | 100% and 99.7% | `runs/mutants.rst` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20, 3 survivors argued | `runs/mutants.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, memory and clock-gate wrappers |
| `tb/` | top testbench, slice and crossbar benches, memory models, generated vectors |
| `model/` | Python reference model and vector generator, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `signoff/` | sign-off configuration per level, with the locked limits |
| `doc/` | specification, interface, design review, model checking |
| `runs/` | run table, run records, layout pictures |
| `tests/` | the project's own test inputs (`cases/`) and outside files (`fixtures/`) |
| `eco/` | engineering change scripts and patches |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur (for `make model`), Python 3 with pytest, the ASAP7 platform under `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off and is not part of this repository.

## Use

The test command, which CI runs, is:

    make ci

It runs the top testbench and mutants through `signoff`, the unit benches and model tests, synthesis of
every level, the slice's placement with the floorplan check, and the early constraint checks of every
level. Other targets are `make test`, `make model` (Murphi, outside CI), `make synth`, and
`make place-<level>`. Build output goes to `build/`.

## Status

Closed: the RTL of every unit at full size, the top testbench with its twelve runs, mutants and
coverage in CI, the slice and crossbar benches, the Python reference model, the two Murphi models, and
synthesis and placement of every level at 1.25 ns. Open: clock trees, routing, GDS and the whole
`signoff` runs of every level, IR drop, flat timing across both levels, the scan shift and four-state
simulations, and RTL freeze. The drain engine holds 1.8 times its estimated cells, and its
register-bus path to the bucket counters closes only with SLVT cells in placement repair.

A figure that rests on the memories' typical-only Liberty views (every timing figure here) is an
estimate.
