.. -----------------------------------------------------------------------------
.. route_gab_slice.rst : clock tree, routing and sign-off of the slice
.. -----------------------------------------------------------------------------

=============================================
Clock tree, routing and sign-off of the slice
=============================================

1. Runs
=======

The slice was taken from its placed database (``build/gab_slice/4_place.odb``, WNS +21.7 ps with
ideal clocks) to GDS, views and sign-off by the following commands, with OpenROAD 26Q2, KLayout
0.30 and signoff 1.6d. The placement stays as it was, because make finds it older than later edits
of the floorplan scripts.

::

   make views-gab_slice -o build/gab_slice/4_place.odb ROUTE_THREADS=8
   signoff run signoff/gab_slice.toml --out build/signoff/full_gab_slice -j 4

Each stage writes its database (``5_cts.odb``, ``6_groute.odb``, ``7_droute.odb``, ``6_final.odb``)
and its log under ``build/gab_slice/logs``. Run 1 used four threads, while the placement of the other
levels shared the machine. Run 2 used eight on a free machine. It was repeated from the final
scripts, and wrote the same DEF. The time of each stage is given in the following table, for run 2
from its repeat.

================== ============ ============
Stage              Run 1        Run 2
================== ============ ============
Clock tree         229 s        199 s
Global route       345 s        241 s
Detailed route     2,863 s      1,387 s
Final and GDS      158 s        139 s
Views, 3 corners   n/a          132 s
Sign-off           n/a          19 min
================== ============ ============

2. Clock tree
=============

2.1 Buffers
-----------

The slice has 1,315 flops, 43 of them on the ungated clock and the rest behind four clock gates
(beat 256, lane 504, sum 256, return 256), and 16 memory clock pins. Clock wires are estimated on M5
at 19 ohm/um, where the tree is routed. Three buffer choices were built on the placed slice before
the memories were hung on the tree, with the figures at SS given in the following table.

======================================== =========== ======== ========== ============ ========
Buffers and clusters                     Insertion   Skew     Slew       Clock power  Buffers
======================================== =========== ======== ========== ============ ========
BUFx4, x8, x12f, stock clusters          239.3 ps    26.2 ps  29.0 ps    1.09 mW      172
BUFx4 leaves, 16 flops within 15 um      250.0 ps    35.5 ps  58.8 ps    0.70 mW      111
BUFx6f leaves, 16 flops within 15 um     217.8 ps    25.0 ps  41.1 ps    0.87 mW      111
======================================== =========== ======== ========== ============ ========

BUFx6f leaves with BUFx12f on the trunk were kept. They give the shortest tree and the least skew,
and their slew leaves a third of the 60 ps limit, which BUFx4 leaves reach. Two corners loaded make
the tree builder stop with ``[ERROR CTS-0118] No phyiscal master cell found for dummy cell
INVx3_ASAP7_75t_R``, so dummy loads are left out.

2.2 Memory clocks
-----------------

The first trial of the clock tree took the memory clock pins off the clock net, built the tree, and
then hung each memory on one buffer, fed from the net of the ungated tree whose arrival fitted best. The
arrivals spread from 198.9 to 252.2 ps against a target of 217.8 ps, because the ungated chain has
taps 20 ps apart, and the long wires to the memory columns made the ungated registers 40 ps later.
Each memory now gets its buffer (BUFx12f, for the 50 fF of its two pins) before the tree, and the
tree builder is told to skip the buffer's output net (``set_cts_config -skip_nets``), so that it
balances the buffer with the register branches and builds no macro tree below it. Without the skip
it put three BUFx12f under every memory. The memories then arrived between 228.6 and 255.8 ps with
the registers' mean at 241.7 ps, and between 218.9 and 246.2 ps against 228.8 ps once extracted.

2.3 Clock gates
---------------

The beat gate's enable is ``in_valid``, which the port budget brings at 900 ps, and the gate's clock
arrives a gate and two buffers ahead of its registers. The first tree reported

::

   from in_valid                               -138.9  in_valid -> u_beat_gate.u_icg/ENA

Each gate now sits at the centre of its registers, takes the LVT flavour (enable setup 45 ps against
67 ps), and a gate whose enable still misses gets its clock one buffer later, twice at most. The beat
gate took two buffers, so its 256 registers are up to 30 ps after the mean, within the 62.5 ps that
sign-off allows at ports.

::

   CTS clock gate u_beat_gate.u_icg        enable slack  -89.6 ps, clock one buffer later
   CTS clock gate u_beat_gate.u_icg        enable slack  -68.9 ps, clock one buffer later

