.. -----------------------------------------------------------------------------
.. handoff.rst : hand-off views of the three levels and their checks
.. -----------------------------------------------------------------------------

=====================================
Hand-off views of the three levels
=====================================

1. Run
======

The hand-off views of ``gab_slice``, ``gab_drain`` and ``gab_tile`` were written from the final
databases in ``build/`` by the following commands, on four make jobs of one thread each, into a
folder outside the build tree.

::

   make handoff              BUILD_DIR=build HANDOFF_DIR=<folder> -j4     577 s
   make handoff-boundary     BUILD_DIR=build HANDOFF_DIR=<folder> -j4      38 s
   make handoff-check-broken BUILD_DIR=build HANDOFF_DIR=<folder> -j4      11 s

A second ``make handoff`` on the same databases wrote only the manifests again (1 s).

The databases that the views came from are given in the following table. The partitions' views had
been written again by ``flow/9_views.tcl`` from the same databases before the run. The tile is not
signed off, and its database is the one of ``route_gab_tile.rst`` section 14.

=========== ================================ ==================== =============================
Level       Database                         Written              Timing views
=========== ================================ ==================== =============================
gab_slice   ``build/gab_slice/6_final.odb``  2026-12-22 16:30     ``views/``, 23:39 to 23:40
gab_drain   ``build/gab_drain/6_final.odb``  2026-12-22 19:04     ``views/``, 23:41 to 23:44
gab_tile    ``build/gab_tile/6_final.odb``   2026-12-22 19:25     ``make handoff``, one OpenROAD
                                                                  session a corner
=========== ================================ ==================== =============================

Each level's folder holds its GDS, abstract, Liberty at SS, TT and FF, netlist, one SPEF and a
standalone SDC for each mode and corner, with ``manifest.txt``, which names each file's corner,
source, source date and the commit. The kit's extraction rules hold one corner, and the sign-off
run's SS, TT and FF parasitics of the tile (``build/signoff/full_gab_tile/parasitics/``) equal
``6_final.spef`` apart from the date line, so one SPEF serves the three corners.

2. Abstract of the tile
=======================

The tile's abstract was written by ``write_abstract_lef -bloat_occupied_layers``, as the
partitions' are. It carries the VDD and VSS pins from the block's supply terminals on M9, so no pin
was added. Its read back in OpenROAD gave the figures in the following table.

======================== =================================================
Figure                   Value
======================== =================================================
Size                     435.456 x 272.160 um, class BLOCK
Signal pins              1,505: north 1,072 on M5, south 106 on M5,
                         east 274 on M6, west 53 on M4
Supply pins              VDD and VSS, 22 stripes each on M9
Obstructions             M1 to M9 and the implant layers
======================== =================================================

3. Standalone constraints
=========================

The SDC of each mode sources the sign-off installation's port budget procedures and sets its port
delays against the register nearest the mean clock arrival (``-reference_pin``). Each handed-off SDC
is written by ``write_sdc`` in an OpenROAD session on the final database with its parasitics, as
sign-off reads the SDC, and every delay then has its reference register's arrival at that corner
added, the late arrival for ``-max`` and the early one for ``-min``. The delays differ by corner, so
there is one SDC for each mode and corner. For the tile at SS these registers are
``u_xbar.port_register[2].data[160]_reg`` (late 633.3 ps, early 544.7 ps) for ``core_clk`` and
``u_axi_slave.s_axi_rdata[5]_reg`` (late 551.1 ps, early 476.2 ps) for ``axi_clk``.

Each standalone SDC was read back in OpenSTA on the handed-off netlist with its SPEF and compared
with the original SDC read on the database, at SS, TT and FF. The worst slack at SS and FF, in ps,
is given in the following table with the largest difference between the two SDCs over every corner
and every port group's figure.

=========== ====== ========== ========== ========== ========== ==============
Level       Mode   Setup SS   Setup FF   Hold SS    Hold FF    Difference
=========== ====== ========== ========== ========== ========== ==============
gab_slice   func   33.2       96.7       12.3       10.9       0.001
gab_slice   shift  6,685.3    6,743.1    35.4       14.7       0.000
gab_drain   func   16.4       228.1      29.9       7.0        0.000
gab_drain   shift  6,456.2    6,669.2    32.2       8.1        0.000
gab_tile    func   -9.3       160.1      29.7       0.6        0.001
gab_tile    shift  4,760.5    4,860.1    35.6       0.6        0.001
=========== ====== ========== ========== ========== ========== ==============

