.. -----------------------------------------------------------------------------
.. release_2.rst : the second release run, after the partition budget moves
.. -----------------------------------------------------------------------------

====================
Second release run
====================

1. How it is run
================

The second release run is one ``make signoff`` in a clean clone of the repository, with ``build/``
linked to an empty folder and the thread counts of the first release run (``runs/release.rst``
section 1):

::

   git clone <repository> gab && cd gab
   mkdir <empty folder> && ln -s <empty folder> build
   make -k -j 2 signoff ROUTE_THREADS=6 SIGNOFF_J=6 ROUTE_THREADS_gab_tile=9 SIGNOFF_J_gab_tile=9 \
        ROUTE_THREADS_gab_drain_7_eco=14 ROUTE_THREADS_gab_drain_8_final=14

It follows the budget moves of the partitions' constraints (``runs/flat_budget.rst`` section 8):
the slice's ``in_data`` inputs from 950 to 980 ps, the drain engine's ``drn_*`` outputs from 560 to
600 ps, and its ``drn_ready`` input from 560 to 580 ps with its minimum from 0 to -50 ps, in the
functional constraints, the shift constraints (``drn_ready``'s minimum) and the sign-off
configurations' port entries. Every level is therefore built and signed off again. As in the first
release run, a stopped make started again in the same folder redoes only the stage that was running
and the stages whose inputs' content changed; every start is listed below with its commit.

2. Starts
=========

2.1 24 December 2026, commits 6937442 and c939f11
-------------------------------------------------

The first start (18:17 UTC, commit 6937442) was stopped after a minute in synthesis, because the
sign-off configurations' port entries still held the old budgets; commit c939f11 moved them and
gave ``drn_ready`` its minimum of -50 ps in the shift mode too. On that configuration the drain
engine's ``sdc`` and ``constrained`` checks passed (20 and 19 items) on the development databases
before the start.

The second start (18:26 UTC, commit c939f11, in an emptied folder) built both partitions and the
tile up to the tile's global route:

- The slice: clock tree stage setup +18.8 ps (the first release run +27.2 ps, with 30 ps more on
  ``in_data``), final stage setup +23.1 ps and hold +19.6 ps at SS and +7.5 ps at FF, insertion
  231.3 ps and skew 40.6 ps at SS over 1,315 registers. Its whole sign-off run gave SIGNOFF PASS
  (28 checks).
- The drain engine's clock tree stage put 3,586 hold buffers in (3,581 in the first release run)
  and ended repair at setup +10.7 ps, but legalization, which moved cells up to 35.5 um, took it
  to -33.2 ps on one endpoint: ``drn_ready`` to ``u_output.u_output_gate.u_icg/ENA``, where
  ``drn_ready``'s new minimum had brought hold buffers. Its global route stage mended it (setup
  -91.7 ps on the global routes, -6.2 ps after the first repair round, +22.8 ps after the second;
  hold +14.7 ps at SS and +0.2 ps at FF after the electrical round, which the ECO stage repairs).
- The tile's clock tree and global route stages read the partitions' early views, written from
  their clock tree databases, and their budget copies. The drain engine's early view carried the
  -33.2 ps above as ``drn_ready``'s setup check, and the copies raised its hold check to the
  minimum of -50 ps. On that pin, which the tile drives from its ``drn_ready`` port through one
  BUFx12f input buffer, the clock tree stage ended at setup -34.4 ps with hold -14.4 ps at SS. A
  probe of the stage's database with placement parasitics read hold -34.1 ps (arrival 521.8 ps,
  required 555.9 ps) and setup -13.9 ps (arrival 1,106.4 ps, required 1,092.5 ps) on the same
  path: the copies' window there is shorter than the spread of the tile's arrivals, so no delay
  serves both checks.
