# Mordenite-GAB

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, in ASAP7 at 800 MHz.
Four 256-bit accumulate ports feed a 4x4 crossbar and four accumulation slices of eight FP32 lanes
each. A drain engine counts contributions to 64 buckets, reads and clears every ready bucket through
the slices and streams it as flits to the reduce-scatter engine. An AXI4-Lite slave programs the
buckets. The slice (`gab_slice`, placed four times) and the drain engine (`gab_drain`) are hardened
partitions of the top level `gab_tile`.

![Placed slice](runs/gab_slice_place.png)

## Targets and results

Results are from the commit named in each row's run record under `runs/`. Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.25 ns | placement only, see below | `runs/` |
| Throughput on the workload | at least 0.95 of 32 FP32 per cycle | 32.02 FP32 per cycle (1.0006) | top bench, workload run |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8 (4-port pipeline model, outside make) | `doc/model_check.rst` |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | `runs/synth_first.rst` |
| Drain engine cells | about 18,000, ceiling 36,000 | 31,921 synthesized | `runs/synth_first.rst` |
| Top-level cells | about 12,000, ceiling 24,000 | 8,073 synthesized | `runs/synth_first.rst` |
| SLVT share | at most 32% per level | under 1% after synthesis | `runs/synth_first.rst` |
| Starting utilization | slice 54%, drain 52% | open | |
| Static IR drop | 3% (top 2%, partitions 1%) | not run | |
| Mutants | 26 of 30 and 14 of 20 | passed, 6 survivors listed | top bench |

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

Closed: RTL of every unit at full size, the top bench and its mutants, the Murphi models, synthesis of
every level. Open: placement closure at every level, clock trees, routing, GDS and the full sign-off
runs; each miss is listed in `signoff/pending`.
