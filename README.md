# Mordenite-GAB

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, in ASAP7 at 800 MHz.
Four 256-bit accumulate ports feed a 4x4 crossbar and four accumulation slices of eight FP32 lanes
each. A drain engine counts contributions to 64 buckets, reads and clears every ready bucket through
the slices and streams it as flits to the reduce-scatter engine. An AXI4-Lite slave programs the
buckets. The slice (`gab_slice`, placed four times) and the drain engine (`gab_drain`) are hardened
partitions of the top level `gab_tile`.

![Tile floorplan](runs/gab_tile_readme.png)

## Targets and results

Release 1.0 is the commit tagged `v1.0`. Its release run (`runs/release.rst`) is one `make signoff`
in a folder that began empty on 23 December 2026. It ran in 19 starts, as working sessions ended
and as the flow was mended, and each start redid only the stages whose inputs' content had changed (`flow/content_stamps.py`); section 2 of its record lists every start with its
commit and figures. Its last two starts ran at commit b0219f7 and ended on 24 December 2026 at
08:44 UTC, and every figure below comes from them. The commits from b0219f7 to `v1.0` change only
this README, `doc/`, `runs/` and `signoff/pending`. No stage of the build reads them; the sign-off
runs read `signoff/pending`, from which only rows under which nothing failed were removed.

Every level gave SIGNOFF PASS in its whole sign-off run (`gab_slice` 28 checks, `gab_drain` 28,
`gab_tile` 30) and again with `signoff run --release` (29, 29 and 31). The project's own checks all
passed: the targets script on every level, flat timing of both levels together in both modes at SS
and FF, the budget table, the IR split, the hand-off read-back and boundary, and the scan shift
simulation of every routed netlist, each with its broken cases. One item is not closed: the budget
table leaves 22 figures on the tile's side of the partitions' budgets below zero while flat timing
passes (`flat-budget` in `signoff/pending`, see Status). Release 1.0 is therefore not signed off in
full: `signoff` gives SIGNOFF PASS at every level, but the partition budget set that the
specification asks for as a deliverable does not yet hold in every placement.

A second release run (`runs/release_2.rst`) began on 24 December 2026 at commit c939f11, after the
partitions' budgets moved (slice `in_data` 950 to 980 ps, drain engine `drn_*` outputs 560 to
600 ps, `drn_ready` 560 to 580 ps with a minimum of -50 ps). At commit 945f26c the tile's clock tree
and global route stages time the partitions by views from their global route databases. In that
run:

- both partitions gave SIGNOFF PASS (28 checks each): slice setup +20.74 ps and hold +7.35 ps,
  drain engine +17.78 ps and +13.19 ps;
- the tile's final stage read setup +9.2 ps and hold +21.1 ps at FF;
- flat timing passed (setup +12.5 ps at SS, hold +12.8 ps at FF);
- the budget table leaves 3 outside figures below zero, against 22 in release 1.0. All three are
  the slices' `in_data` setup, down to -19.9 ps.

The tile's sign-off run and the project's scripts after it had not ended when the working session
stopped. The table below is release 1.0's.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, extracted | 0 ps | slice +53.9 ps, drain engine +11.2 ps, tile +4.4 ps (`acc0_addr[3]` to `u_xbar.drain_register[0].open_any_reg`); flat +13.9 ps (within the drain engine) | release sign-off runs; release `make flat-timing` |
| Hold at SS and FF, extracted | 0 ps | slice +6.4 ps, drain engine +4.3 ps, tile +20.6 ps, each at FF; flat +28.1 ps at SS and +5.3 ps at FF | release sign-off runs; release `make flat-timing` |
| Throughput on the workload run | at least 0.95 of 32 FP32 per cycle | 32.019 FP32 per cycle (ratio 1.0006) | release tile sign-off, bench `workload` |
| Accumulate to memory write | at most 10 cycles | granted by P cycle 8, written by cycle 10 | top bench (`longest_grant_cycles`), pipeline model |
| Slice cells | about 24,000, ceiling 48,000 | 20,652 synthesized | release slice sign-off (`synth_cells`) |
| Drain engine cells | about 18,000; 31,921 planned after synthesis (1.8 times), ceiling 36,000 | 32,531 synthesized, with the third ABC round | release drain engine sign-off (`synth_cells`) |
| Top-level cells | about 12,000, ceiling 24,000 | 7,984 synthesized; 7,184 placed without buffers and ties | release tile sign-off (`synth_cells`, size check) |
| SLVT share | at most 32% per level | slice 0.0% of 21,581 cells, drain engine 5.6% of 39,686, tile 0.0% of 19,875, routed | release `make targets` |
| Starting utilization | slice 54%, drain 52% | slice 54.2%, drain engine 52.1% (55.3% and 56.8% routed; tile 46.7%) | release `make targets` |
| Outline | about 1.6:1, die area at most 9,183.8, 15,467.4 and 118,514 um2 | slice 9,183.8 um2, drain engine 15,467 um2, tile 435.456 x 272.160 um (1.60:1), 118,513.7 um2 | release sign-off runs (`die_area_um2`), `doc/spec.rst` section 9.3 |
| Plain channels | at most 12 um | 10.368 um between each pair of partitions, without rows; no cell and no M1 to M4 shape in the keep-out | release `make targets` |
| Static IR drop | 3% (top 2%, partitions 1%) | slice 0.65%/0.82%, drain engine 0.22%/0.23%, tile 1.17%/1.28% (VDD/VSS); slice and tile together 1.81%/2.10%, drain engine and tile 1.39%/1.51% | release sign-off runs and `make targets` |
| Clock at the top's port registers | within 62.5 ps of the mean, clock pin slew at most 60 ps at TT | 52.5, 42.3 and 36.7 ps at SS, TT and FF (`core_clk`); slew 42.0 ps | release tile sign-off |
| Power on the workload run | reported | tile 236.2 mW at TT, with 54.07 mW per slice and 14.37 mW in the drain engine from their own runs | release sign-off runs |
| Line and branch coverage | 90% each | tile bench 100% and 99.7%; slice 100% and 98.5%; drain engine 100% and 100% | release sign-off runs |
| Mutants | 85% of all, 70% of control | tile 29 of 30 and 18 of 20, slice 27 of 30 and 17 of 20, drain engine 29 of 30 and 20 of 20 | release sign-off runs; survivors in `runs/mutants.rst` |
| Scan chains, routed netlists | every flop on a chain | slice 4 chains and 1,315 flops, drain engine 4 chains and 4,806 flops, tile 24 chains and 11,720 flops, every flop on a chain, each chain shifts | release `make scan-sim` |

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
`runs/handoff.rst` section 8), the integration notes (`doc/integration.rst`) with pin tables generated
from the layouts, and the partition budget table from flat timing. The own checks are written and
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