The tile's hold at FF is timed with the partitions' rewritten views and reads 0.6 ps, where the
views of 16:44 and 19:08 gave 7.1 ps (``route_gab_tile.rst`` section 14).

4. Boundary of the tile
=======================

``make handoff-boundary`` times the tile's Liberty cell alone in a wrapper against the tile's netlist
with its SPEF and the partitions' views, with the same standalone SDC in the functional mode. The
worst slack by port group, in ps, is given in the following table (``acc`` is ``acc*``, ``drn`` is
``drn_*``, ``axi`` is ``s_axi_*``, ``scan`` is ``scan_*``, and inputs and outputs are apart).

====== ======= ========= ========= ========= ========= ========= ========= ========= =========
Group  Ports   Setup SS            Hold SS             Setup FF            Hold FF
------ ------- ------------------- ------------------- ------------------- -------------------
\              Netlist   Liberty   Netlist   Liberty   Netlist   Liberty   Netlist   Liberty
====== ======= ========= ========= ========= ========= ========= ========= ========= =========
acc    inputs  -9.3      35.0      82.0      120.4     252.5     279.5     34.3      56.9
acc    outputs 50.0      58.5      148.2     384.4     292.3     296.2     72.3      196.6
drn    inputs  88.6      111.3     136.4     161.4     373.3     387.2     56.6      71.2
drn    outputs 362.9     370.6     114.4     121.1     502.8     505.8     67.1      71.6
axi    inputs  60.5      66.2      84.7      116.8     160.1     162.8     26.9      48.6
axi    outputs 60.5      66.2      116.6     125.8     160.1     162.8     55.8      62.4
scan   inputs  14.7      49.1      29.7      66.7      243.6     266.4     11.8      44.1
scan   outputs 118.4     126.2     132.6     149.5     261.0     264.7     71.7      73.4
====== ======= ========= ========= ========= ========= ========= ========= ========= =========

The Liberty view is optimistic at every group, by three causes.

- ``write_timing_model`` leaves the SDC's derates out of the model. A view written with and without
  them in a session of its own at SS was the same file, while the derates are applied again to its
  clock to output arcs only. The inputs' setup and hold checks are therefore 22 to 44 ps optimistic
  at SS and 14 to 32 ps at FF. With the derates left out of both sessions (``boundary.txt``,
  nominal columns) the inputs agree within 5.4 ps. The same session at SS without the port drivers
  as well gave equal figures at the inputs, so the rest is the drivers' slew, which the view's
  scalar checks do not see.
- Each output has one clock to output arc, close to its latest path, which also serves hold. The
  ``acc*_ready`` paths take 703 ps to 1,143 ps at SS, so their hold reads 236.2 ps optimistic at SS
  and 124.3 ps at FF. ``scan_out`` hold is 16.9 ps optimistic at SS.
- The other outputs are 1.7 to 9.2 ps optimistic in setup and hold, as much without the derates.

The ``s_axi_*`` figures are one path, from ``s_axi_wvalid`` through the bridge to ``s_axi_arready``,
which the view keeps as a combinational arc. Flat timing of both levels (``make flat-timing``,
``build/flat/func_*/flat.log`` of 19:48) has one port group, the drain port, and the following
table sets it beside the two figures above.

=========================== ========== ========== ========== ==========
Drain port, worst slack     Setup SS   Hold SS    Setup FF   Hold FF
=========================== ========== ========== ========== ==========
Flat timing                 82.6       85.8       360.7      42.1
Netlist with partition      88.6       114.4      373.3      56.6
views
Tile's Liberty view         111.3      121.1      387.2      71.2
=========================== ========== ========== ========== ==========

Chip integration should therefore time the tile's hold against its netlist and SPEF, or keep 40 ps
more than the view shows at its inputs and the difference above at ``acc*_ready``.

5. Checks and cases
===================

``make handoff`` reads every view back once. The abstract is read in OpenROAD, which must find the
macro, a side for every signal pin, both supplies and obstructions. Each Liberty is read in OpenSTA
with the standalone SDC and timed to the end, and the netlist is linked with its SPEF at every mode
and corner, with every loaded driver annotated. The ports of the abstract, of the Liberty views and
of the netlist must be the same, and the inputs must not change during the run. A session that
fails, reports an error or an unexpected warning, or does not end fails the target.
``make handoff-check-broken`` runs four broken cases of the slice, which failed as expected.

=============================================== ==============================================
Case                                            Message
=============================================== ==============================================
``tests/cases/handoff_lef_without_macro.lef``   no macro gab_slice
``tests/cases/handoff_liberty_truncated.lib``   line 20, syntax error
``tests/cases/handoff_sdc_sourcing.sdc``        sources a file: /opt/signoff/sdc.tcl
SPEF path absent                                missing file
=============================================== ==============================================

