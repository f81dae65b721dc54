.. -----------------------------------------------------------------------------
.. integration.rst : integration notes for the chip team
.. -----------------------------------------------------------------------------

===============================
Mordenite-GAB integration notes
===============================

1. Design
=========

Mordenite-GAB (``gab_tile``) is a gradient accumulation buffer tile in ASAP7 at 800 MHz. The
accelerator places 32 of them, one per matrix-array cluster. Four 256-bit accumulate ports enter on
the north edge, the drain port to the reduce-scatter engine leaves on the east edge, and the AXI4-Lite
slave sits on the south edge. The tile contains two hardened partition types, ``gab_slice`` placed
four times (``u_slice0`` to ``u_slice3``) and ``gab_drain`` placed once (``u_drain``). The ports and
their protocols are specified in Mordenite-GAB interface, and the design in Mordenite-GAB gradient
accumulation buffer.

This document describes release 1.0, the commit tagged ``v1.0``. Its figures come from the release
run at commit b0219f7 (``runs/release.rst`` sections 2.17, 2.18 and 3), where every level gave
SIGNOFF PASS, also with ``signoff run --release``, and every own check of the project passed. One
item is open: the partition budget set does not hold on the tile's side in every placement
(section 6.3 and section 9). Figures that name the development build are marked so and are not
those of the release run. Every timing figure in this document rests on the memories' typical-only
Liberty views and is an estimate (section 8).

2. Outline, keep-out and layers
===============================

2.1 Outline
-----------

The outlines and the partition placements are given in the following table, read from the tile's
floorplan database of the layout after the design repairs (``runs/repair_layout.rst`` section 2). The partitions are placed in orientation N, and
the core of every level is inset 1.08 um from its die.

============ ============= =================== ==================================
Instance     Cell          Size (um)           Origin in the tile (um)
============ ============= =================== ==================================
tile         ``gab_tile``  451.008 x 281.880   n/a, outline ratio 1.600:1
``u_slice0`` ``gab_slice`` 65.664 x 139.860    (10.368, 95.040)
``u_slice1`` ``gab_slice`` 65.664 x 139.860    (86.400, 95.040)
``u_slice2`` ``gab_slice`` 65.664 x 139.860    (162.432, 95.040)
``u_slice3`` ``gab_slice`` 65.664 x 139.860    (238.464, 95.040)
``u_drain``  ``gab_drain`` 126.144 x 139.860   (314.496, 95.040)
============ ============= =================== ==================================

The channels between partitions and the side margins are 10.368 um wide and hold no rows, so they
carry wires only. The north band above the partition row is 46.98 um high and the south band below it
95.04 um.

2.2 Keep-out
------------

The cluster's thermal sensor and process monitor take a keep-out of 25 x 25 um, from x = 132.652 to
157.652 um and y = 237.160 to 262.160 um in tile coordinates. It is centred at a third of the width
with its top edge 10 um below the north edge. Inside it the tile has a hard placement blockage and
obstructions on M1 to M4, and it crosses the keep-out on M5 to M7 only. The targets check of the
release run found no cell and no M1 to M4 shape of the tile's routed nets in it, so M1 to M4 inside
the keep-out are left for the sensor and the monitor.

2.3 Layers
----------

The use of each routing layer is given in the following table. The tile's signal wire lengths count
its own nets only, summed from the routed segments of the release run's
``build/gab_tile/6_final.def`` (378,515 um in all, the figure of its sign-off run).

===== ========== ========================================== ==========================================
Layer Direction  Tile                                       Partitions
===== ========== ========================================== ==========================================
M1    vertical   rails                                      rails, cells
M2    horizontal rails, signals (70,107 um)                 rails, signals
M3    vertical   signals (58,355 um)                        signals
M4    horizontal signals (125,204 um), west pins            signals, memory supply pins
M5    vertical   straps, signals (46,370 um), north and     straps, memory grid, signals, north and
                 south pins                                 south pins
M6    horizontal straps, signals (75,281 um), east pins     straps as supply pins, signals, drain
                                                            engine's east pins
M7    vertical   straps, signals over partitions            not used
                 (3,199 um)
M8    horizontal supply mesh over the whole die             not used
M9    vertical   supply mesh over the whole die, supply     not used
                 pins, bump sites
Pad   horizontal not used                                   not used
===== ========== ========================================== ==========================================

