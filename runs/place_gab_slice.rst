.. -----------------------------------------------------------------------------
.. place_gab_slice.rst : first floorplan and placement of the slice
.. -----------------------------------------------------------------------------

============================
First placement of the slice
============================

1. Run
======

The slice was floorplanned, given its grid and placed from ``build/gab_slice/1_synth_scan.v`` of
the first synthesis (20,652 cells, 1,315 scan flops, 4 clock gates, 8 register files) by the
following command, with OpenROAD 26Q2 on 8 threads.

::

   make -f flow/pnr.mk place-gab_slice

Floorplan took 15 s, the grid 17 s and placement 4 min. Timing is that of the SS corner with ideal
clocks, the functional constraints (40 ps setup uncertainty, 5% derate, 10% on the register files),
and wires estimated from placement. Scan chains were stitched by ``flow/scan_stitch.tcl`` after
global placement.

2. Outline
==========

The plan sized the slice at about 61 x 140 um from 0.08 um2 a logic cell and 0.36 um2 a scan flop.
The height is set by the four stacked register files (4 x 33.60 um and three gaps of 1.08 um, in a
core of 510 rows) and the two margins of 1.08 um that hold the pins and the halo at each end, which
answers the review's finding that four stacked memories left no room. The width follows from the
area at 54%, as given in the following table.

========================================= ============ ============
Item                                      First guess  Synthesized
========================================= ============ ============
Logic cells (19,337) in um2               1,547.0      1,976.4
Scan flops (1,315) in um2                 473.4        479.3
Taps and end caps (1,276) in um2          37.2         37.2
Register files (8) in um2                 2,247.2      2,247.2
Core area at 54% in um2                   7,971.9      8,778.0
Core width at a height of 137.70 um       57.89        63.75
========================================= ============ ============

The synthesized logic cell averages 0.102 um2, 28% above the first guess. The die is 65.664 um wide
(38 x 1.728 um, so that the slices' origins at the top stay on the common grid of the site, row and
track pitches) by 139.860 um, and the core 63.504 x 137.700 um.

3. Diagnosis and fix
====================

The first run of the same netlist kept the planned width of 60.480 um (with repair kept to LVT and
RVT), and the floorplan reported

::

   FLOORPLAN utilization  59.0 %
   FLOORPLAN core width for 54 % at this height: 63.75 um

which misses the specification's starting utilization by five points. The die was widened to
65.664 um, and the floorplan then reported 54.2%. The figures before and after are given in the
following table.

=============================== ============ ============
Figure                          60.480 um    65.664 um
=============================== ============ ============
Starting utilization            59.0 %       54.2 %
Utilization after placement     59.1 %       54.4 %
WNS at global placement         -57.8 ps     -70.9 ps
WNS placed                      20.0 ps      21.7 ps
TNS placed                      0.0 ps       0.0 ps
Hold placed (SS, ideal clocks)  32.6 ps      35.0 ps
SLVT share placed               0.0 %        0.2 %
=============================== ============ ============

Timing repair after legalization resized 56 cells (46 of them by threshold voltage) and added 2
buffers.

4. Worst paths
==============

The worst path of each group is given in the following table, from
``build/gab_slice/reports/4_place_placed_paths.rpt``.

=============================== ======== ====================================================
Group                           Slack ps Path
=============================== ======== ====================================================
Grant to read address (stage G) 21.7     ``in_addr[4]`` to ``raddr_in`` of bank 1, row 3
Grant to read enable (stage G)  38.0     ``in_valid`` to ``ren_in`` of bank 1, row 3
Stage A to memory write         84.9     lane 4 ``a_big_significand`` to ``wdata_in``
Stage X from memory read        137.0    ``rdata_out`` to lane 0 ``a_small_addend``
Ready output                    374.2    ``ready_reg`` to ``ready``
=============================== ======== ====================================================

The input paths carry the operation budget of 900 ps, so 310 ps remain inside the slice for the bank
decode and a buffer tree to eight memories spread over 137 um, against 200 ps in the budget's
estimate. The farthest memory (bank 1, row 3, at the south-east corner) sets the worst slack. Stage X
(memory read, operand select and alignment) and stage A (add, normalize, round and the memory's write
setup) close with 137 and 85 ps, and the slice's ready leaves a register.

5. Not checked
==============

Clocks are ideal, so the memories' hold at their pins and the clock tree are not judged here. The
abstract and timing model written for the top (``gab_slice.lef``, ``gab_slice_ss.lib``) hold the slow
corner only, with an ideal clock network. ``signoff run signoff/gab_slice.toml --early`` passed on
``build/gab_slice/4_place.odb`` (lock, placement, constrained, exceptions, sdc), and
``flow/check_floorplan.py`` passed on it.