2.4 Memory clock skew
---------------------

After the tree the read address paths closed with 11.7 ps and stage A with 12.3 ps, against 101.5 ps
in stage X, so a run delayed every memory's clock to the registers' mean plus 30 ps. The figures after
repair are given in the following table.

====================================== ============ ============
Figure after repair (SS)               No skew      30 ps skew
====================================== ============ ============
``in_addr`` to ``raddr_in``            11.7 ps      -1.7 ps
Stage A to ``wdata_in``                12.3 ps      5.8 ps
Stage X from ``rdata_out``             101.5 ps     81.1 ps
Hold buffers                           826          873
Run time of the stage                  262 s        826 s
====================================== ============ ============

The memories' 50 ps hold then needed buffers on the same address and write-data paths whose setup
the skew was to help, so the skew was dropped and the memories stay on the registers' mean.

2.5 Ungated registers
---------------------

Run 1 closed the tree at +7.3 ps but ended at -43.8 ps once extracted, on ten endpoints, all of
them from ``x_use_sum_reg`` to the alignment registers of lane 7.

::

   FINAL extracted WNS   -43.8 ps  TNS    -274.3 ps  hold SS    11.0 ps  FF     6.3 ps

Once extracted, the ungated branch arrived at 241.9 ps and the lane branch at 220.7 ps, because the
tree builder delays the ungated branch to its latest branch, not to the mean. The two branches
share no clock path, so the 5% derates count in full on both. Run 2 takes delay buffers out of the ungated chain while
the branch is more than half a buffer after the mean. One came out, and the same path ended at
+42.2 ps.

::

   CTS ungated registers 14.0 ps after the mean, delaybuf_23_core_clk (17.8 ps) taken out

2.6 Final tree
--------------

The tree of run 2 holds 147 buffers (93 BUFx6f, 54 BUFx12f) and 788 hold buffers were added after
it. Its figures on extracted wires are given in the following table. Slew is sign-off's, at TT.

==================================== ============ ============
Figure                               SS           FF
==================================== ============ ============
Insertion, mean of the registers     228.8 ps     133.3 ps
Skew over the registers              54.4 ps      36.6 ps
Port registers from the mean         30.1 ps      n/a
Clock slew at the registers (TT)     31.0 ps      n/a
==================================== ============ ============

3. Routing
==========

Signals route on M2 to M6 and the clock on M4 to M6. With the platform's adjustment of 0.25 on every
layer, global routing of run 1 had no overflow but used 39.3% of M2 and 47.9% of M3 against 0.1% of
M6, and the first pass of detailed routing left 6,556 violations, 2,631 of them end-of-line
keep-outs on M2. Run 2 reserves 0.5 of M2, 0.4 of M3, 0.2 of M4, 0.15 of M5 and 0.1 of M6, and
repairs setup on the global routes with a margin of 30 ps in two rounds, because run 1 lost 33 ps
from global routes to extracted wires on stage X. The figures are given in the following table.

====================================== ================= =================
Figure                                 Run 1             Run 2
====================================== ================= =================
Usage M2 / M3 / M4 / M5 / M6           39 / 48 / 21 /    47 / 49 / 28 /
                                       17 / 0.1 %        26 / 0.3 %
Overflow                               0                 0
Violations after each pass             6,556, 910, 547,  5,365, 657, 402,
                                       23, 0             4, 3, 3, 0
Wire length                            151,311 um        150,632 um
====================================== ================= =================

Antenna checks found nothing, as the kit's technology LEF has no antenna rules. Detailed routing
starts only when global routing left setup above -25 ps and hold met.

4. Figures by stage
===================

Timing is at SS for setup and at SS and FF for hold, in the functional mode, on placement estimates
after the tree, on global routes after global routing and on extracted wires at the end. The
figures are given in the following table.

============= ========== ========== ============ ============ ========== =====
Stage         WNS (ps)   TNS (ps)   Hold SS      Hold FF      Overflow   DRC
============= ========== ========== ============ ============ ========== =====
Run 1 tree    7.3        0.0        16.5         13.2         n/a        n/a
Run 1 GRT     -11.1      -32.4      25.3         14.5         0          n/a
Run 1 final   -43.8      -274.3     11.0         6.3          0          0
Run 2 tree    12.3       0.0        12.7         13.2         n/a        n/a
Run 2 GRT     13.6       0.0        17.2         15.0         0          n/a
Run 2 final   33.1       0.0        12.5         10.9         0          0
============= ========== ========== ============ ============ ========== =====