The partitions route signals on M2 to M6, and their abstracts obstruct M1 to M6 over their area. The
top routes signals on M2 to M7 and over the partitions on M7 only. M8 and M9 carry the tile's supply
mesh over the whole die at a pitch of 20 um and nothing else. Only the Pad layer is left free above
the tile. The tile's abstract (``build/handoff/gab_tile/gab_tile.lef``) obstructs M1 to M9 over
the whole die and carries its supply pins on M9 (``runs/handoff.rst`` section 2).

3. Pin order
============

The tables of this section are generated by ``make pin-tables`` (``flow/pin_table.py``) from the final
DEF of each level. Every table also has a CSV with the exact position of each pin beside it in
``doc/``. Pins on the north and south edges stand on vertical layers and are measured from the west
edge. Pins on the east and west edges stand on horizontal layers and are measured from the south edge.

3.1 Tile
--------

.. include:: pins_gab_tile.rst

3.2 Accumulation slice
----------------------

.. include:: pins_gab_slice.rst

3.3 Drain engine
----------------

.. include:: pins_gab_drain.rst

4. Clocks
=========

4.1 Clock ports
---------------

The clocks of the functional mode are given in the following table, as defined in the tile's
functional constraints (``constraints/gab_tile.func.sdc``).

============ ========== ============= ========================================================
Clock        Period     Rise, fall    Domain
============ ========== ============= ========================================================
``core_clk`` 1,250 ps   0 ps, 625 ps  everything but the AXI4-Lite slave, both partitions
``axi_clk``  2,500 ps   0 ps, 1250 ps AXI4-Lite slave and the AXI side of the register bridge
============ ========== ============= ========================================================

``axi_clk`` must be divided by two from the source of ``core_clk`` and be in phase with it, so that
every second rising edge of ``core_clk`` is a rising edge of ``axi_clk``. The rising edges of
``axi_clk`` and ``core_clk`` must reach their ports within 10 ps of each other, either way. The two
clocks are timed as one synchronous pair, with no clock groups and no synchronizers between them, and
the tile has no asynchronous input. Setup uncertainty is 40 ps and hold uncertainty 10 ps on both
clocks. In the scan shift mode both clock ports carry the same 100 MHz shift clock (10,000 ps).

4.2 Insertion delay and skew
----------------------------

The clock arrivals at the tile's registers are given in the following table, from the clocks check of
the release run's sign-off of the tile (``runs/release.rst`` section 2.17). The mean is taken over
every register of the domain at the top level, and the range of all registers is that of flat timing
on the same databases (``build/flat/summary.txt``). The port registers are those on paths to and from
the tile's ports (1,127 of ``core_clk``, 90 of ``axi_clk``), and the limit on their distance from the
mean is 5% of the period.

============ ====== ============ ================ ========================== ==========
Clock        Corner Mean (ps)    All registers    Worst port register from   Limit (ps)
                                 (ps)             the mean (ps)
============ ====== ============ ================ ========================== ==========
``core_clk`` SS     562.7        510.2 to 606.1   52.5 (0 over)              62.5
``core_clk`` TT     424.0        n/a              42.3 (0 over)              62.5
``core_clk`` FF     344.3        307.6 to 388.4   36.7 (0 over)              62.5
``axi_clk``  SS     487.9        445.7 to 493.6   40.7                       125
``axi_clk``  FF     308.1        281.3 to 311.6   25.5                       125
============ ====== ============ ================ ========================== ==========

The farthest ``core_clk`` port register is ``u_xbar.port_register[0].data[180]_reg`` at every corner,
early of the mean, and the farthest ``axi_clk`` one ``u_axi_slave.req_wdata[1]_reg``. The worst clock
pin slew at TT is 42.0 ps (``u_merge.ret_data[245]_reg``, limit 60 ps). Inside the tile the
``axi_clk`` registers are clocked 74.8 ps before the ``core_clk`` registers at SS and 36.2 ps before
them at FF, and the crossing between the domains is timed with those arrivals.

The registers inside the partitions are clocked as given in the following table, from the release
run's flat timing across both levels (``make flat-timing``, ``build/flat/summary.txt``).

============ ====================== ======================
Instance     Mean at SS (ps)        Mean at FF (ps)
============ ====================== ======================
``u_slice0`` 530.2                  310.3
``u_slice1`` 534.2                  318.2
``u_slice2`` 550.9                  334.0
``u_slice3`` 553.9                  341.8
``u_drain``  545.6                  350.1
============ ====================== ======================

