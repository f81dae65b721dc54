.. -----------------------------------------------------------------------------
.. place_gab_drain.rst : first floorplan and placement of the drain engine
.. -----------------------------------------------------------------------------

===================================
First placement of the drain engine
===================================

1. Run
======

The drain engine was floorplanned, given its grid and placed from ``build/gab_drain/1_synth_scan.v``
of the first synthesis (31,921 cells, 4,806 scan flops, 131 clock gates, 2 staging memories) by the
following command, with OpenROAD 26Q2 on 8 threads.

::

   make -f flow/pnr.mk place-gab_drain

Floorplan took 17 s, the grid 46 s and placement 21 min, of which timing repair took 10 min.
Timing is that of the SS corner with ideal clocks and wires estimated from placement.

2. Outline
==========

The drain engine has the slice's height, so that the partitions form one row at the top. The plan's
80 um width assumed 18,000 cells, and synthesis gave 31,921. The width at 52% follows in the
following table.

========================================= ============ ============
Item                                      First guess  Synthesized
========================================= ============ ============
Logic cells (27,115) in um2               2,169.2      2,833.8
Scan flops (4,806) in um2                 1,730.2      1,751.8
Taps and end caps (1,690) in um2          49.3         49.3
Staging memories (2) in um2               3,112.2      3,112.2
Core area at 52% in um2                   13,578.6     14,898.3
Core width at a height of 137.70 um       98.61        108.19
========================================= ============ ============

The die is 110.592 um wide (64 x 1.728 um) by 139.860 um, for a starting utilization of 51.9%. Both
staging memories are stacked at the south-east corner with their pins facing west, next to the
return bus from the south edge, and the flit outputs leave on M6 across them to the east edge.

3. Diagnosis and fix
====================

Timing repair was first run over every violating endpoint (``repair_timing -repair_tns 100``) on an
earlier netlist of the drain engine (37,231 cells). Its progress table stayed at its first line for
9 minutes:

::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -253.669 | -4322.3 | -247388.3 | 1482 | u_scoreboard.remaining\[30\]_reg/D

The run was stopped. Repair now works on the worst quarter of the violating endpoints
(``-repair_tns 25``), which finished that netlist in 17 minutes at -28.3 ps.

On the synthesized netlist, repair at first kept to LVT and RVT, because synthesis had spent the SLVT
allowance. It reached -107.7 ps, with 2,618 cells swapped from RVT to LVT. The run's report step then
stopped on a garbled command, because the script was edited while the run read it, so that run left
no database. Synthesis has since brought the SLVT share to zero, and repair now may use SLVT, with the
flow failing above the specification's 32%. The figures of the two runs are given in the following
table.

=============================== ============== ==============
Figure                          LVT and RVT    SLVT allowed
=============================== ============== ==============
WNS at global placement         -354.6 ps      -246.8 ps
WNS legalized                   -370.5 ps      -260.6 ps
WNS placed                      -107.7 ps      22.3 ps
TNS placed                      -41,784.5 ps   0.0 ps
Hold placed (SS, ideal clocks)  16.3 ps        9.9 ps
SLVT share placed               0.0 %          5.6 %
Utilization after placement     not written    53.7 %
=============================== ============== ==============

Repair with SLVT resized 2,269 cells (1,974 by threshold voltage), added 119 buffers and cloned 26
cells, for 0.3% of area.

4. Worst paths
==============

At legalization the worst path ran from the register bus's address register through the bucket
select and the load multiplexer of a bucket's remaining count, then down its borrow chain, to the
overrun flag:

::

   u_regs.request_addr[3]_reg/QN -> u_scoreboard.overrun[14]_reg/D   -370.5 ps (legalized, LVT and RVT)

The borrow of the remaining count ripples bit by bit through 16 bits after a select whose fanout
spans all 64 buckets, and the overrun flag waits for the count's sign. Synthesis timed this path
with 151 ps to spare without wires. Repair with SLVT closes it at 22.3 ps, the worst slack left in
the drain engine. A parallel borrow (a zero detect over the upper bits) or a register on the bucket
select would take it off the critical list. The worst path of each interface is given in the
following table.

=============================== ======== ====================================================
Group                           Slack ps Path
=============================== ======== ====================================================
Register bus to bucket count    22.3     ``request_addr[7]`` to ``remaining[845]``
Scan output                     78.4     bucket register to ``scan_out[0]``
Staging read enable             294.3    ``slot_pop_pointer`` to ``ce_in``
Flit outputs                    353.6    ``drn_header[8]`` register to its port
Drain ready input               372.8    ``drn_ready`` to ``take_bank``
=============================== ======== ====================================================

5. Not checked
==============

Clocks are ideal. The staging memories' hold at their pins, the clock tree and routing congestion at
the memories' 515 pins are not judged here. The abstract and timing model written for the top hold
the slow corner only, with an ideal clock network. ``signoff run signoff/gab_drain.toml --early``
passed on ``build/gab_drain/4_place.odb`` (lock, placement, constrained, exceptions, sdc), and
``flow/check_floorplan.py`` passed on it.
