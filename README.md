# Mordenite-GAB

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, in ASAP7 at 800 MHz.
Four 256-bit accumulate ports feed a 4x4 crossbar and four accumulation slices of eight FP32 lanes
each. A drain engine counts contributions to 64 buckets, reads and clears every ready bucket through
the slices and streams it as flits to the reduce-scatter engine. An AXI4-Lite slave programs the
buckets. The slice (`gab_slice`, placed four times) and the drain engine (`gab_drain`) are hardened
partitions of the top level `gab_tile`.

![Tile placement after the design repairs: four slices and the drain engine in one row, keep-out in red](runs/gab_tile_placed.png)

## Targets and results

The design is not signed off. Release 1.0 (tag `v1.0`, `runs/release.rst`) gave SIGNOFF PASS at every
level, but its RTL had three faults, which are now mended, each with a test of the top testbench
that failed before the mend: `s_axi_arready` followed `s_axi_awvalid` and `s_axi_wvalid` within a
cycle, the drain walk stopped after four buckets while `drn_ready` was low, and the flit output's
assertion `output_held` fired after a one-cycle core reset. The crossbar's data select to each slice
now also leaves out the drain choice, which held the slices' `in_data` figures of the budget table
below zero in the second release run (`runs/release_2.rst`).

The drain engine and the tile are laid out again from the mended RTL (`runs/repair_layout.rst`; the
figures below come from the build of 26 December 2026 at commit a4744c1, section 2.10 of that
record, and from section 2.9 before it). The slice's synthesized netlist is unchanged, and its layout
gave SIGNOFF PASS again (28 checks, setup +20.74 ps, hold +7.35 ps). The drain engine now holds the
header of each of its 128 staging entries in flops, which grows it to 37,297 cells and 126.144 x
139.860 um, and the tile to 451.008 x 281.880 um, the outlines of the specification's section 9.3;
the drain engine's cell ceiling is missed (`signoff/pending`). The drain engine's hold repair takes
the RVT delay cell HB4xp67, and its clock gates of at most 16 registers drive them without the tree
builder's buffers, which left its fullest 10 um square of cells at 86.8 % after the clock tree
stage instead of 98.1 %; its global route ended at +5.8 ps of setup with hold at +7.6 ps at FF.
The tile's global route ended at -9.7 ps, which its ECO stage is to repair. The drain engine's
detailed route had 535 violations left after its sixth pass when this README was written, 418 of
them in its one 10 um square over 80 % full, while the tile's detailed route ended with 0 violations
(section 4 of that record), so the drain engine's later stages, the tile's ECO and final stages, the sign-off runs of
both and the project's scripts after them (targets, flat timing, the budget table, which fails on
any margin below zero, the workload's count of operations, the IR split, the hand-off boundary and
the scan shift simulation) have not run on this layout.

In the table below, figures marked (release 1.0) come from the release run of the earlier RTL and
have not been measured on the mended design.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, extracted | 0 ps | slice +20.74 ps; drain engine and tile not yet routed; (release 1.0) drain engine +11.2 ps, tile +4.4 ps, flat +13.9 ps | slice sign-off of `runs/repair_layout.rst`; release sign-off runs and `make flat-timing` |
| Hold at SS and FF, extracted | 0 ps | slice +7.35 ps at FF; (release 1.0) drain engine +4.3 ps, tile +20.6 ps at FF, flat +28.1 ps at SS and +5.3 ps at FF | as above |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 31.848 FP32 per cycle (ratio 0.995), operations granted to the slices in the window | top bench `workload`, `runs/repair_layout.rst` section 3 |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | top bench (`longest_grant_cycles`), pipeline model |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | slice sign-off (`synth_cells`) |
| Drain engine cells | about 18,000; 31,921 planned after synthesis (1.8 times), ceiling 36,000 | 37,297 synthesized, over the ceiling (`signoff/pending`) | `build/gab_drain/reports/synth_cells.txt`, `runs/repair_layout.rst` section 2.1 |
| Top-level cells | about 12,000, ceiling 24,000 | 10,206 placed; (release 1.0) 7,984 synthesized | tile placement log, `runs/repair_layout.rst` section 2.10 |
| SLVT share | at most 32% per level | slice 0.0% of 21,581 cells routed; drain engine 0.4% and tile 0.1% placed | slice release `make targets`; placement logs of `runs/repair_layout.rst` section 2.9 |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain engine 51.8% at the floorplan | floorplan logs, `runs/repair_layout.rst` section 2.1 |
| Outline | about 1.6:1, die area at most 9,183.8, 17,642.5 and 127,130.2 um2 | slice 9,183.8 um2; drain engine 126.144 x 139.860 um, 17,642.5 um2; tile 451.008 x 281.880 um (1.60:1), 127,130.1 um2 | floorplans, `doc/spec.rst` section 9.3 |
| Plain channels | at most 12 um | 10.368 um between each pair of partitions, without rows, at the floorplan | `flow/floorplan_gab_tile.tcl`, tile floorplan |
| Static IR drop | 3% (top 2%, partitions 1%) | slice 0.72%; (release 1.0) drain engine 0.22%/0.23%, tile 1.17%/1.28% (VDD/VSS) | slice sign-off (`ir_drop_pct`); release sign-off runs |
| Clock at the top's port registers | within 62.5 ps of the mean, clock pin slew at most 60 ps at TT | (release 1.0) 52.5, 42.3 and 36.7 ps at SS, TT and FF (`core_clk`); slew 42.0 ps | release tile sign-off |
| Power on the workload run | reported | slice 54.06 mW; (release 1.0) tile 236.2 mW at TT, drain engine 14.37 mW | slice sign-off; release sign-off runs |
| Line and branch coverage | 90% each | tile bench 100% and 99.7%; slice 100% and 98.5% | CI run of commit d5c71fb; slice sign-off |
| Mutants | 85% of all, 70% of control | tile 29 of 30 and 18 of 20, slice 27 of 30 and 17 of 20 | CI run of commit d5c71fb; slice sign-off; survivors in `runs/mutants.rst` |
| Scan chains, routed netlists | every flop on a chain | (release 1.0) slice 4 chains and 1,315 flops, drain engine 4 chains and 4,806 flops, tile 24 chains and 11,720 flops, each chain shifts | release `make scan-sim` |