6. Not checked
==============

The Liberty views give VDD and VSS as plain input pins, without ``pg_pin`` groups. They are written
for the functional mode only, with scan enable held low, so ``scan_en`` has no arc. The partitions'
abstracts and Liberty views were copied as ``flow/9_views.tcl`` wrote them and not written again.
No sign-off run was made on the views, and the shift mode's reference registers are those that
OpenSTA clocks with scan enable held high.

7. Views of the rebuilt tile
============================

On 23 December 2026 the views were written again from the rebuilt tile's final database (after the ECO
stage of ``route_gab_tile.rst`` section 15.8) and the partitions' unchanged databases, with the
partitions' standalone constraints resolved from their new budgets:

::

   make -j 2 handoff -o ...          (final databases and views given as old)     848 s
   make handoff-boundary -o ...                                                 exit 0

The tile's boundary (``build/handoff/reports/gab_tile/boundary.txt``) keeps the pattern of section 4.
With its derates the netlist has setup +10.4 ps on the accumulate inputs at SS, where the Liberty
view reads +52.9 ps, 42.4 ps apart, and 1.0 ps apart without derates. The largest difference is still
hold on the accumulate outputs (``acc*_ready``), 246.3 ps at SS and 120.4 ps at FF, which the
Liberty view gives from its latest path. These views are of a tile that is not signed off, and the
release run writes the views that go to integration.

8. Views of the release run
===========================

The release run (``runs/release.rst``) wrote the views that go to integration, from its own final
databases at commit b0219f7, with ``make signoff``, which runs ``make handoff`` after the three
levels' sign-off runs and then ``make handoff-boundary`` and ``make handoff-check-broken``. Their
manifests name the tile's database ``build/gab_tile/6_final.odb`` of 2026-12-24 07:01:15 and the
commit as ``b0219f7...-dirty``: the one file changed in that folder was ``runs/signoff.csv``, which
the sign-off runs' ``--record`` writes. The partitions' views came from ``flow/9_views.tcl`` on the
final databases of 05:18 (drain engine) and 05:29 (slice), one session a corner.

The boundary (``build/handoff/reports/gab_tile/boundary.txt``, 24 December 2026, 08:35 UTC), worst
slack in ps, with the SDC's derates:

====== ======= ========= ========= ========= ========= ========= ========= ========= =========
Group  Ports   Setup SS            Hold SS             Setup FF            Hold FF
------ ------- ------------------- ------------------- ------------------- -------------------
\              Netlist   Liberty   Netlist   Liberty   Netlist   Liberty   Netlist   Liberty
====== ======= ========= ========= ========= ========= ========= ========= ========= =========
acc    inputs  4.4       54.3      74.7      113.7     264.0     289.7     33.2      55.3
acc    outputs 79.5      87.9      147.7     415.0     304.5     308.2     73.3      202.9
drn    inputs  182.6     199.5     73.6      92.9      433.0     443.9     22.4      34.1
drn    outputs 432.9     440.9     102.4     107.1     525.3     528.5     62.9      66.6
axi    inputs  74.0      78.9      78.2      109.7     167.4     169.7     30.1      50.2
axi    outputs 74.0      78.9      123.7     131.5     167.4     169.7     60.7      65.8
scan   inputs  143.0     170.8     41.7      78.0      319.2     337.5     26.5      47.6
scan   outputs 91.9      100.9     130.3     133.8     256.0     260.2     58.2      55.5
reset  inputs  296.1     332.4     51.0      89.0      421.7     443.3     33.8      56.0
====== ======= ========= ========= ========= ========= ========= ========= ========= =========

The pattern of section 4 holds. With the derates left out of both (the nominal columns of the same
report) the inputs agree within 4.7 ps at SS and 2.1 ps at FF, and the ``acc*`` outputs' hold, which
the view gives from its latest path, still differs by 281.3 ps at SS and 136.4 ps at FF. The only
group where the view reads less than the netlist is the scan outputs' hold at FF, by 2.7 ps.
Flat timing of the same run (``build/flat/summary.txt``) gives the drain port group (``drn_ready``
into the drain engine) setup +187.8 ps and hold +38.1 ps at SS, setup +422.6 ps and hold +7.4 ps at
FF; flat timing gives the partitions' cells the wider derate, which the netlist session here does
not, and its hold at FF is 15.0 ps below the netlist's 22.4 ps. Chip integration should time the
tile's hold against its netlist and SPEF, as section 4 says.