- The tile's global route started at setup -46.6 ps, hold -33.0 ps at SS and -61.5 ps at FF. The
  setup repair ended on ``u_drain/drn_ready`` (-19.7 ps), the hold repair on the same pin
  (-33.0 ps, then -29.1 ps), and after the electrical round the stage read setup -40.7 ps
  (``u_xbar.drain_register[0].open_any_reg`` to ``u_slice1/in_data[12]``), hold -29.1 ps at SS and
  -11.0 ps at FF: below the detailed route's gate (setup -25 ps, hold -5 ps).

Commit 945f26c changed the tile's flow at the cause: its clock tree, global route and detailed
route stages now time the partitions by views written from their global route databases
(``VIEW_STAGE=groute``, ``views_groute/``), after each partition's own repair on its global routes,
and the budget copies of those stages are made from them; the placement stages keep the early
views, and every stage keeps the early abstracts. ``drn_ready`` keeps the view's own hold check in
the copies again (``BUDGET_HOLD_KEPT_gab_drain`` in ``flow/route.mk``, with the reason). The drain
engine's views at its global route read setup +32.2 ps at SS against -1.2 ps for its clock tree
views (``VIEWS`` lines of the view sessions, without port drivers).

2.2 24 December 2026, commit 945f26c
------------------------------------

The make of the second start was stopped at 19:52 UTC while the drain engine's detailed route had
run 41 minutes; that OpenROAD session was left to end and write its database. The third start
(19:55 UTC, commit 945f26c, the command of section 1 with ``-o build/gab_drain/7_droute.odb``, so
that make left that database to the running session) rebuilt the partitions' views, the tile from
its floorplan and the slice's sign-off run, since every tracked file is an input of the sign-off
runs; its drain engine stages from the ECO stage on failed at once for want of the database. When
the detailed route had ended, a second make in the same folder built the drain engine's ECO and
final stages, views and sign-off run with the thread counts of section 1
(``make -k -j 1 build/signoff/full_gab_drain.done`` with the same variables).

The drain engine's detailed route ended at 20:27 UTC after 4,535 s, with 0 violations and 0 antenna
violations, and the second make started then (20:27 UTC). The fourth start (21:29 UTC, the command
of section 1 with ``-o build/signoff/full_gab_drain.done``, so that it left the drain engine's
sign-off run to the second make) began once the drain engine's final views were written, and built
the tile from its ECO stage on.

2.3 Figures of the partitions
-----------------------------

=================================== ======================== ========================
Figure                              ``gab_slice``            ``gab_drain``
=================================== ======================== ========================
Final stage setup at SS             +23.1 ps                 +17.8 ps
Final stage hold at SS and FF       +19.6 ps and +7.5 ps     +36.4 ps and +13.2 ps
Clock insertion and skew at SS      231.3 ps, 40.6 ps        282.2 ps, 70.9 ps
Sign-off run (``--record``)         SIGNOFF PASS, 28 checks  SIGNOFF PASS, 28 checks
Sign-off setup and hold             +20.74 ps, +7.35 ps      +17.78 ps, +13.19 ps
Cell area, wire length              2,542.2 um2, 149,821 um  5,332.3 um2, 373,630 um
Power (own run)                     54.06 mW                 14.38 mW
=================================== ======================== ========================

The slice's setup margin fell from +53.87 ps in the first release run to +20.74 ps, since its data
inputs now keep 30 ps less of the cycle. The drain engine's ECO stage took 3,303 s on 14 threads
(115 cells added; setup +18.0 to +17.8 ps, hold at FF -2.8 to +13.2 ps) and its final stage 158 s.
The slice's sign-off run was made at commit c939f11 and again at 945f26c (both SIGNOFF PASS, 28
checks); the figures above are the second's.

2.4 Figures of the tile up to its ECO stage
-------------------------------------------