Open, with its figures in `signoff/pending` and `runs/release.rst` section 3:

- `flat-budget`: the release run's budget table leaves 22 of its 50 groups' outside figures below
  zero, while flat timing passes and every figure on the partitions' side is positive. Setup:
  -14.8 ps on slice 0's `in_data` and -16.8 ps on the drain engine's `drn_*` outputs at SS. Hold:
  on partition outputs into tile registers down to -97.4 ps (drain engine `reg_err`) and -83.5 ps
  (slice 3 `ret_data`) at SS and -75.6 ps at FF, and on inputs down to -34.0 ps. The worst hold rows
  end at the south band's registers (the return merge, the AXI4-Lite bridge's responses), whose
  clock arrives 129 to 155 ps after the partitions' launching registers at SS, with no shared clock
  path but the port, and the release's tile repaired hold on the partitions' real outputs, not on
  their minimum budgets.

  The commits after `v1.0` make the tile's flow repair hold against the minimum budgets too
  (`runs/route_gab_tile.rst` section 16.6): the budget copies of the partitions' fast views lower
  each output's clock to output delay to its minimum budget and raise each input's hold check to
  its own, and the clock tree stage puts delay cells on the partitions' output nets. The tile
  rebuilt with it from its clock tree stage on the release partitions gives a budget table with 5
  outside figures below zero (`runs/flat_budget.rst` section 8): `drn_ready` (hold -41.7 ps at SS),
  whose port budget and drain engine budget leave the wire a window 22.9 ps short, slice 0's
  `in_data` (setup -19.1 ps) and the drain engine's `drn_*` outputs (setup -20.3 ps). Each needs a
  budget move, which rebuilds both partitions and the tile. That tile has not been through a whole
  `make signoff`. Its own sign-off run, without `--record`, passed 30 checks (setup +4.15 ps at SS,
  hold +19.69 ps at FF, worst slew 319.0 ps against 320 ps) and failed `record`, since its cell
  area and wire length lie more than 2% from the release's recorded figures
  (`runs/route_gab_tile.rst` section 16.6).

  The budgets then moved, and the second release run (`runs/release_2.rst` section 2.5) gives a
  table with 3 outside figures below zero. They are the slices' `in_data` setup at SS: -8.1 ps on
  slice 0, -19.9 ps on slice 1 and -7.1 ps on slice 3. The tile's grant to data select path in the
  crossbar takes up to 999.9 ps of the 980 ps budget there, and the slices keep at least +29.5 ps
  inside. The `drn_ready` and `drn_*` rows and every hold row are positive.

Weaknesses, from the same run:

- The tile's setup margin at SS is thin (+4.4 ps), and its worst slew is 314.5 ps against 320 ps.
- The tile's Liberty view is optimistic against its netlist: by 49.9 ps of setup at SS on the
  `acc*` inputs and by 267.2 ps of hold on the `acc*` outputs (`runs/handoff.rst` section 8).
- Every timing figure rests on the memories' typical-only Liberty views and is an estimate.
- The whole build takes about four hours and a half on 15 cores; the tile's ECO stage alone took
  4,694 s with three detailed routes.