The return merge's registers, which capture the slices' outputs, are clocked about 100 ps after the
slices' launching registers at FF in flat timing (hold skew 88.7 to 105.1 ps on the paths out of the
slices); flat hold passes there, with 14.8 ps at FF at the least (section 6.3).

5. Resets
=========

5.1 Reset ports
---------------

Both resets are active low and synchronous to their own clocks, because the ASAP7 scan flop has no
reset pin. The tile has no reset synchronizer. Each reset is registered once at the top
(``gab_reset_reg``, one flop for each domain) and once more inside each partition, so the chip must
drive both edges of each reset synchronously to its clock, within the port budget of section 6.1.
The clocks must run while a reset is low.

============== ============ ===============================================================
Port           Clock        Least low time
============== ============ ===============================================================
``core_rst_n`` ``core_clk`` one ``core_clk`` cycle
``axi_rst_n``  ``axi_clk``  one ``axi_clk`` cycle, sampled at a rising edge of ``axi_clk``
============== ============ ===============================================================

5.2 Power-up
------------

After power-up both resets must be low together for at least two ``axi_clk`` cycles. The accumulate
ports accept a beat 131 ``core_clk`` cycles after the first edge that samples ``core_rst_n`` high at
the earliest, once every slice has cleared its memory.

5.3 Core reset alone
--------------------

``core_rst_n`` can be asserted alone while the AXI domain runs. It clears every stored sum, the
bucket registers, the staging buffer and the drain requests. Let F be the first ``core_clk`` edge
that samples it low and R the first that samples it high again. The behaviour at the ports is given
in the following table (Mordenite-GAB interface, section 5.8).

============ ======================================= ==============================================
Port         During the reset                        After the reset
============ ======================================= ==============================================
Accumulate   ready low from cycle F + 1, a beat      first transfer at edge R + 131 at the earliest
             taken at edge F is discarded
Drain        flits at edges F + 1 and F + 2 are      ``drn_valid`` stays low until a bucket enabled
             valid, ``drn_valid`` low from F + 3     after the reset drains
AXI4-Lite    readys low from the cycle after the     first transfer at R + 6 or R + 7
             first AXI edge at or after F + 2,
             open accesses answered with SLVERR
============ ======================================= ==============================================

5.4 AXI reset alone
-------------------

``axi_rst_n`` can be asserted alone while the core runs. It returns the AXI4-Lite slave and the AXI
side of the bridge to idle and drops any response they owe. The bucket registers, the accumulate
ports and the drain port are not affected. A request already handed to the core side is performed
and its response is discarded. The slave's readys and response valids are low from the cycle after
the first AXI edge that samples the reset low, and the first transfer is at the AXI edge after the
first one that samples it high (Mordenite-GAB interface, section 5.9).

6. Timing budgets
=================

6.1 Tile ports
--------------

Each port budget is the part of the period that the logic outside the tile may take. It is counted
from the mean clock arrival at the tile's registers of section 4.2, not from the clock port, so the
chip's registers that face the tile should be clocked at that arrival (562.7 ps after the
``core_clk`` port edge at SS, 344.3 ps at FF). Any difference between their clock and the tile's
mean adds to or takes from the budget. The budgets of the tile's constraints
(``constraints/gab_tile.func.sdc`` and ``gab_tile.shift.sdc``) are given in the following table.
Every minimum delay is 0 ps.

=================================== ============ =========== ============ ==========================
Ports                               Clock        Outside max Share of the Direction
                                                 (ps)        period
=================================== ============ =========== ============ ==========================
``acc*_valid``, ``acc*_addr``,      ``core_clk`` 650         52%          in
``acc*_data``
``acc*_ready``                      ``core_clk`` 650         52%          out
``drn_ready``                       ``core_clk`` 500         40%          in
``drn_valid``, ``drn_header``,      ``core_clk`` 500         40%          out
``drn_data``
every ``s_axi_*`` port              ``axi_clk``  1,100       44%          in and out
``core_rst_n``, ``scan_en``,        ``core_clk`` 625         50%          in
``scan_in`` other than bit 3
``scan_out`` other than bit 3       ``core_clk`` 625         50%          out
``axi_rst_n``, ``scan_in[3]``       ``axi_clk``  625         25%          in
``scan_out[3]``                     ``axi_clk``  625         25%          out
every port in the shift mode        shift clock  2,500       25%          in and out
=================================== ============ =========== ============ ==========================

