.. -----------------------------------------------------------------------------
.. place_gab_tile.rst : first floorplan, grid and placement of the tile
.. -----------------------------------------------------------------------------

===========================
First placement of the tile
===========================

1. Run
======

The tile was floorplanned, given its grid and placed from ``build/gab_tile/1_synth_scan.v`` of the
first synthesis (7,981 cells, 1,654 scan flops, 5 clock gates, 4 slices and the drain engine as
black boxes) by the following command, with OpenROAD 26Q2 on 8 threads.

::

   make -f flow/pnr.mk place-gab_tile

Each partition appears as the abstract (``build/LEVEL/LEVEL.lef``) and slow-corner timing model
(``build/LEVEL/LEVEL_ss.lib``) that its own placement run wrote. Floorplan took 15 s, the grid
288 s and placement 10 min. Timing is that of the SS corner with ideal clocks.

2. Floorplan
============

The outline follows from the partitions, which the script finds in the netlist and measures from
their abstracts, as given in the following table.

=================================== =============================================================
Item                                Value
=================================== =============================================================
Die                                 435.456 x 272.160 um (1.60:1), core inset by 1.08 um
Partition row                       slices 0 to 3 (65.664 um wide), then the drain engine (110.592
                                    um), from x = 10.368 um, all at y = 77.760 um, orientation R0
Channels and side margins           10.368 um (6 x 1.728 um)
North band                          54.54 um, port registers, arbiters, crossbar, drain requests
South band                          77.76 um, return merge, commit registers, AXI4-Lite slave
Keep-out                            132.652 to 157.652 um by 237.160 to 262.160 um
=================================== =============================================================

The width is two margins, four slices, the drain engine and four channels. The height gives the
outline its aspect ratio of 1.6. Partition origins lie on multiples of 1.728 um in x and 8.64 um in
y, the least common multiples of the site, row and track pitches, so that the partitions' rows and
tracks continue those of the top. The north band is kept at its planned 55 um or less, because the
grant paths cross it, and the rest of the height goes to the south band.

The keep-out is centred at W/3 (145.152 um) with its top edge 10 um below the north edge. It is a
hard placement blockage with obstructions on M1 to M4, and the rows are cut around it with a halo of
one row, so that neither taps nor rails land inside. The M5 and M6 straps of the bands cross it.

The accumulate ports sit at the north centre in quadrant order (acc0 from x = 162.4 um to acc3 at
274.3 um) on M5. The drain ports face the drain engine's own drain pins on M6, in the same order,
the AXI4-Lite ports lie on the south edge below the drain engine, and clocks, resets and scan on
the west edge beside the partition row, on M4.

3. Grid
=======

The bands and channels have M1 and M2 rails and M5 and M6 straps at the partitions' pitches. An
M8 and M9 mesh (1.6 um straps, 2.4 um apart, in pairs every 20 um) covers the die, and its M9
straps are the tile's supply pins. The partitions' M6 supply pins are reached by vias from M7
straps (0.544 um, pairs every 20 um), which also join the band straps to M8. pdngen connects a strap
layer only to the crossing layer above it, and M6 and M8 both run east to west, so a stack from M8
straight to M6 made every band between M8 straps a channel that it could not repair:

::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (429.1920, 72.3210) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The M7 straps take about 5% of the M7 tracks over the partitions. Vias stand 78 nm apart on V6 and
V7 and 114 nm on V8.

The bump map is a grid of sites 40 um apart across the die and 20 um apart along each column, on
every second pair of M9 straps. Sites alternate VDD and VSS along each column and between
neighbouring columns, which gives 72 VDD and 71 VSS bumps. Each bump feeds its own strap at three
points 6 um apart, the width of a 16 um pad. ``flow/3_pdn.tcl`` writes the map as a ``[power]``
table of ``sources`` in ``build/gab_tile/power_sources.toml``, and ``flow/check_floorplan.py`` checks
that every point lies on an M9 strap of its net.

4. Diagnosis and fixes
======================

The first placement of the tile, on earlier netlists of all three levels, used timing models of the
partitions written in their placement sessions. Their clock tree arcs held the delay of the
unbuffered clock nets and clock gates behind the clock port's driving cell (1,833 to 3,773 ps in the
drain engine), and the top reported

