.. -----------------------------------------------------------------------------
.. route_gab_tile.rst : clock tree and routing of the tile
.. -----------------------------------------------------------------------------

==================================
Clock tree and routing of the tile
==================================

1. Runs
=======

The tile was synthesized again from the RTL of commit 1d29912 (7,984 cells) and floorplanned, given its grid and
placed by make (``build/gab_tile/4_place.odb``, WNS -2.7 ps at SS with ideal clocks, 533 s on six
threads). The drain engine was still in detailed routing, so the tile was placed with the drain
engine's placement abstract in place of its final one. The two LEF files were compared once the
drain engine's global route had written its abstract, and they are the same apart from the header.
The clock tree stage read the drain engine's timing views written from its global-routed database
(setup +13.7 ps, hold +22.1 ps at SS in that session) by a session a corner, not the final views.

::

   make build/gab_tile/6_groute.odb ROUTE_THREADS=6 \
     -o build/gab_drain/views/gab_drain_fast.lib -o build/gab_slice/views/gab_slice_fast.lib \
     -o build/gab_tile/4_place.odb

2. Clock tree
=============

The partition trunk has 8 stations. The arrivals at SS before and after the balance are given in the
following table, on placement estimates with clock wires taken on M5.

=============================== ================ ================ ================
Branch                          Pin              Registers before Registers after
=============================== ================ ================ ================
Top registers                   n/a              319.3 ps         587.1 ps
``u_slice0``                    121.3 ps         326.5 ps         590.5 ps
``u_slice1``                    158.0 ps         363.2 ps         592.2 ps
``u_slice2``                    217.9 ps         423.1 ps         581.9 ps
``u_slice3``                    254.9 ps         460.0 ps         584.0 ps
``u_drain``                     314.9 ps         585.6 ps         583.4 ps
``axi_clk`` registers           n/a              n/a              577.2 ps
=============================== ================ ================ ================

Timing after the tree, at SS for setup and at SS and FF for hold, is given in the following table.

=================== ========== ========== ========== ==========
Step                WNS (ps)   TNS (ps)   Hold SS    Hold FF
=================== ========== ========== ========== ==========
Tree built          -68.4      -176.4     -89.9      -58.4
Setup repaired      -21.7      -35.8      -89.9      -58.4
Hold repaired       -21.7      -35.8      24.6       15.0
Legalized           -38.2      -83.5      15.4       3.4
=================== ========== ========== ========== ==========

The worst setup path is ``scan_in[6]`` to ``u_drain/scan_in[2]``. The top port has 625 ps and the
drain engine's scan budget of 825 ps allows for 250 um of wire from the west edge, while the drain
engine stands 330 to 440 um from it. The worst hold paths were the accumulate data inputs into the
port registers, whose minimum input delay is 0 ps. The first run of the stage stopped there with
``[ERROR RSZ-0060] Max buffer count reached`` after 4,347 hold buffers, with 25 ps still missing.
The second run let hold repair use the kit's delay cells and as many buffers as the tile's cells, and
inserted 6,794 hold buffers. The stage reports a design area of 54,488 um2 at 47%, partitions included.

3. Global routing
=================

Global routing of the stage's first run (with repair) found no overflow, with at most 12.5% of any
layer in use (M4), but setup fell to -309.4 ps and hold to -244.5 ps at SS and -246.1 ps at FF. A
session of its own on the same database found the cause. With global routes, the top registers'
clock arrives at 973 ps in place of 587 ps, while the partitions' pins stay where they were (364 ps
for ``u_slice1`` against 387 ps). The tree builder's register tree has long wires that its estimate
did not see, for example:

::

   1   57.6   21.5   26.1  340.3 ^ wire5002/Y (BUFx12f_ASAP7_75t_L)
   2   43.4   42.4  216.2  556.5 ^ wire5001/Y (BUFx12f_ASAP7_75t_L)
   1   46.8   22.1   41.8  598.3 ^ delaybuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   1    3.7   22.2  165.4  763.7 ^ delaybuf_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
  14    8.9   30.3  131.9  972.5 ^ clkbuf_leaf_23_core_clk_regs/Y (BUFx6f_ASAP7_75t_L)

The register tree starts from the clock port at the west edge, in the height of the partition row,
and its buffers reach the north and south bands around or over partitions that block M1 to M6. The
trunk, with a buffer every 60 um, kept its estimate. The worst hold path is then ``u_slice1`` to
``u_merge.cmt_addr[12]_reg`` at -259.3 ps, the partitions' registers now launching 390 ps before the
top registers. The repair was stopped.

The fix for the next run is to build the register tree from a root in the north band, fed like the
partitions by trunk stations no more than 60 um apart, and to balance the branches on global-routed
clock nets instead of placement estimates.

4. First pass to the end
========================

So that the tile reaches GDS and a whole sign-off run in its first pass, the same clock tree was taken
through global routing without repair (``GRT_REPAIR_ROUNDS=0``) and detailed routing without the
timing gate (``DROUTE_MAX_WNS_PS``). Its timing is known to miss by the figures above, and its results
are given in section 5 as far as they were reached.

5. Results
==========

The first pass went through global routing without repair in 249 s, with the figures of section 3
and no antenna violation. Detailed routing then ran with the gate set to -1,000 ps
(``GRT_REPAIR_ROUNDS=0 DROUTE_MAX_WNS_PS=-1000 DROUTE_MIN_HOLD_PS=-1000`` on six threads). Its passes
left 8,351, 2,261, 2,171, 186, 92 and 92 violations. The last 92 are all on M4 to M6 (37 spacing and
9 shorts on M5, 21 spacing on M6, 7 spacing and 7 shorts on M4), where the top's wires meet the
partitions' pins and obstructions. The run was stopped in its seventh pass, after 1 h 40 min, to
leave time for the landing, so the tile has no final database, GDS or views in this pass.