The constraints assume a BUFx4_ASAP7_75t_R driving each input, 10 fF on each ``acc*_ready`` and 5 fF
on every other output. They take the mean arrival from ``at_mean_arrival`` of the installed sign-off
command's ``sdc.tcl``. After the clock tree it gives each delay a reference pin at one of the clock's
registers, chosen at each corner (``u_xbar.port_register[2].data[74]_reg/CLK`` at SS and
``u_core_reset.reset_n_reg/CLK`` at FF for ``core_clk``, ``u_axi_slave.req_addr[3]_reg/CLK`` for
``axi_clk``, in the release run's sign-off of the tile). The standalone constraints of the hand-off
give these arrivals as numbers (section 8). A chip flow without that command needs the same reference.

6.2 Partition ports
-------------------

One budget set serves each partition type in every placement. It is derived from the tile's paths to
the farthest slice placement, counted from the mean clock arrival at the partition's registers, out of
1,210 ps (the period less the setup uncertainty). The budgets of the slice's functional constraints
(``constraints/gab_slice.func.sdc``) are given in the following table.

====================================== ========= ======== ======== =================
Ports                                  Direction Max (ps) Min (ps) Share of 1,250 ps
====================================== ========= ======== ======== =================
``in_valid``, ``in_op``, ``in_addr``   in        780      50       62.4%
``in_data``                            in        980      50       78.4%
``ready``, ``ret_*``, ``cmt_*``        out       600      0        48%
``rst_n``                              in        625      0        50%
``scan_en``, ``scan_in``               in        940      0        75.2%
``scan_out``                           out       960      0        76.8%
====================================== ========= ======== ======== =================

The budgets of the drain engine's functional constraints (``constraints/gab_drain.func.sdc``) are
given in the following table.

=========================================== ========= ======== ======== =================
Ports                                       Direction Max (ps) Min (ps) Share of 1,250 ps
=========================================== ========= ======== ======== =================
``drq*_ready``                              in        600      0        48%
``drq*_valid``, ``drq*_addr``               out       600      0        48%
``ret_*``, ``cmt*_valid``, ``cmt*_addr``    in        600      0        48%
``reg_req``, ``reg_write``, ``reg_addr``    in        600      0        48%
``reg_wdata``, ``reg_wstrb``                in        600      0        48%
``reg_ack``, ``reg_err``, ``reg_rdata``     out       600      0        48%
``drn_ready``                               in        580      -50      46.4%
``drn_valid``, ``drn_header``, ``drn_data`` out       600      0        48%
``rst_n``                                   in        625      0        50%
``scan_en``, ``scan_in``                    in        1,050    100      84%
``scan_out``                                out       1,000    0        80%
=========================================== ========= ======== ======== =================

In the shift mode every partition port has 3,000 ps of the 10,000 ps period, the slice's
operation inputs keep their minimum of 50 ps, the drain engine's scan inputs keep their
minimum of 100 ps and its ``drn_ready`` its minimum of -50 ps, since the tile's wires to them are the same in both modes. Both partitions
close against these budgets in the second release run's sign-off (SIGNOFF PASS, setup +20.74 ps and
hold +7.35 ps for the slice, +17.78 ps and +13.19 ps for the drain engine, ``runs/release_2.rst``
section 2.3). Release 1.0's partitions closed against the budgets before the moves (``in_data``
950 ps, ``drn_*`` 560 ps with a minimum of 0 ps; setup +53.87 ps and hold +6.40 ps for the slice,
+11.19 ps and +4.27 ps for the drain engine, ``runs/release.rst`` section 2.17).

6.3 Margins in each slice placement
-----------------------------------

The budgets were derived for the farthest placement, and the release run's flat timing of both
levels shows the margin that each placement leaves on the paths across its boundary. The worst slack
of those paths is given in the following table, from ``make flat-timing`` (``build/flat/summary.txt``,
``runs/release.rst`` section 2.17), in the functional mode. Paths into a slice start at the
crossbar's port and drain request registers, and paths out of it end at the return merge. Paths into
and out of the drain engine start and end at the top's registers.

============ ============ ============ ============ ============ ============ ============
Instance     Into, setup  Into, hold   Into, hold   Out, setup   Out, hold    Out, hold
             SS (ps)      SS (ps)      FF (ps)      SS (ps)      SS (ps)      FF (ps)