- Floorplan 14 s, power grid 216 s, placement 351 s, on the early views.
- Clock tree stage (1,479 s, on the global route views' budget copies): 4,384 delay cells at the
  port registers' endpoints and 1,514 after partition outputs (32 taken out again); setup +5.5 ps
  after repair and +5.6 ps legalized, hold +45.2 ps at SS and +22.6 ps at FF.
- Global route stage (1,111 s): setup -62.6 ps, hold -22.4 ps at SS and -62.4 ps at FF on the
  global routes; after the repair round setup -22.3 ps (TNS -80.5 ps), hold +32.4 ps at SS and
  +0.8 ps at FF, within the detailed route's gate.
- Detailed route (2,150 s on 9 threads): 0 violations, 0 antenna violations.
- ECO stage, on the final views' budget copies: setup -76.8 ps at SS and hold -13.0 ps at FF
  before it; the electrical round left one slew violator fixed (worst slew 318.7 ps); the resizing
  round took setup to +5.0 ps; the hold round added 555 cells and rerouted 1,098 nets, and left
  setup -11.4 ps at SS on the copies with hold +45.7 ps at SS and +15.9 ps at FF, 0 routing
  violations and a worst slew of 318.3 ps. The stage took 4,964 s on 9 threads (the trial of
  ``runs/route_gab_tile.rst`` section 16.6: 2,859 s, ending at -2.6 ps).
- Final stage (443 s), on the partitions' own final views: setup +9.2 ps, hold +54.4 ps at SS and
  +21.1 ps at FF, 0 antenna violations; ``core_clk`` insertion 567.0 ps and skew 84.0 ps at SS over
  1,563 registers, 347.1 ps and 75.8 ps at FF.

2.5 Flat timing and the budget table, beside the tile's sign-off run
--------------------------------------------------------------------

Once the tile's final stage was written (23:03 UTC), ``make -k -j 3 flat-timing flat-budget`` ran in
the same folder beside the fourth make, whose tile sign-off run had started; it ended at 23:13 UTC.

- ``make flat-timing``: ``FLAT PASS: 12 sessions, 0 problems``. Functional mode: setup +12.5 ps at
  SS (within the drain engine +17.8 ps, into slice 0 +43.7 ps), hold +35.1 ps at SS and +12.8 ps at
  FF; shift mode: hold +35.1 ps at SS and +12.8 ps at FF.
- ``make flat-budget``: ``BUDGET PASS: 6 sessions, 0 problems`` (the script fails only on a log or
  an SDC that it cannot read). Its table, the partitions' rows in the tile
  (``build/flat/budget/budget.txt``):

::

                                                              Budget |              Outside               |               Inside               |
   Instance  Ports                                    Dir   Max  Min | SS setup  SS hold FF setup  FF hold | SS setup  SS hold FF setup  FF hold |
   -----------------------------------------------------------------------------------------------------------------------------------------------
   u_slice0  in_valid in_op in_addr*                  in    780   50 |     75.3    140.5    369.2     72.3 |     20.8     90.1    166.0     53.3 |
   u_slice0  in_data*                                 in    980   50 |     -8.1    114.9    364.8     51.1 |     32.4     47.9    122.1     43.5 |
   u_slice0  ready ret_valid ret_data* cmt_valid c... ou    600    0 |      3.9     96.6    273.2     18.5 |    365.2    101.5    477.7     44.7 |
   u_slice0  rst_n                                    in    625    0 |    218.1    267.0    394.4    152.7 |    391.8     77.2    491.4     36.1 |
   u_slice0  scan_en scan_in*                         in    940    0 |     85.5     69.0    175.3     54.2 |     61.2     72.5    169.2     26.4 |
   u_slice0  scan_out*                                ou    960    0 |    176.2    113.4    271.5     46.9 |     30.6     65.0    124.7     29.8 |
   u_slice1  in_valid in_op in_addr*                  in    780   50 |    110.9    115.3    420.0     41.0 |     37.8     91.1    179.0     52.2 |
   u_slice1  in_data*                                 in    980   50 |    -19.9    113.5    351.9     31.7 |     29.5     51.8    128.4     42.2 |
   u_slice1  ready ret_valid ret_data* cmt_valid c... ou    600    0 |      8.0     95.2    288.5     13.0 |    364.6     88.0    477.1     40.5 |
   u_slice1  rst_n                                    in    625    0 |    227.8    257.9    409.1    138.4 |    397.9     79.2    496.9     36.4 |
   u_slice1  scan_en scan_in*                         in    940    0 |     78.1     62.9    165.9     53.2 |     30.9     73.0    149.5     26.8 |
   u_slice1  scan_out*                                ou    960    0 |    197.2     61.5    253.2     26.5 |     22.6     67.2    121.1     30.7 |
   u_slice2  in_valid in_op in_addr*                  in    780   50 |    153.7    135.8    452.4     38.4 |     75.9     82.4    202.7     49.8 |
   u_slice2  in_data*                                 in    980   50 |     79.8    119.6    454.5     29.0 |     64.8     45.3    147.1     39.6 |
   u_slice2  ready ret_valid ret_data* cmt_valid c... ou    600    0 |     22.8    100.4    303.0     24.5 |    363.3     88.6    476.4     40.8 |
   u_slice2  rst_n                                    in    625    0 |    269.7    217.3    450.4     97.7 |    409.6     84.4    506.5     38.0 |
   u_slice2  scan_en scan_in*                         in    940    0 |     73.2     56.2    153.4     54.3 |     12.8    103.9    133.8     44.2 |
   u_slice2  scan_out*                                ou    960    0 |    120.2    129.9    203.5     73.0 |     15.3     72.4    118.9     32.7 |
   u_slice3  in_valid in_op in_addr*                  in    780   50 |    185.0    136.6    472.3     29.2 |     77.8     81.1    204.3     49.3 |
   u_slice3  in_data*                                 in    980   50 |     -7.1    110.9    426.9     25.1 |     40.1     53.5    135.7     44.0 |
   u_slice3  ready ret_valid ret_data* cmt_valid c... ou    600    0 |     10.9     86.7    294.8     24.6 |    364.2     89.0    476.3     41.0 |
   u_slice3  rst_n                                    in    625    0 |    133.3    331.8    370.2    159.7 |    425.0     72.2    511.5     32.6 |
   u_slice3  scan_en scan_in*                         in    940    0 |     28.9    116.4    104.0     94.3 |      2.8    123.7    127.5     56.4 |
   u_slice3  scan_out*                                ou    960    0 |    101.9    196.6    179.7    115.2 |     22.9     86.9    122.2     35.7 |
   u_drain   drq*_ready                               in    600    0 |    102.8    132.9    294.4     52.3 |    348.2    172.5    473.4     81.8 |
   u_drain   drq*_valid drq*_addr*                    ou    600    0 |     25.1      3.6    268.3     52.8 |    413.3     89.0    514.0     41.6 |
   u_drain   ret_valid ret_slice* ret_data* cmt*_v... in    600    0 |    166.2    121.9    296.2     63.4 |    312.2     73.9    444.8     26.6 |
   u_drain   reg_req reg_write reg_addr* reg_wdata... in    600    0 |    302.6    140.3    445.1     68.8 |    385.6     60.2    497.6     17.7 |
   u_drain   reg_ack reg_err reg_rdata*               ou    600    0 |     60.4    160.1    307.5     82.8 |    365.2     84.8    479.6     38.7 |
   u_drain   drn_ready                                in    580  -50 |     21.2     18.9     56.3     21.9 |    119.0    114.6    351.1     27.6 |
   u_drain   drn_valid drn_header* drn_data*          ou    600    0 |     10.5     39.5     22.7     31.9 |    357.1     64.6    467.4     25.5 |
   u_drain   rst_n                                    in    625    0 |    106.9    363.7    364.1    172.1 |    373.0    126.9    480.9     53.0 |
   u_drain   scan_en scan_in*                         in   1050  100 |     12.8    164.5    190.7     39.7 |     23.0    102.8     74.6     94.5 |
   u_drain   scan_out*                                ou   1000    0 |     83.2    235.9    164.3    161.1 |     25.1     95.5    110.9     39.5 |

Every inside figure is positive (the least, +2.8 ps of setup on slice 3's scan inputs), and 3 of the
outside figures are below zero, against 5 in the trial of ``runs/flat_budget.rst`` section 8 and 22
in the first release run: the setup of the slices' data inputs at SS, -8.1 ps on slice 0
(``in_data[33]``), -19.9 ps on slice 1 (``in_data[74]``) and -7.1 ps on slice 3 (``in_data[19]``),
where the slices keep +32.4, +29.5 and +40.1 ps inside. The tile took up to 999.9 ps of the 980 ps
budget, on the crossbar's grant to data select path (``u_xbar.drain_register[0].open_any_reg``
through the grant fanout to the slices' ``in_data``), which its ECO stage left at -11.4 ps on the
budget copies. The three moved budgets hold: ``drn_ready`` +21.2 ps of setup and +18.9 ps of hold
at SS against 580 ps and -50 ps, and +21.9 ps of hold at FF; the drain engine's ``drn_*`` outputs
+10.5 ps of setup at SS and +22.7 ps at FF. Every hold row is positive (the least, +3.6 ps at SS on
the drain engine's ``drq*_valid`` and ``drq*_addr`` outputs).

3. State of the run
===================

At 23:20 UTC the fourth make was running the tile's whole sign-off run (``signoff run
signoff/gab_tile.toml --record``, started at about 23:03 UTC), after which it runs the targets
script, flat timing and the budget table again (up to date), the IR split, the boundary of the
tile's views, and the scan simulations. Both partitions gave SIGNOFF PASS (28 checks each) in this
run, and flat timing passes. Open:

- the data inputs' outside setup, 3 figures from -7.1 to -19.9 ps at SS: the tile's grant to data
  select path to the slices, whose cause is in the tile, not in the budget; a further move of the
  budget would leave the slices +9.6 ps inside at the least;
- the cause of those three figures, from a flat probe at SS through the worst pins
  (``report_checks -through`` on ``u_slice1/in_data[74]``, ``u_slice0/in_data[33]`` and
  ``u_slice3/in_data[19]``, with the loading part of ``flow/flat_timing.tcl`` and the environment of
  ``make flat-budget``, 3 threads). Each path runs from a crossbar ``open_any`` register through an
  OR4 into the grant's select, which reaches 256 data bits in each slice through buffer trees of
  BUFx2 to BUFx5 cells driving 26 to 68 loads with 130 to 180 ps of slew. It ends at an AO221 that
  drives the wire to the slice's pin (17 to 32 fF, 108 to 156 ps). On slice 1 a NAND2x1 in the
  select takes 151 ps at a slew of 178 ps, and a hold buffer (``hold14524``, 41.6 ps) stands on the
  data path, where the outside hold figure is +113.5 ps. The tile's ECO stage only resizes
  (``ECO_SETUP_SKIP`` bars buffering), so the fix lies in the global route stage's repair of these
  trees or in the crossbar's structure (the select registered once per slice);
- the tile's sign-off run and the project's scripts after it, which had not ended when the working
  session stopped. The make resumes in the same folder from the tile's sign-off run.

``runs/signoff.csv``, which the sign-off runs' ``--record`` writes, carries the two partitions'
figures of this run and still the tile's of release 1.0.

At 00:07 UTC on 25 December the tile's sign-off run had reported these checks, each PASS: lock, size,
equiv, structure, design, rtl, coverage, bench, gatesim, placement, mutants, lvs, crossings, grid,
power, parasitics, slack, electrical, corners, macros, exceptions, clocks, constrained, sdc, drc and
ir (frozen, rebuilt and antenna not applicable). routing, levels, goals and record had not reported,
and the working session's stop ends the run, so the tile has no verdict from this build.