6. Not checked
==============

The tile's whole sign-off run, flat timing across both levels, the tile's scan shift simulation and
its targets check were not run, because they need the final database. The M4 to M6 violations were
not located. The tile's hold repair was not judged on global routes.

7. Second pass
==============

The second pass changed three things before placement and the clock tree, from the findings of
sections 3 and 5.

- The top's M5 and M6 straps stop 2 um from the partitions' edges, and the tile's rows 2 um above
  and below them, in place of 0.1 um. The 92 violations that the first pass's detailed routing did not
  remove lie where a strap's end met the top's wires to partition pins: spacing to VDD on M6 beside
  the drain engine's east pins (x = 425.1 to 425.3 um) and on M5 above the slices' north pins
  (y = 217.8 um), taken from the router's report after its fifth pass.
- Every branch of the clock tree starts from a trunk of BUFx12f buffers placed by the clock stage no
  more than 60 um apart: one east along the north band, which feeds the partitions' pins and the north
  registers, one down the west margin and east below the partition row for the south registers, and
  one for ``axi_clk``. The tree builder is given only the nets at the trunks' ends and the clock
  gates' outputs (``-clk_nets``). Each band has one buffer for its clock gates and one below it for
  its ungated registers, so that every branch has an entry pin where the balance adds delay.
- The balance brings every branch's mean arrival at SS to within 10 ps of the latest. A partition's
  delay goes in front of its pin's buffer: a BUFx2 that drove the pin directly took 38 to 55 ps in
  place of 17, and overshot the drain engine's branch by 55 ps in a trial.

::

   make build/gab_tile/6_groute.odb ROUTE_THREADS=8 \
     -o build/gab_tile/4_place.odb -o build/gab_drain/views/gab_drain_fast.lib \
     -o build/gab_slice/views/gab_slice_fast.lib

Placement gave WNS +24.9 ps at 46.1% utilization. After the tree and its repair the stage reported
WNS -45.2 ps and hold +22.3 ps at SS and +13.6 ps at FF, every branch within 10 ps of 600 ps at SS on
placement estimates. Global routing found no overflow. A session of its own read the global routes
of the tree stage's database, and the arrivals at SS there are given in the following table.

=============================== ================ =================
Branch                          Mean at SS       Spread at SS
=============================== ================ =================
Slices' pins plus their trees   622 to 626 ps    pins 416 to 421 ps
Drain engine's pin plus tree    629 ps           n/a
Crossbar port registers         625 ps           594 to 633 ps
Return merge commit registers   703 ps           634 to 768 ps
``axi_clk`` registers           631 ps           627 to 635 ps
=============================== ================ =================

The trunks kept their estimates. Two faults remained after the stage's two repair rounds (WNS
-159.2 ps, hold +32.1 ps at SS and +15.0 ps at FF).

- The scan inputs of the drain engine and of slice 3 missed setup by up to 159.2 ps. Their pins stood
  on the west edge beside the partition row, and placement strung their buffers through the channels
  between partitions, so that each wire crossed a partition on M7 and climbed down in the next channel.
  Of the 370 ps that the drain engine's model leaves them, they took 555 ps.
- Thirteen commit registers of the return merge reached 417 to 423 ps of clock slew against 320 ps.
  Placement had put them in the channel between slices 1 and 2, and the tree builder legalized their
  leaf buffers into the channel beside the drain engine, 150 um away.

The pass was stopped at global routing. For the third pass the clock, reset and scan pins moved to
the height of the north band on the west edge, and the channels lost their rows. Placement blockages
over the channels were tried first: legalization could not move a repair buffer from a partition's
middle to a band within its default reach of 27 um, and with a reach of 150 um the placement check
failed on the end caps that the tap stage had already put in the channels' rows.

8. Third pass
=============

The third pass moved the clock, reset and scan pins to the height of the north band on the west
edge, and cut the tile's rows across the channels (a tap halo of 5.284 um on either side), so that
the channels carry wires only. Placement gave WNS +28.5 ps at 46.0% utilization, with the scan
inputs to the drain engine at +129.4 ps. The clock stage found the same fault in a new place: the
tree builder drove the south band's ungated registers with no cluster buffers and an average sink
wire of 103 um, and thirteen commit registers still had 400 to 404 ps of clock slew at global route.
The stage therefore now runs ``repair_clock_nets -max_wire_length 60`` at the top once the tree's
buffers are legal, which added ten clock buffers. The figures of the stages are given in the
following table.

=============================== ========== ========== ========== ==========
Step                            WNS (ps)   TNS (ps)   Hold SS    Hold FF
=============================== ========== ========== ========== ==========
Placed                          28.5       0.0        n/a        n/a
Tree built and balanced         -11.0      -13.7      -78.2      -47.7
Tree repaired and legalized     16.3       0.0        27.7       13.9
Global route                    -19.6      -45.7      8.9        -32.9
Repair round 1                  0.3        0.0        24.7       10.4
Repair round 2                  5.1        0.0        24.7       14.6
=============================== ========== ========== ========== ==========

On placement estimates the top registers' mean arrival was 558.3 ps at SS, with 85.4 ps between the
earliest and latest of them, and the partitions' pins 298 to 359 ps. Global routing found no
overflow. Five data pins were left at 323 to 345 ps of slew after the repair rounds, so the stage
now repairs slew once more after them.

9. Third pass to GDS
====================

Detailed routing of the third pass ran on ten threads and left 8,168, 2,381, 2,341, 168 and 0
violations in its five passes, in 2,206 s, with 391,753 um of wire and no antenna violation. The 2 um
keep-back of the top's straps removed the lasting violations of the first pass.

::

   make build/gab_tile/7_droute.odb ROUTE_THREADS=10 DROUTE_END_ITER=40 -o build/gab_tile/6_groute.odb
   make build/gab_tile/7_eco.odb ROUTE_THREADS=10 -o build/gab_tile/7_droute.odb