============ ============ ============ ============ ============ ============ ============
``u_slice0`` 88.0         200.5        114.3        456.4        109.8        21.5
``u_slice1`` 172.4        173.2        72.3         454.0        116.0        19.2
``u_slice2`` 278.9        92.8         31.5         456.7        87.5         14.8
``u_slice3`` 201.3        89.0         14.9         542.4        76.0         15.4
``u_drain``  455.7        128.4        53.6         469.9        77.4         15.3
============ ============ ============ ============ ============ ============ ============

Every path across a boundary passes, and slice 0, the farthest placement, has the least setup margin
into the slice, as the budget assumed. The drain port (``drn_ready`` into the drain engine) has
187.8 ps of setup and 38.1 ps of hold at SS, and 7.4 ps of hold at FF.

The budget table (``make flat-budget``, ``build/flat/budget/budget.txt``, ``runs/release.rst``
section 3) splits each port group's margin into what the tile leaves of the partition's budget
(outside) and what the partition keeps beyond it (inside), in each placement. Every inside figure is
positive, so each partition type meets its budget set in every placement. The outside figures below
zero, 22 of them, are given in the following table in ps; every other outside figure is positive.

============ =========================================== ======== ======== ======== ========
Instance     Ports                                       SS setup SS hold  FF setup FF hold
============ =========================================== ======== ======== ======== ========
``u_slice0`` ``in_data``                                 -14.8
``u_slice0`` ``ready``, ``ret_*``, ``cmt_*``                      -24.1             -46.1
``u_slice0`` ``scan_en``, ``scan_in``                             -0.4
``u_slice1`` ``ready``, ``ret_*``, ``cmt_*``                      -30.7             -52.8
``u_slice2`` ``in_valid``, ``in_op``, ``in_addr``                                   -19.1
``u_slice2`` ``in_data``                                                            -24.2
``u_slice2`` ``ready``, ``ret_*``, ``cmt_*``                      -81.1             -75.6
``u_slice3`` ``in_valid``, ``in_op``, ``in_addr``                                   -33.7
``u_slice3`` ``in_data``                                                            -2.7
``u_slice3`` ``ready``, ``ret_*``, ``cmt_*``                      -83.5             -66.7
``u_drain``  ``drq*_valid``, ``drq*_addr``                        -11.3
``u_drain``  ``reg_ack``, ``reg_err``, ``reg_rdata``              -97.4             -66.2
``u_drain``  ``drn_ready``                                        -34.0             -29.5
``u_drain``  ``drn_valid``, ``drn_header``, ``drn_data`` -16.8             -8.9
``u_drain``  ``scan_en``, ``scan_in``                                               -8.2
============ =========================================== ======== ======== ======== ========

The tile therefore leans on the partitions' real delays beyond their budgets: a partition rebuilt
to meet only its budgets, with its outputs changing at the budget's minimum, would miss hold at
the tile by up to these figures. The worst rows end at the south band's registers (the return merge's
``ret_data`` and ``cmt_addr`` registers and the AXI4-Lite bridge's response registers), whose clock
arrives 129 to 155 ps after the partitions' launching registers at SS and 81 to 117 ps at FF in flat
timing, with no clock path shared but the port; the outputs' minimum budget of 0 ps promises none
of the partitions' clock to output delay that covers it (``runs/release.rst`` section 3). This is
open (section 9).

7. Power grid and IR drop
=========================

Each partition has M1 and M2 rails and M5 and M6 straps, with a memory grid on M5 over the memories'
M4 supply pins, and its M6 straps are its supply pins. The tile adds the same rails and straps in its
bands, M7 straps that join the partitions' M6 pins and the bands' straps to an M8 and M9 mesh over
the whole die, and the bump sites on M9. The top's M5 and M6 straps and its rows stop short of the
partitions' edges, so that the top's wires can reach the partitions' pins. The bump map is written by
the grid stage (``flow/3_pdn.tcl``) as ``build/gab_tile/power_sources.toml`` and committed as
``signoff/gab_tile.bumps.toml``, which the sign-off's IR check reads. Every bump feeds its own M9
strap at three points along it.

The static IR drop limit is shared out between the top and each partition, because the drops add.
Each level is analysed with ideal supplies at its own feed points, the tile at its bumps and each
partition at its M6 pins, so the drop of the chip's package and bump connection is not included.
The analysis takes the activity of the top bench's workload run at TT.