Every timing figure rests on the memories' typical-only Liberty views and is an estimate.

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
| `eco/` | engineering change scripts for tile databases built before commits 7eac223 (delay net names) and bb18933 (partial vias), run at those commits; the flow has done both itself since, so no build or CI step runs them |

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
`make route-<level>`, `make views-<level>`, `make handoff`, `make pin-tables`,
`make density-<level>-<stage>` (the fullest 10 um squares of a stage's cells) and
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

Closed: the RTL at full size with the repairs of `runs/repair_layout.rst` section 1, the benches,
the reference model, the Murphi models, the flow from synthesis to GDS and views for every level, and
the integration notes (`doc/integration.rst`). The hand-off views (`make handoff`, `runs/handoff.rst`
section 8) and the pin tables were generated from release 1.0's layouts. The own checks are written and
each fails on its broken cases: the targets check, the scan shift simulation, the four-state reset
check, flat timing, the budget table, the IR split and map, the pin tables and the hand-off
read-back. In the release run every level gave SIGNOFF PASS, in its whole sign-off run and with
`--release` (`runs/release.rst` sections 2.17 and 3).

The release run needed two changes, each recorded with its cause in `runs/release.rst`:

- The drain engine's shift mode gave its scan inputs a minimum delay of 0 ps, where the functional
  mode gives 100 ps for the same wires from the tile, and its sign-off missed hold in the shift mode
  alone by 34.6 ps; the shift constraints now keep the 100 ps (commit ff2a313).
- The ECO stage took a hold delay cell as a repeater and left a long net of the tile over the slew
  limit; the delay cells are now barred from its repair_design, and a net that repair_design leaves
  over a limit gets a buffer at its driver (`flow/slew_drivers.tcl`, commits 14f8995 and b0219f7).

Open, with its figures in `signoff/pending`:

- The layout after the design repairs (`runs/repair_layout.rst`) is not finished. The build of
  section 2.10 of that record (commit a4744c1) reached the drain engine's detailed route (535 violations left after six passes) and the end of
  the tile's (0 violations) when this README was written; the slice gave SIGNOFF PASS in
  its whole sign-off run. The later stages of the drain engine and the tile, their sign-off runs and
  the project's scripts after them have not run.
- The drain engine's detailed route is the longest stage. With its small gated branches driven by
  their gates (section 2.10) its passes took 28 to 43 minutes on 10 threads and left 23,380, 4,760,
  3,995, 1,272 and 730 violations after the first five, against 26 to 61 minutes in the third build
  (section 2.9). After the sixth pass 418 of the 535 violations left stood in the one 10 um square
  over 80 % full of cells, where the tree builder had moved 59 of the header gates, and 282 of them
  name a header clock net; keeping those gates apart at the clock tree stage is the next step: a
  trial that padded them by 8 sites in that stage's legalization brought the square to 82.6 %, and
  one site around the header flops as well to 81.5 %, since the flops keep their placed squares;
  neither is in the flow. The global route's demand is highest in the core logic left of the
  staging memories (0.69 of the tracks of M2 to M6 in the fullest 10 um square), not where the cells
  stand densest. Its clock tree stage's hold repair puts in 2,264 hold buffers for 4,065 endpoints
  short, most of them scan links between flops of different clock gates. A padding of one site
  around every cell, two chain orders grouped by clock gate, and a smaller root buffer in the clock
  tree were tried and left out (sections 2.7 and 2.9 of that record).
- The tile's global route ends at -9.7 ps of setup (drain engine's `drq3_valid` budget to the
  crossbar's `take` register) with hold at +0.7 ps at FF; its ECO stage, on the drain engine's final
  views, is to repair it. Its clock tree stage took 8,635 s on 4 threads, most of it in the hold
  repair after the partitions' outputs, which put a delay cell after the same 279 outputs and took
  it out again in each of its six rounds; the loop is not yet mended.
- `flat-budget`: the budget table fails on any margin below zero, outside or inside. In the second
  release run it left the slices' `in_data` setup at SS below zero (slice 0 -8.1 ps, slice 1
  -19.9 ps, slice 3 -7.1 ps), where the crossbar's data select waited for the drain choice. The
  select now leaves the drain choice out. The table has not run on the new layout.
- `cells-gab_drain`: 37,297 synthesized cells against the ceiling of 36,000, from the 2,048 flops,
  128 clock gates and select of the staging entries' headers. No script of the project judges it.

Weaknesses, from release 1.0's run unless stated:

- The tile's setup margin at SS is thin (+4.4 ps), and its worst slew is 314.5 ps against 320 ps.
- The tile's Liberty view is optimistic against its netlist: by 49.9 ps of setup at SS on the
  `acc*` inputs and by 267.2 ps of hold on the `acc*` outputs (`runs/handoff.rst` section 8).
- Every timing figure rests on the memories' typical-only Liberty views and is an estimate.
- The whole build took about four hours and a half on 15 cores for release 1.0, and takes more since
  the design repairs: the drain engine's detailed route alone runs for more than four hours; the
  tile's ECO stage took 4,694 s with three detailed routes in release 1.0.
- The one-cycle reset test, the deep walk test and the registered-readys test run inside existing
  bench runs (as comma lists), since `signoff` takes at most 12 runs.