The ECO stage then read the extracted wires and found 103 slew violators at SS (worst 442.6 ps at
the output of ``_12293_``) and 1 at FF, with setup -0.5 ps, hold -1.6 ps at SS and -37.0 ps at FF.
Most violators are crossbar outputs that drive the slices' ``in_data`` and ``in_addr`` pins. Its
repair added 45 cells and resized 33, and its new detailed routing took 28 minutes to reach no
violation. It then left 119 slew violators at SS and setup at -2.2 ps, so the stage failed and
renamed its database ``7_eco_failed.odb``. Its report is ``build/gab_tile/reports/7_eco.txt``.

The final stage was then run on the detailed route's own database, copied by hand to
``7_eco.odb``, so that the tile has a final database, a GDS and a whole sign-off run in this pass.

::

   cp build/gab_tile/7_droute.odb build/gab_tile/7_eco.odb
   make build/gab_tile/6_final.odb ROUTE_THREADS=10 -o build/gab_tile/7_eco.odb -o build/gab_tile/7_droute.odb

The final stage took 605 s and reports the following lines.

::

   FINAL antenna violations 0
   FINAL extracted WNS    -0.5 ps  TNS      -0.5 ps  hold SS    -1.6 ps  FF   -37.0 ps
   FINAL clock core_clk slow: insertion  556.4 ps  skew 132.9 ps over 1563 registers
   FINAL clock core_clk fast: insertion  339.2 ps  skew 109.4 ps over 1563 registers

The 49 hold misses at FF are the crossing from the AXI4-Lite slave's request registers
(``axi_clk``) to the bridge's registers (``core_clk``), for example ``u_axi_slave.req_addr[5]`` to
``u_axi_bridge.reg_addr[5]`` at -37.0 ps, read in a session of its own from the ECO's extraction. The
repair at global route had left them met (+14.6 ps at FF), so the extracted wires of the south band's
trees differ from their global routes there.

10. Net names and the whole sign-off run
========================================

The first whole sign-off run on this database stopped in its netlist checks: Yosys refused the final
netlist, in which 114 delay buffers of the clock stage shared their names with their output nets
(``axi_clk_delay_1125047`` among them). The clock stage now names the nets apart. The routed database
was given new net names by a script, and the final stage was run again on it.

::

   openroad -no_init -no_splash -exit eco/gab_tile_rename_delay_nets.tcl
   make -W build/gab_tile/7_eco.odb build/gab_tile/6_final.odb ROUTE_THREADS=10 -o build/gab_tile/7_droute.odb

::

   ECO renamed 114 nets
   FINAL extracted WNS    -0.1 ps  TNS      -0.1 ps  hold SS    -2.9 ps  FF   -37.7 ps
   FINAL clock core_clk slow: insertion  559.1 ps  skew 131.7 ps over 1563 registers
   FINAL clock core_clk fast: insertion  340.7 ps  skew 108.8 ps over 1563 registers

The slack differs by up to 1.3 ps from that of section 9 on the same wires. The cause was not looked
into.

11. Flat timing and scan shift
==============================

Flat timing read the tile's final netlist and SPEF with each partition's netlist and SPEF at its
instance path, at SS and FF in both modes, and timed each partition alone for reference.

::

   make -j 4 flat-timing FLAT_THREADS=2 -o ...   (the final databases of all levels given as old)

::

   Mode    Setup SS     TNS SS  Hold SS  Hold FF  Setup FF
   func         6.6        0.0     -2.9    -37.7     150.8
   shift     4740.2        0.0     -2.9    -37.7    4850.8
   FLAT-FAIL build/flat/func_ff/flat.log: hold slack -37.7 ps in group all, 54 failing endpoints, TNS -1260.6 ps
   FLAT-FAIL build/flat/func_ff/flat.log: hold slack -7.3 ps in group u_slice0_to_top, 1 failing endpoints, TNS -7.3 ps
   FLAT-FAIL build/flat/func_ff/flat.log: hold slack -3.0 ps in group drain_to_top, 5 failing endpoints, TNS -9.7 ps
   FLAT FAIL: 12 sessions, 8 problems

Setup holds everywhere, with +46.5 ps inside the slices and +8.4 ps inside the drain engine, as when
they are timed alone. Hold fails at FF on the AXI4-Lite crossing (54 endpoints in all), on one path
from slice 0 to the top (-7.3 ps) and on five from the drain engine to the top (-3.0 ps), and at SS on
four endpoints (-2.9 ps). The top registers' clock spans 543.4 to 675.1 ps at SS against 510 to
586 ps inside the partitions.

The scan shift simulation of the tile's routed netlist with both partitions' netlists passed.

::

   make scan-sim-gab_tile -o ...
   SCAN PASS gab_tile: 24 of 24 chains, 11720 of 11720 flops on chains, 505 s

12. Whole sign-off run, stopped unfinished
==========================================

The tile's whole sign-off run started on the final database of section 10.

::

   signoff run signoff/gab_tile.toml --out build/signoff/full_gab_tile -j 8 --record

It had given the following results after 4,922 s, when it was stopped unfinished to leave time for
the landing. Slack, routing, macros, IR drop, DRC, antennas and the goals had not reported yet, so
the tile has no verdict and no figures in ``runs/signoff.csv``.

