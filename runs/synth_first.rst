.. -----------------------------------------------------------------------------
.. synth_first.rst : first synthesis of the three levels
.. -----------------------------------------------------------------------------

=============================
First synthesis of all levels
=============================

1. Run
======

Each level was synthesized from the RTL as it stood when the run started, with eight lanes per
slice, by the following commands, one after the other with four threads each.

::

   make synth-gab_slice
   make synth-gab_drain
   make synth-gab_tile

The tools were Yosys 0.69 with its built-in ``read_slang``, the ABC that ships with it, and OpenSTA
3.1.0. Mapping used the SS Liberty of all three threshold voltages, and the partitions stayed black
boxes in the tile. The RTL was still being edited while the run went on, so the figures will move.

2. Lanes
========

``LANES`` is 8, as planned. With 4 lanes a beat takes two cycles in stages X and A, which breaks the
latency bound of ten cycles from port to memory write. At 8 lanes the slice came out below its
estimate, so size gives no reason to take fewer.

3. Cell counts
==============

The counts are taken from ``1_synth.v`` by ``flow/cell_report.py`` and are compared in the following
table with the specification's estimates and the locked ceilings. Logic cells leave out buffers and
tie cells, as the ceiling does, and a synthesized netlist may hold 1.5 times the ceiling. Flops are
counted before the scan swap, which replaces every one of them by its scan twin.

============ ========= ========= ====== ====== ====== ========== ======== ======= ===============
Level        Standard  Logic     Flops  Clock  Macros Partitions Estimate Ceiling 1.5 x ceiling
             cells     cells            gates
============ ========= ========= ====== ====== ====== ========== ======== ======= ===============
gab_slice       20,652    18,537  1,315      4      8          0   24,000  48,000          72,000
gab_drain       31,921    29,028  4,806    131      2          0   18,000  36,000          54,000
gab_tile         8,073     7,267  1,654      5      0          5   12,000  24,000          36,000
============ ========= ========= ====== ====== ====== ========== ======== ======= ===============

The drain engine is 1.8 times its estimate and stays under its ceiling. Its 64 buckets hold about 70
register bits each, which makes up most of its 4,806 flops. Standard-cell area before the scan swap
is 2,360 um2 in the slice, 4,235 um2 in the drain engine and 1,140 um2 in the tile's own logic.

4. Threshold voltages
=====================

ABC chooses among cells of equal area by delay alone, so it spends SLVT wherever it is faster, and
an earlier slice run stopped at the report's check:

::

   cell_report: SLVT share 32.8% is above 32.0%

A recovery step (``flow/1_vt.tcl``) now tries every SLVT cell as LVT, best slack first, and keeps
the swap while every path through the cell has 150 ps of setup slack left at SS with ideal clocks and
no wires. The shares before and after are given in the following table, with the worst setup slack
under the level's functional constraints.

============ =========== ========== =============== ==============
Level        SLVT before SLVT after Slack before    Slack after
============ =========== ========== =============== ==============
gab_slice    32.1 %      0.0 %      27.7 ps         27.7 ps
gab_drain    17.9 %      0.0 %      295.3 ps        151.0 ps
gab_tile     24.8 %      0.0 %      191.4 ps        181.3 ps
============ =========== ========== =============== ==============

Four SLVT cells stay in the slice and seven in the drain engine. The slice's worst path runs from
``in_addr`` through the forward match to ``x_use_sum`` (27.7 ps with the input budget of 900 ps), and
its worst register-to-register path, from a register file's read data to an alignment register, has
304.8 ps. Placement may take SLVT back where wires need it, within the 32% limit.

5. Run time
===========

The time of each step is given in the following table, in seconds of wall clock.

============ ====== ========== ============ ===========
Level        ABC    Yosys      SLVT step    make total
============ ====== ========== ============ ===========
gab_slice    42.1   83.5       134.9        228
gab_drain    56.8   118.7      183.6        314
gab_tile     7.8    21.4       55.0         82
============ ====== ========== ============ ===========

ABC is not slow at this size. The SLVT step takes longest, because it times the design again after
each swap. A trial that synthesized the tile flat (113,094 cells) took 12 minutes.

6. Faults met on the way
========================

The tile first came out flat, with all 34 memories, because ``read_slang`` flattens on import, so a
``blackbox`` afterwards found no module of that name. With ``--blackboxed-module`` instead, slang put
every local parameter and genvar of the partition onto its instances (``gab_slice #(.BANKS(...),
.bank(...))``), which have no place in a netlist. The script now removes those parameters after import,
and the report fails on any parameterised instance.

After ``replace_cell``, OpenSTA's cached worst slack went stale (it reported -1,006 ps where the
worst path had 27.3 ps), so the recovery step reads its netlist back before it reports.

7. Not checked
==============

The constraints passed ``signoff run --early`` on each ``1_synth.v``, the partitions' with port
entries added to their configurations. No equivalence check, gate-level simulation or chain flush
was run. The scan stitch was tried only on trial placements of the slice and drain netlists, and of
the tile's netlist with its partitions taken out. The partition budgets rest on estimates until the
tile is placed.