::

   PLACE global placement       WNS  -1914.7 ps  TNS  -961424.6 ps  hold  -1664.4 ps

The models are now written in a fresh session without port drivers, with no wire on clock nets and
no delay through clock gates, so that a partition's clock network is ideal, as the top's is until
the tree is built. Their clock tree arcs are then 0 ps.

The next run placed the tile with routability-driven global placement. Its congestion estimate
found the same share of overflowed tiles in every round, because the abstracts block M1 to M6 over
44% of the die:

::

   [INFO GPL-0042] Number of overflowed tiles: 136094 (37.39%)
   [INFO GPL-0042] Number of overflowed tiles: 137361 (37.74%)

After 1,830 iterations in 15 minutes the overflow still swung between 0.35 and 0.70, and the run was
stopped. The top is now placed by timing and wire length alone, at a target density of 0.6, which
keeps its cells next to the pins and partitions that they serve. That run's north band was 63.18 um,
since the partition row was rounded down onto the 8.64 um grid. It is now rounded up, which gives
54.54 um.

The run with timing alone left slew violations on the nets that the scan chains add, from the scan
ports on the west edge to flops up to 300 um away, because electrical repair ran before the
stitch:

::

   scan_in_3_buffer/A                    320.00 1152.65 -832.65 (VIOLATED)

Electrical repair now runs again after the stitch. The two runs are compared in the following table.

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
WNS at global placement         -56.0 ps       -56.0 ps
WNS legalized                   -41.8 ps       -41.8 ps
WNS placed                      4.7 ps         7.5 ps
TNS placed                      0.0 ps         0.0 ps
Hold placed (SS, ideal clocks)  10.7 ps        10.7 ps
Slew violations left            10             2
Capacitance violations left     1              0
Utilization after placement     46.1 %         46.1 %
=============================== ============== ==============

The two slews left (349 and 345 ps against 320) lie on buffers that timing repair sized after the
last electrical repair. The top's own cells number 9,914 after placement, 0.1% of them SLVT.

5. Worst paths
==============

The worst path of each group that the specification's review named is given in the following
table, with the partitions timed by their models.

=============================== ======== ====================================================
Group                           Slack ps Path
=============================== ======== ====================================================
Drain engine scan output        7.5      ``u_drain/scan_out[0]`` to ``scan_out[4]``
Drain engine scan input         22.9     ``scan_in[5]`` to ``u_drain/scan_in[1]``
Accumulate ready output         63.9     drain request register 0 to ``acc1_ready``
AXI4-Lite ready output          78.0     ``s_axi_awvalid`` to ``s_axi_arready``
Accumulate address to arbiter   119.3    ``acc1_addr[3]`` to drain request register 3
Grant to slice data             289.7    drain request register 1 to ``u_slice3/in_data``
Grant to slice read address     348.9    drain request register 0 to ``u_slice0/in_addr``
Flit outputs                    369.9    ``u_drain/drn_header[8]`` to ``drn_header[8]``
=============================== ======== ====================================================

The worst paths are the drain engine's scan ports. Its scan pins sit on its north edge, about 330 um
from the tile's scan ports on the west edge, and the functional constraints give those ports 625 ps,
so the buffered wire across the north band takes 312 ps after the 268 ps inside the drain engine. The
accumulate ready uses 496 ps of the 560 ps that its 650 ps output budget leaves. The grant path to
the farthest slice (slice 0) uses 861 ps of 1,210 ps, including the slice's own 290 ps to its
farthest register file by its model, which is what the review estimated (880 ps). The slice's
operation budget of 900 ps gives the top about 330 ps more than it used here (571 ps).

6. Not checked
==============

Clocks are ideal in the tile and inside the partitions' models, and the models hold the slow corner
only. The partitions are placed abstracts, and routed abstracts and three-corner models follow once
the partitions are routed: the top's timing then changes by their clock latency and wires. Routing
congestion in the north band, where the crossbar spreads four 256-bit buses over the four slices,
is not judged at placement. ``signoff run signoff/gab_tile.toml --early`` passed on
``build/gab_tile/4_place.odb`` (lock, placement, constrained, exceptions, sdc), without Liberty for
the partitions, so paths into them were not judged there, and ``flow/check_floorplan.py`` passed on
it, including the keep-out and the bump map.