::

   FAIL  structure    4 of 6 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  gatesim      24 of 24 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 1164 s
   PASS  lvs          7 of 7 items passed, 2241 s
   PASS  crossings    2 of 2 items passed, 3092 s
   PASS  power        4 of 4 items passed, 3496 s
   PASS  parasitics   3 of 3 items passed, 3641 s
   FAIL  electrical   7 of 13 items passed, 3641 s
           fail slew/func/SS: 103 pins over; worst _12293_/Y 0.4426 ns (at most 0.32), _10197_/Y 0.4299 ns (at most 0.32)
   PASS  corners      11 of 11 items passed, 3641 s
   PASS  grid         7 of 7 items passed, 4080 s
   PASS  exceptions   3 of 3 items passed, 4919 s
   FAIL  clocks       13 of 16 items passed, 4920 s
           fail port_skew/func/SS/core_clk: 0.084817 ns (at most 0.0625), u_merge.cmt_addr[13]_reg/CLK at 0.644, mean 0.5591; 1 of 1127 port registers over
   PASS  constrained  19 of 19 items passed, 4920 s
   PASS  sdc          21 of 21 items passed, 4922 s

Lock, rebuilt, size, design, RTL, bench, coverage and placement passed as well. The clock check
failed at every corner on one commit register of the return merge, whose clock arrives 84.8 ps after
the mean at SS against 62.5 ps allowed, on the south band's tree. The structure check
failed on two constant response bits and four unread address bits of the AXI4-Lite port, which the
register map leaves unused. They are now listed under ``[[allow]]`` in ``signoff/gab_tile.toml``, and
the check passes alone with them (``--only structure --out build/signoff/structure_tile_s3``, 7 of 7).

13. Rebuild with the repair margins, stopped in the ECO stage
=============================================================

The tile was built again from its floorplan on the settings of commit cc46b64 (35% slew and
capacitance margin in repair at placement and global route, 70 ps of hold uncertainty on the
AXI4-Lite crossing at global route).

=============================== =====================================================
Stage                           Figures
=============================== =====================================================
Placement                       WNS +27.8 ps with ideal clocks
Clock tree                      insertion 571 ps, skew 96 ps at SS
Global route, after repair      WNS -0.5 ps, hold +46.6 ps SS and +22.6 ps FF
Detailed route                  0 violations
ECO stage, before repair        2 slew violators at SS (worst 340 ps)
=============================== =====================================================

On the extracted wires the ECO stage's own timing, with scan enable held, gave setup -38.2 ps at SS
and hold +7.6 ps at FF, where a separate timing session on the same SPEF gave -8.5 ps at the
enable pin of ``u_xbar.port_register[1].u_gate.u_icg`` and -9.0 ps of hold at FF. The difference
between the two was not explained. The stage then stopped in its detailed route with DRT-1231, a pin
without an access point (``u_xbar.port_register\[3\].data\[5\]_reg/SE``), on a net that the ECO had
not touched. The session ended before another start, so this rebuild has no final database.
The ECO stage now destroys the wires of each net that a DRT-1231 message names and routes again,
up to five times (commit f60aa00).

14. Rebuild against the drain engine's early views
==================================================

The build folder was empty on a new machine. Synthesis, the slice and the drain engine were rebuilt
by make (``runs/route_gab_slice.rst`` section 7, ``runs/route_gab_drain.rst`` section 9). So that the
tile need not wait for the drain engine's three hours of routing, the drain engine's early views were
written from its clock tree database, and the tile was floorplanned, placed and routed against them,
with the slice's final views. The tile's run was stopped as its detailed route started and began
again there on six threads, beside the drain engine's on twelve, and stopped again as its ECO stage
started, which then ran on the drain engine's final views.

::

   make views-early-gab_drain ROUTE_THREADS=4 -o build/gab_drain/5_cts.odb
   make build/gab_tile/7_eco.odb ROUTE_THREADS=8 -o build/gab_drain/views/gab_drain_fast.lib
   make build/gab_tile/7_eco.odb ROUTE_THREADS=6 -o build/gab_drain/views/gab_drain_fast.lib
   make build/gab_tile/6_final.gds ROUTE_THREADS=8 -o build/gab_drain/views/gab_drain_fast.lib \
     -o build/gab_slice/views/gab_slice_fast.lib

The early abstract of this run had its obstructions over the core (commit 3233b38). On the slice it
came out the same as the final one, line for line; on the drain engine the final one's obstructions
begin at 0.529 um from the west edge, where the early one's begin at 1.08 um, because the routed
shapes reach past the core there. The tile was routed against the early one, so its routes in that
0.551 um strip are checked only by sign-off's DRC and LVS on the merged layout. The early abstract
now covers the die, which holds whatever the partition's router does. ``flow/compare_views.py`` gave
the following differences between early and final timing views, at SS (FF in brackets); the early
views compared were written again by ``make views-early-<level>`` into folders of their own.

=============================== ============================ ============================
Arcs, final minus early, ps      Slice                        Drain engine
=============================== ============================ ============================
Median of the absolute change   7.3 (4.2)                    8.0 (3.7)
Setup constraints               -37.5 to +48.6 (542 arcs)    -61.7 to +52.6 (706 arcs)
Hold constraints                -48.2 to +40.3               -50.7 to +63.0 (-20.7 to +59.9)
Clock to output                 -86.3 to +21.4 (542 arcs)    -123.1 to +26.0 (694 arcs)
Clock tree paths                -8.0 to -5.7                 -7.1 to +1.4
=============================== ============================ ============================

The stages took 16 s (floorplan), 329 s (grid), 587 s (placement), 704 s (clock tree), 1,296 s
(global route), 3,670 s (detailed route, six threads), 125 s (ECO stage) and 935 s (final).

=============================== ============ ============ ============ ============
Step                            WNS (ps)     TNS (ps)     Hold SS      Hold FF
=============================== ============ ============ ============ ============
Placed, ideal clocks            +26.1        0.0          +10.4        n/a
Clock tree, legalized           +5.1         0.0          +37.1        +23.0
Global route                    -28.5        -66.5        -26.8        -64.0
Repair round 1                  -19.4        -59.1        +44.1        +9.4
Repair round 2                  -19.4        -21.5        +44.1        +25.0
Final, extracted                -14.5        -65.1        +34.0        +7.1
=============================== ============ ============ ============ ============