Every figure of this section stands in the following table, which gives the grid and the measured
drops. The grid rows are those of the databases built by ``flow/3_pdn.tcl`` and, above M6 at the tile,
``flow/3_pdn_top.tcl``; the specification (section 10) derives them from the drop budget.

=========================== ========== ============================================= ==================================
Item                        Level      Value                                         Source
=========================== ========== ============================================= ==================================
M1 and M2 rails             both       0.018 um, on every row                        ``flow/3_pdn.tcl``
M5 straps                   both       0.120 um wide, 0.072 um apart, pitch 5.4 um   ``flow/3_pdn.tcl``
M6 straps                   both       0.288 um wide, 0.096 um apart, pitch 5.4 um   ``flow/3_pdn.tcl``
M5 memory grid              partitions 0.120 um wide, pitch 2.16 um, 1 um halo       ``flow/3_pdn.tcl``
M7 straps                   tile       0.544 um wide, 0.544 um apart, pitch 20 um    ``flow/3_pdn_top.tcl``
M7 feed straps              tile       0.544 um wide, 0.2 um apart, one VDD-VSS      ``flow/3_pdn_top.tcl``
                                       pair on each partition's centre line
M8 mesh                     tile       1.7 um wide, 1.0 um apart, a pair each 5.4 um ``flow/3_pdn_top.tcl``
                                       over the partitions' pin pairs
M9 mesh                     tile       2.0 um wide, 1.0 um apart, pitch 6.0 um       ``flow/3_pdn_top.tcl``
Via cut pitch               tile       78 nm on V6 and V7, 114 nm on V8              ``flow/3_pdn_top.tcl``
Straps and rows kept back   tile       2 um from the partitions' edges               ``flow/3_pdn_top.tcl``
Bump sites                  tile       columns 40 um apart, sites 20 um apart,       ``signoff/gab_tile.bumps.toml``
                                       VDD and VSS alternating, 16 um pads
Bumps                       tile       72 VDD (552 feed points), 71 VSS (504)        ``signoff/gab_tile.bumps.toml``
Feed points of a bump       tile       every M9 strap of its net under its pad, at   ``signoff/gab_tile.bumps.toml``
                                       3 points 6 um apart
Supply in the analysis      all        0.7 V                                         sign-off runs
Power, workload at TT       tile       236.2 mW, 54.07 mW for each slice and 14.37   release sign-off runs,
                                       mW for the drain engine included              ``runs/release.rst`` 2.17
IR limit                    slice      1%                                            ``signoff/gab_slice.limits.toml``
IR drop VDD, VSS            slice      0.646% (4.52 mV), 0.822% (5.75 mV)            release sign-off run
IR limit                    drain      1%                                            ``signoff/gab_drain.limits.toml``
IR drop VDD, VSS            drain      0.222% (1.55 mV), 0.232% (1.62 mV)            release sign-off run
IR limit                    tile       2%                                            ``signoff/gab_tile.limits.toml``
IR drop VDD, VSS            tile       1.166% (8.16 mV at ``u_slice3``), 1.279%      release sign-off run
                                       (8.96 mV at ``u_slice2``)
IR drop, slice and tile     both       1.811% on VDD, 2.102% on VSS                  release ``make targets``
IR drop, drain and tile     both       1.388% on VDD, 1.511% on VSS                  release ``make targets``
IR limit, levels summed     all        3%                                            Mordenite-GAB gradient accumulation buffer, section 10
=========================== ========== ============================================= ==================================

The tile's worst VSS drop splits along its path from the nearest feed point as 1.79 mV in M9,
0.09 mV in the vias from M9 to M8, 1.99 mV in M8, 1.26 mV in M7, 0.86 mV in the vias from M7 to M6
and 1.44 mV in the slice's M6 pins, with 1.53 mV that the split does not resolve; the worst VDD
drop as 2.11, 1.59, 0.66, 0.94 and 1.57 mV in the same segments, with 1.23 mV not resolved (release
``make ir-report``, ``runs/release.rst`` section 2.18). The drops of a level and of the tile add
where a partition stands, and the targets script gives their sums in the table above.

8. Views and corners
====================

``make handoff`` writes the views of each level into ``build/handoff/<level>/`` from its final
database, reads each one back with the tools and lists every file with its corner, source, date,
checksum and commit in ``manifest.txt``. The views are given in the following table.