The standard cells take 2,558.6 um2 at the end (sign-off's count, without taps and fill), and the
utilization is 55.4%. The worst setup path of run 2 is ``in_valid`` to the beat gate's enable.

5. Sign-off
===========

The whole run on the repeat of run 2 ended as follows, as it had on run 2 itself.

::

   FAIL  slack        33 of 36 items passed, 469 s
           fail hold/shift/SS: -0.037666 ns (at least 0), in_data[72] to x_data[72]_reg/D; 254 of 3274 endpoints miss, by 4.505 ns in all
           fail hold/shift/TT: -0.035248 ns (at least 0), in_data[21] to x_data[21]_reg/D; 259 of 3274 endpoints miss, by 4.363 ns in all
           fail hold/shift/FF: -0.034364 ns (at least 0), in_addr[1] to g_bank[1].g_column[0].u_regfile.u_macro/raddr_in[1]; 272 of 3274 endpoints miss, by 4.643 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gab_slice: run once with --record, and commit it
   SIGNOFF FAIL gab_slice (not signed off): 26 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other check passed, among them drc (0 markers beyond the stock rules), lvs, routing, clocks,
electrical, ir (0.69% against 1%) and power (54.2 mW). Functional setup is +33.2 ps at SS and
functional hold +10.9 ps at FF.

The hold misses are all on the slice's inputs in the shift mode, whose constraints give them a
minimum delay of 0 ps where the functional ones give 50 ps. The beat registers sit 30 ps after the
mean for the beat gate's enable, and the memories need 50 ps of hold, so 0 ps cannot be met there
without taking the same delay out of ``in_addr`` to ``raddr_in``, which has 33.6 ps of setup. In the
shift mode the tile drives these pins through the same port registers and crossbar as in the
functional one, so the same 50 ps minimum holds. With a copy of the shift constraints that gives
``in_valid``, ``in_op``, ``in_addr`` and ``in_data`` a minimum of 50 ps, and a configuration entry
for them of ``input_ns = [0.05, 3.0]``, ``signoff run --only slack,sdc`` passed both checks with
hold at +10.9 ps. The ``record`` item needs a run with ``--record`` and its row committed.

5.1 Shift-mode inputs
--------------------

The shift constraints now give ``in_valid``, ``in_op``, ``in_addr`` and ``in_data`` a minimum delay
of 50 ps, and the configuration has a shift entry for ``in_*`` of ``input_ns = [0.05, 3.0]``. The
routed database was not changed, because the flow times the functional mode only. The whole run was
repeated with ``--record`` on the same database.

::

   signoff run signoff/gab_slice.toml --out build/signoff/full_gab_slice -j 4 --record

::

   PASS  drc          3 of 3 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 1344 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=3000 synth_cells=20652 die_area_um2=9183.8 core_area_um2=8744.5 cell_area_um2=2558.6 wire_length_um=1.5063e+05 power_mw=54.158 period_ns=1.25 setup_slack_ns=0.033185 hold_slack_ns=0.010866 timed_endpoints=7090 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gab_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice is signed off on this database, with setup at +33.2 ps and hold at +10.9 ps.

6. Not checked
==============

The memories' views are typical only, so every path through them is an estimate. The
slice's views were written without port drivers, so the slow view's session reports hold at -4.4 ps
from ``scan_in[0]`` to the first flop of its chain, which has +12.3 ps with the driver.

7. Rebuild on a new machine
===========================

The build folder was empty on a new machine, so the slice was rebuilt by make from synthesis, with
the scripts of commit 0153237, and signed off again.

::

   make synth
   make views-gab_slice ROUTE_THREADS=8
   signoff run signoff/gab_slice.toml --out build/signoff/full_gab_slice -j 4 --record

The stages took 222 s (placement), 204 s (clock tree), 265 s (global route), 1,396 s (detailed
route), 106 s (ECO stage, no violator, database unchanged), 144 s (final) and 123 s (views), while
the drain engine was placed and its clock tree built beside it. The final stage gave the figures of
run 2: setup +33.1 ps at SS, hold +12.5 ps at SS and +10.9 ps at FF, clock insertion 228.8 ps with
54.4 ps of skew at SS over 1,315 registers. The whole sign-off run took 1,062 s and ended in
``SIGNOFF PASS gab_slice: 27 passed``, with the same figures in ``runs/signoff.csv``.