The clock tree came out with 575.5 ps of insertion and 95.3 ps of skew at SS, the farthest register
74.3 ps from the mean. At global route the worst path ran from the drain engine's ``scan_out[0]`` to
the port ``scan_out[4]``, where the early view gave 592.5 ps of clock to output. Detailed routing went
through 8,834, 2,828, 2,552, 151, 17, 7, 6, 6 and 0 violations, with 401,412 um of wire and 231,008
vias. The ECO stage, on the drain engine's final views, found no slew or capacitance violator (worst
316.6 ps at SS, against 320 ps) and hold met, and copied the database unchanged. The final clock has
590.3 ps of insertion and 141.3 ps of skew at SS over 1,563 registers, and 361.1 ps with 121.8 ps at
FF.

The setup misses of the final database are input paths from ``acc*_addr`` to the crossbar's drain
request registers (``u_xbar.drain_register[3].open_any_reg``, -14.5 ps at SS, 5 endpoints below
-8 ps): three hold buffers sit on each input's shared stem, for endpoints whose clocks come later,
and the failing register's clock arrives at 538.7 ps, against 638.5 ps at the registers that the
input budget counts from. The ECO stage did not repair setup, because it had no setup round.

14.1 Whole sign-off run and own checks
--------------------------------------

The whole sign-off run read the tile's final database with the partitions' final views, GDS and
sign-off reports (both SIGNOFF PASS), on ten jobs, beside flat timing, the scan shift simulation and a
trial of the ECO stage's setup round.

::

   signoff run signoff/gab_tile.toml --out build/signoff/full_gab_tile -j 10 --record
   make -j 3 flat-timing FLAT_THREADS=2 -o ...    (final netlists, SPEF and views given as old)
   make scan-sim-gab_tile -o ...
   make targets-gab_tile