=================================== ============================ ============================================
View                                File                         Corners and modes
=================================== ============================ ============================================
Layout                              ``<level>.gds``              n/a
Abstract                            ``<level>.lef``              n/a
Timing model                        ``<level>_slow.lib``,        SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V
                                    ``<level>_typical.lib``,     0 C, functional mode
                                    ``<level>_fast.lib``
Netlist                             ``<level>.v``                n/a
Parasitics                          ``<level>.spef``             one extraction, which serves every corner
Constraints                         ``<level>_<mode>_<corner>    functional and scan shift modes, each at
                                    .sdc``                       SS, TT and FF
=================================== ============================ ============================================

The kit has one set of extraction rules, so one SPEF serves the three corners. Setup is closed at SS
and hold at SS and FF, each with 5% on-chip variation. The timing models are written from the routed
database with its extracted parasitics, one session per corner, without port drivers and with no load
on the outputs. The constraints stand alone: each port budget's reference register is resolved to a
number for its corner, and each file matches the project's own constraints within 0.001 ps of slack.

The timing models carry no on-chip variation and one clock-to-output arc a pin, which also serves
hold. On the release run's tile they read the inputs up to 49.9 ps better than its netlist with
parasitics at SS (the ``acc*`` inputs' setup; within 4.7 ps without the derates), and hold on the
``acc*`` outputs 267.2 ps better at SS and 129.6 ps at FF (``make handoff-boundary``,
``runs/handoff.rst`` section 8). Timing at the chip level should therefore take the tile's
boundary from its netlist and SPEF where margins are small.

The memories (``fakeregfile_128x64`` in the slices, ``fakeram7_64x256`` in the drain engine) have a
typical Liberty view only, which serves every corner with a derate of 10% in place of 5%. Every
timing model and every timing figure of a level that holds memories therefore rests on a typical view
and is an estimate. The memories' power and the tile's IR drop rest on the same views.

9. Open items
=============

In the release run (``runs/release.rst`` sections 2.17, 2.18 and 3, commit b0219f7) the slice, the
drain engine and the tile gave SIGNOFF PASS in their whole sign-off runs and with ``--release``:
setup +53.9, +11.2 and +4.4 ps at SS, hold +6.4, +4.3 and +20.6 ps at FF. Flat timing of both
levels together passed (setup +13.9 ps at SS, hold +5.3 ps at FF), and so did the targets script,
the IR split, the hand-off read-back and the scan shift simulation. The items below are open or
thin in release 1.0.

=========================== ==================================================== ==============
Item                        Figure                                               Target
=========================== ==================================================== ==============
Partition budgets, tile's   22 outside figures below zero (section 6.3), down    0 or more
side                        to -97.4 ps of hold at SS and -16.8 ps of setup;
                            flat timing passes and every inside figure is
                            positive (``signoff/pending``, ``flat-budget``)
Tile setup at SS            +4.42 ps (``acc0_addr[3]`` to                        0 or more
                            ``u_xbar.drain_register[0].open_any_reg``)
Tile worst slew             314.5 ps                                             at most 320 ps
Tile Liberty view           optimistic against the netlist by up to 49.9 ps of   none stated
                            setup and 267.2 ps of hold at SS (section 8)
Memory timing views         typical only, every timing figure an estimate        all corners
=========================== ==================================================== ==============

Chip integration should keep the partitions' real output delays, which the tile relies on, by using
the delivered partition views and not views rebuilt to the budgets alone.

After release 1.0 the tile's flow repairs hold against the partitions' minimum budgets as well, the
drain engine's ``drn_ready`` excepted (``runs/route_gab_tile.rst`` section 16.6). A tile rebuilt so
from its clock tree stage on the release partitions leaves 5 outside figures below zero, against
22: ``drn_ready``'s hold (-41.7 ps at SS), slice 0's ``in_data`` setup (-19.1 ps at SS) and the
drain engine's ``drn_*`` outputs' setup (-20.3 ps at SS), with every output's hold row positive
(``runs/flat_budget.rst`` section 8). That tile is not part of release 1.0. After the budget moves of section 6.2,
the second release run (``runs/release_2.rst`` section 2.5) leaves 3 outside figures below zero.
All three are the slices' ``in_data`` setup at SS, down to -19.9 ps on slice 1. The tables of
section 6.2 give the moved budgets. Section 6.3 and the figures above remain release 1.0's.