::

   PASS  lvs          7 of 7 items passed, 2317 s
   FAIL  electrical   13 of 14 items passed, 4386 s
           fail pending/slew/*: nothing fails under the pending row gab_tile:electrical:slew/*: remove the row
   OPEN  slack        29 of 30 items passed, 4386 s
           fail setup/func/SS: -0.009254 ns (at least 0), acc1_addr[5] to u_xbar.drain_register[3].open_any_reg/D; 5 of 4750 endpoints miss, by 0.03897 ns in all
   FAIL  clocks       11 of 16 items passed, 5150 s
           fail slew/func/TT: 61.178 ps (at most 60), u_merge.cmt_addr[11]_reg/CLK; 1 of 1654 pins over
           fail port_skew/func/SS/core_clk: 0.1158 ns (at most 0.0625), u_merge.cmt_addr[12]_reg/CLK at 0.7061, mean 0.5903; 1 of 1127 port registers over
   PASS  drc          3 of 3 items passed, 5239 s
   FAIL  ir           0 of 2 items passed, 6023 s
           fail drop/VDD: 5.1789 % (at most 2), 36.3 mV at u_slice2 (195.264, 147.237)
           fail drop/VSS: 5.4831 % (at most 2), 38.4 mV at u_slice3 (271.296, 146.853)
   PASS  routing      6 of 6 items passed, 6105 s
   FAIL  macros       10 of 11 items passed, 6130 s
           fail lef/gab_drain: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF FAIL gab_tile (not signed off): 25 passed; failed: macros, ir, clocks, electrical; open: slack; not applicable: frozen, antenna, faults, record

This is the tile's first whole run to reach its verdict (6,130 s). Hold passes at every corner in both
modes (+7.1 ps), as do LVS, DRC, routing, the grid, crossings, exceptions, power (236.9 mW), the
bench, coverage, mutants and the gate-level runs; the figures are in ``runs/signoff.csv``. Slew now
passes everywhere, so the electrical check failed only on its stale pending row, now removed. The misses:

- setup -9.3 ps at SS on 5 endpoints, the input paths described above;
- the clock of the return merge's commit registers: ``cmt_addr[12]`` 115.8 ps after the port
  registers' mean at SS (99.2 TT, 90.2 FF) against 62.5 ps, and 61.2 ps of clock slew at TT against
  60 ps on ``cmt_addr[11]``, one leaf of the south band's tree;
- static IR drop of 5.18% on VDD (at slice 2) and 5.48% on VSS (at slice 3) against 2% at the top,
  measured here for the first time; the cause has not been analysed;
- the macros check compares the drain engine's final abstract with the early one that the layout
  was made with, and finds the obstructions of the 0.551 um strip apart. An early abstract that the
  final one matches exactly needs the same die-wide obstructions written into both, which is not
  done yet.

Flat timing across both levels, at SS and FF in both modes, gave setup -8.3 ps at SS (6 endpoints,
``scan_in[6]`` into the drain engine's bucket registers) and hold -5.5 ps at FF (``u_slice0/s_addr[2]_reg``
to ``u_merge.cmt_addr[2]_reg``, and -2.0 ps from slice 2), where the earlier run had -37.7 ps of hold on
the AXI4-Lite crossing; the crossing now holds. The scan shift simulation passed (24 of 24 chains,
11,720 flops, 805 s). The targets check passed the outline (435.5 x 272.2 um, 1.600:1), the
channels (10.368 um), the keep-out, SLVT (0.1% of 21,608 cells) and the latency bound (10 cycles),
and failed the IR drop, as above.

A trial of the ECO stage's new setup round on a copy of this run's routed database (commit 13e5807)
resized 37 cells and rerouted 54 nets in 3,708 s, and gave setup -0.3 ps at SS with hold +33.4 ps at
SS and +6.9 ps at FF.

15. Power grid, clock groups and hold at the ports
==================================================

15.1 Where the first tile lost its supply
-----------------------------------------

``flow/ir_split.py`` was run on the IR folder of the whole sign-off run of section 14.1 (the check's
own ``ir/NET.current.csv`` and ``NET.voltage.csv``, the resistances from its ``ir/NET.tcl``). It
follows the worst slice's worst node upstream by the path with the least sum of current times
resistance, which for feed points at the supply voltage is the node's real path, and sums the drop by
layer. The check uses 0.38 ohm a square on M6, 0.401 on M7, M8 and M9, and 8.2, 8.2 and 6.3 ohm a cut
on V6, V7 and V8. It feeds a hardened block's current, here its own run's power (54.2 mW a slice,
77.4 mA), into the centre of each of its supply pin shapes, 27 a rail on a slice. The split is given
in the following table, in mV.

=============================== ====================== ======================
Segment                         VDD, ``u_slice2``      VSS, ``u_slice3``
=============================== ====================== ======================
M9 from the feed point          6.10                   1.90
V8                              0.01                   0.02
M8                              3.37                   12.61
V7                              0.02                   0.01
M7                              4.62                   1.70
V6                              0.37                   0.53
M6 pin to its centre            21.29                  20.59
Not resolved (split via arrays) 0.48                   1.02
Check's figure                  36.25 (5.18%)          38.38 (5.48%)
=============================== ====================== ======================

The M7 straps crossed each slice's pins at 20 um intervals, and the nearest stood 10 um from the
slice's centre line, so the pin's own M6 (0.288 um wide) carried about 3.2 mA over those 10 um. The
pictures ``runs/gab_tile_ir_before_vdd.png`` and ``runs/gab_tile_ir_before_vss.png``
(``flow/ir_map.py``, limit 14 mV in red, above it magenta) show every slice over the limit.
The routed tile used no M7 track over the partitions (a count of the M7 wires of its DEF).

15.2 New grid
-------------

The grid of ``doc/spec.rst`` section 10 was designed from this split: a VDD and a VSS M7 feed strap
on each partition's centre line, the M8 pairs over the pin pairs, and a denser M9 with each bump
landing on every strap of its net under its pad. Widths and spacings were set within the deck's
rules (M7 at most 0.64 um wide, M8 and M9 at most 2 um, long M8 and M9 edges 1 um apart). Each grid
was judged on the tile's floorplan before placement, with OpenROAD's own solver given the check's
resistances, its bumps and the partitions' powers, in a scratch folder:

=============================== ============ ============ =========================================
Grid                            VDD          VSS          Note
=============================== ============ ============ =========================================
First tile                      5.16%        n/a          the check gave 5.18% on the routed tile
Feeds, M8 off the pin pairs     0.90%        1.51%        M8 offset misread (pdngen takes the strap
                                                          centre), M9 4 um wide
Feeds and M8 on the pin pairs   1.02%        0.89%        M9 4 um wide, M8 spacing 0.4 um, both
                                                          outside the deck's rules
Within the deck's rules         1.18%        1.29%        the committed grid
=============================== ============ ============ =========================================

On the committed grid the split at slice 2 (VDD, 8.03 mV) was 1.55 mV on M9, 1.38 on M8, 1.42 on
M7, 0.92 on V6, 1.54 on the M6 run to the centre and 1.1 not resolved.

15.3 Clock groups and hold at the ports
---------------------------------------

The clock tree stage now splits each band's ungated registers into groups of at most 96 clock pins
and 40 um a side and balances every branch in rounds (``doc/spec.rst`` section 11.1). At the ports,
hold goes first to each late endpoint's own data pin (``repair_port_hold_at_endpoints`` in
``flow/5_cts_top.tcl``), and general hold repair mends the rest. The tile was rebuilt from its grid
on the session-6 floorplan. The clock tree stage read the partitions' views of session 6; global
route and the later stages read them as written again with no load on their outputs
(section 15.4):

::

   make build/gab_tile/4_place.odb PNR_THREADS=8 -o build/gab_slice/views/gab_slice_fast.lib \
     -o build/gab_drain/views/gab_drain_fast.lib -o build/gab_tile/2_floorplan.odb
   make build/gab_tile/6_groute.odb ROUTE_THREADS=8 (the same -o flags)
   make build/gab_tile/6_final.gds ROUTE_THREADS=12 (the same -o flags, and -o build/gab_tile/5_cts.odb)

The clock tree as built and after each step is given in the following table (SS, the top's
registers, from the stage's own lines).

=============================== ============ ============ ==========================
Tree                            Insertion    Skew         Farthest from the mean
=============================== ============ ============ ==========================
Session 6, final, SS            590.3        141.3        n/a
Built, SS                       399.5        291.1        159.9
Balanced, SS (FF)               557.5        56.8 (28.7)  43.3 (14.5)
After timing repair, SS (FF)    556.8        63.1 (27.9)  44.3 (14.7)
=============================== ============ ============ ==========================

The balance took six rounds. A first version, which took the latest branch again in every round,
chased branches that had overshot it from 557 to 624 ps in twelve rounds, and its per-buffer delay,
read from the branch's arrival, was thrown off by the loads that the chains took off the trunks,
so north groups came out up to 97 ps late. The target now stays the latest branch before the
balance, and each chain's delay is read across the chain itself.

Timing through the stages is given in the following table (ps).

=============================== ============ ============ ============ ============
Step                            WNS          TNS          Hold SS      Hold FF
=============================== ============ ============ ============ ============
Placed, ideal clocks            +30.5        0.0          +10.8        n/a
Clock tree built                -17.0        -60.7        -86.0        -55.7
Setup repaired                  +11.6        0.0          -86.0        -55.7
Hold repaired, legalized        +10.9        0.0          +25.5        +19.9
Global route                    -21.2        -41.8        -30.8        -63.6
Repair round 1                  +2.4         0.0          +30.8        +10.0
Electrical repair               -5.3         -5.3         +25.3        +5.4
=============================== ============ ============ ============ ============

Port hold put 4,308 HB2 cells at 1,139 endpoints in four rounds, and general repair then 2,259
buffers (session 6: 5,452 buffers by general repair alone). Three runs failed on the way:

- With an HB4 (77 ps at SS) at each endpoint on a setup reserve of 40 ps, setup at the clock tree
  stage fell to -25.8 ps at ``u_xbar.drain_register[0].open_any_reg``. The pass now puts in an HB2,
  makes it an HB1 and takes it out again where the endpoint's setup falls below 5 ps.
- The second repair round at global route took setup from +2.4 to -66.6 ps, twice: its hold
  repair put an HB2 on the shared stem of ``acc1_valid`` driving ten loads (109.8 ps) and one behind
  the input buffer. Keeping the delay cells out of setup repair did not change it, and the port
  pass inside the incremental global route stopped with EST-0104. The tile now runs one round and
  leaves hold at FF to the ECO stage.
- Detailed routing refused the -66.6 ps database (its limit is -25 ps).

The stages took 373 s (grid), 676 s (placement), 307 s (clock tree) and 1,200 s (global route).

15.4 Partition views
--------------------

``flow/9_views.tcl`` now gives the final abstract the same die-wide obstructions as the early one,
and writes the timing models with no load on the outputs (``runs/flat_budget.rst`` section 3). The
drain engine's early and final abstracts came out the same, line for line (``make views-early-gab_drain``
and ``make views-gab_drain``, diffed). The slice's new fast view has its clock-to-output arcs 6.2 to
12.2 ps earlier, and every other arc unchanged (``flow/compare_views.py``).

15.5 Detailed route and ECO stage
---------------------------------

Detailed routing on twelve threads took about 40 minutes and went through 7,983, 2,366, 2,142, 146,
11 and 0 violations, with 200,932 vias. The ECO stage read the extracted wires and found no slew or
capacitance violator (worst slew 312.0 ps at SS, against 320 ps), setup -10.8 ps at SS and hold
+3.8 ps at SS and -10.2 ps at FF. Its setup round stopped twice with signal 11 inside
``repair_timing`` (once with the delay cells kept out of it, once without), after its buffering move
had failed on the driver ``_11814_/Y`` (RSZ-0075). The round now runs with ``-skip_buffering``, so it
resizes and removes only. On this database it resized 15 cells and rerouted 38 nets, and setup on the
extracted wires came to +10.2 ps at SS (hold -10.6 ps at FF). The hold round, which runs below 20 ps
at the tile, then added 157 cells and rerouted 313 nets, whose incremental detailed route went through 1,860,
177 and 0 violations. The stage took 3,539 s on twelve threads and ended with the following figures
on the extracted wires, from its own lines:

::

   ECO routing violations 0
   ECO after    slew violators SS    0  FF    0  capacitance SS    0  FF    0  worst slew SS  312.1 ps
   ECO after    setup SS    10.3  FF   174.3 ps  hold SS    42.5  FF    20.3 ps

The final stage (``8_final.tcl``) was started on this database at the end of the session and had not
finished, so there is no GDS, no sign-off run, no flat timing and no scan shift simulation of the
rebuild yet. Its setup and hold above are the ECO stage's own timing, not sign-off's, and its clock
skew and IR drop are those of the clock tree stage and of the grid trial.

15.6 Final stage and first sign-off of the rebuild
--------------------------------------------------

The final stage ran on the ECO stage's database of section 15.5 (23 December 2026, 1,057 s on twelve
threads) and gave, from its own lines:

::

   make build/gab_tile/6_final.gds ROUTE_THREADS=12 -o ... (every earlier stage given as old)
   FINAL antenna violations 0
   FINAL extracted WNS    10.3 ps  TNS       0.0 ps  hold SS    42.5 ps  FF    20.3 ps
   FINAL clock core_clk slow: insertion  573.4 ps  skew  72.1 ps over 1563 registers
   FINAL clock core_clk fast: insertion  351.8 ps  skew  68.0 ps over 1563 registers

The whole sign-off run (``signoff run signoff/gab_tile.toml --out build/signoff/full_gab_tile -j 8
--record``, 6,831 s on a loaded machine) ended with SIGNOFF FAIL. Three of the five failed checks
failed only because their pending rows had nothing left under them. The figures of the three items
that this rebuild set out to close were as follows.

=============================== ============================== ==============================
Item                            Last whole run (section 14.1)  This run
=============================== ============================== ==============================
Setup at SS, extracted          -9.3 ps                        +10.4 ps (``acc3_addr[0]``)
Hold at FF                      +7.1 ps                        +20.3 ps
Port registers from the mean    115.8 ps at SS                 43.2 / 46.7 / 48.1 ps (SS/TT/FF)
Clock pin slew at TT            61.2 ps                        53.9 ps
IR drop, VDD                    5.18% (36.3 mV)                1.17% (8.17 mV, ``u_slice3``)
IR drop, VSS                    5.48% (38.4 mV)                1.28% (8.97 mV, ``u_slice2``)
=============================== ============================== ==============================

The limits are 62.5 ps from the mean, 60 ps of slew and 2% of drop. Two checks failed on their own:

- ``drc``: seven V7 cuts of one via lay 8 nm below their M8 strap (V7.AUX.1, at (431.06, 120.54)).
  pdngen had split a VSS M7 strap beside the crossing M8 strap and left a one-row via, 16 nm tall,
  in the sliver where the lower segment's end overlaps M8. ``flow/pdn_vias.tcl`` now removes every
  via on the M7, M8 and M9 straps that does not lie inside a shape of its own net on both layers.
  On the tile's grid it found that one via and nothing on a second pass, and the bump map it writes
  stayed the same (a trial of the grid stage on the tile's floorplan, 454 s).
  ``flow/3_pdn_top.tcl`` calls it, and ``eco/gab_tile_partial_vias.tcl`` applies it to the routed
  tile. The deck ran on 247 of the die's 1,232 windows. The script looks at every via of the grid.
- ``macros``: the abstracts of both partitions differ from the ones that the tile was laid out with
  in the obstructions on M1 to M6 and the threshold implant layers. This tile's floorplan database
  dates from 22 December 16:46, before ``flow/9_views.tcl`` gave the final abstracts obstructions
  over the whole die (section 15.4). The session-7 rebuild started at the grid and kept that
  floorplan, and with it the partitions' earlier masters, whose obstructions begin 1.08 um inside
  each side edge. Only a new floorplan on the final abstracts clears this, which the release run
  builds.

The IR split of ``make ir-report`` on this run's current and voltage files gives the following
figures along the worst path of each rail from its nearest feed point, in mV (as in section 15.1).

=============================== ====================== ======================
Segment                         VDD at ``u_slice3``    VSS at ``u_slice2``
=============================== ====================== ======================
M9                              2.11                   1.68
V8 (M8 to M9)                   0.03                   0.09
M8                              1.59                   2.14
V7 (M7 to M8)                   0.04                   0.01
M7                              0.66                   1.19
V6 (M6 to M7)                   0.94                   0.86
M6 pin to its centre            1.57                   1.44
Not resolved (split via arrays) 1.23                   1.56
Check's figure                  8.17 (1.17%)           8.97 (1.28%)
=============================== ====================== ======================

The slices' M6 pins now carry 1.4 to 1.6 mV of drop, against 20.6 to 21.3 mV in the last whole run,
and the slices stand at 5.19 to 8.17 mV (VDD) and 5.58 to 8.97 mV (VSS), the drain engine at 1.50
and 1.38 mV. The maps are committed as ``gab_tile_ir_after_vdd.png`` and
``gab_tile_ir_after_vss.png`` in ``runs/``, drawn by ``flow/ir_map.py`` from this run's voltage files.

15.7 Flat timing of the first sign-off, and the partitions' input margin
------------------------------------------------------------------------

``make flat-timing FLAT_THREADS=2`` on the same databases (12 sessions, 765 to 781 s each for the tile's
four on a loaded machine) found hold met at both corners (+8.1 ps at FF, inside the drain engine, and
+14.4 ps from ``u_slice0`` into the return merge, which was -5.5 ps in session 6) and the shift mode
met. It failed on setup in the functional mode at SS (``build/flat/summary.txt``):

=================================================== =========== ===========
Path                                                Flat        Tile, views
=================================================== =========== ===========
``u_xbar.drain_register[2].open_any_reg`` to        -19.4 ps    +34.6 ps
``u_slice0/x_data[56]_reg`` (12 endpoints)
``scan_in[6]`` to the drain engine's bucket         -38.4 ps    +26.1 ps
registers (through ``u_drain/scan_in[2]``)
=================================================== =========== ===========

The views' column comes from the tile's final netlist and SPEF timed with the partitions' final views
in a session of its own (OpenSTA, SS). The difference, 54.0 and 64.5 ps, is again the views' input
checks: ``write_timing_model`` sets the partition's derates aside and gives each check as a scalar from
an ideal input edge (``runs/flat_budget.rst`` section 3.2). Two changes followed.

- The tile's clock tree, global route and ECO stages now time the checks at the partitions' inputs with
  60 ps more setup uncertainty (``PARTITION_SETUP_MARGIN_PS_gab_tile`` in ``flow/route.mk``, read by the
  tile's SDC from the environment, so that sign-off, the final stage and flat timing time without it).
  The uncertainty is set on the partitions' clock pins, where OpenSTA puts it in place of the clock's
  40 ps (checked in the same session: the slice 0 path then read 75 ps of uncertainty with a 35 ps
  margin).
- The drain engine's test budgets move to what the tile delivers: scan inputs -max 1,050 ps and -min
  100 ps, scan outputs 650 ps (``constraints/gab_drain.func.sdc``). The old minimum of 0 ps made the drain
  engine put 69.6 and 25.4 ps of hold buffers on ``scan_in[2]``, whose path inside took 164 ps in all
  at SS. The drain engine of the development build was made with the old budgets, and only the release
  run builds it with the new ones.

15.8 ECO stage with the partition margin, and the partial via
--------------------------------------------------------------

The ECO stage ran again on the detailed route of section 15.5 with the 60 ps margin at the partitions'
inputs (``make build/gab_tile/7_eco.odb -W flow/7_eco.tcl ROUTE_THREADS=8 -o ...``). Its first attempt
was stopped by the kernel's out-of-memory killer during the hold round's detailed route (18.1 GB,
beside the first sign-off run's rule deck and the release run), and it was started again alone. The
second took 5,620 s on eight threads and gave, from its own lines (setup counted with the margin):

::

   ECO before   setup SS   -70.8  FF   174.4 ps  hold SS     3.8  FF   -10.2 ps
   ECO cells added 0, resized 36, removed 0
   ECO nets rerouted 93
   ECO after    setup SS     3.1  FF   174.4 ps  hold SS     3.8  FF   -10.6 ps
   ECO cells added 156, resized 0, removed 0
   ECO nets rerouted 311
   ECO routing violations 0
   ECO after    slew violators SS    0  FF    0  capacitance SS    0  FF    0  worst slew SS  312.0 ps at place4480/Y
   ECO after    setup SS     3.0  FF   174.3 ps  hold SS    42.4  FF    20.1 ps

Setup with the margin thus went from -70.8 to +3.0 ps by resizing 36 cells, so every check at a
partition's input has at least 63 ps by the views. The hold round's detailed route went through 1,774,
159, 5 and 0 violations. ``eco/gab_tile_partial_vias.tcl`` then removed the grid's one partial via from
the ECO stage's database (``ECO removed 1 partial vias``), and the final stage wrote the GDS from it.
