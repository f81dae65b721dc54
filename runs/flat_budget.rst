.. -----------------------------------------------------------------------------
.. flat_budget.rst : partition port budgets against flat timing
.. -----------------------------------------------------------------------------

================================
Port budgets against flat timing
================================

1. Runs
=======

Every figure here was taken on 22 December 2026 from the final databases of that day: the tile's
``6_final.v`` and ``6_final.spef`` (19:25), the slice's (16:30) and the drain engine's (19:04). The
functional mode is timed at SS and FF with the tile's constraints and each partition's SPEF read at
its instances, as ``make flat-timing`` loads them. ``make flat-budget`` then reads the arrival and
required time at every partition pin and sets them against the partitions' functional SDC
(``flow/flat_budget.py`` gives the definitions). The commands and their times were as follows.

::

   make -j 2 flat-budget FLAT_THREADS=2 -o ...   (final netlists and SPEF given as old)   6 min 3 s
   make flat-budget-broken -o ...                                                          1 s

The six sessions (the tile at SS and FF, each partition alone at both) took 280, 284, 47, 45, 83 and
77 s.

The views were compared in sessions of their own, on four threads. The tile's final netlist and
SPEF were timed with the partitions' final views, written again by ``write_timing_model`` from the
same databases as ``flow/9_views.tcl`` writes them (the slice's came out arc for arc as in
``build/gab_slice/views``). That session gives setup -9.3 ps at SS and hold +7.1 ps at FF, as the
tile's own sign-off run of the same day. Each partition was also timed alone with the constraints
that the views are written with.

2. Margins of each port group
=============================

The outside margin is what the tile leaves of a budget in the flat run and the inside margin what
the partition keeps beyond it. The worst pin of each group and corner is given in the following
table, in ps (``make flat-budget``, 22 December 2026).

============ ======================= ======= ======== ======= ======== ======= ======== ======= ======== =======
Instance     Ports                   Budget  Outside                           Inside
------------ ----------------------- ------- --------------------------------- ---------------------------------
                                     (ps)    SS setup SS hold FF setup FF hold SS setup SS hold FF setup FF hold
============ ======================= ======= ======== ======= ======== ======= ======== ======= ======== =======
``u_slice0`` in_valid in_op in_addr* 900/50     234.0   128.8    502.3    71.1      5.4    65.2     83.4    35.3
``u_slice0`` in_data*                950/50     -91.5   114.8    342.9    54.1     89.9    43.8    162.0    42.7
``u_slice0`` ready ret_* cmt_*       600/0      -11.2     4.6    270.7   -68.5    362.0    80.4    486.1    32.8
``u_slice0`` rst_n                   625/0      131.4   327.2    334.8   199.3    358.1   104.9    466.8    55.9
``u_slice0`` scan_en scan_in*        825/0       72.8     1.9    100.2    20.6    173.2    34.1    278.1    21.2
``u_slice0`` scan_out*               825/0       81.0    54.8    137.8    18.9    201.7   110.1    300.3    49.7
``u_slice1`` in_valid in_op in_addr* 900/50     245.5    46.8    553.1     6.4     -1.0    66.8     86.8    33.1
``u_slice1`` in_data*                950/50      30.6    71.3    419.9    21.7     93.2    50.4    172.2    41.1
``u_slice1`` ready ret_* cmt_*       600/0        4.0   -37.5    292.4   -51.4    390.8    68.7    495.2    29.4
``u_slice1`` rst_n                   625/0      145.6   314.2    351.9   182.4    364.2   106.4    471.6    56.7
``u_slice1`` scan_en scan_in*        825/0       21.9    29.5     63.1    40.5    149.4    47.5    260.0    23.0
``u_slice1`` scan_out*               825/0      -14.4   119.2     62.4    60.8    201.5   110.5    300.2    49.8
``u_slice2`` in_valid in_op in_addr* 900/50     339.6    20.1    609.8   -17.6     42.3    73.3    105.9    38.4
``u_slice2`` in_data*                950/50      69.9    13.7    437.3   -21.9    120.0    43.8    185.1    34.7
``u_slice2`` ready ret_* cmt_*       600/0      110.0   -92.8    311.2   -71.5    377.9    80.2    494.7    34.0
``u_slice2`` rst_n                   625/0      196.0   266.7    405.7   131.6    380.7   110.1    487.8    54.8
``u_slice2`` scan_en scan_in*        825/0      -45.3    76.0     25.8    69.2    151.7    48.0    260.3    23.2
``u_slice2`` scan_out*               825/0      -74.4   172.8     18.9   101.2    195.5   113.7    299.6    50.4
``u_slice3`` in_valid in_op in_addr* 900/50     327.4     0.4    598.9   -32.9     49.7    62.0    111.0    33.6
``u_slice3`` in_data*                950/50      54.1    63.5    441.6    -3.2    104.0    61.8    178.9    49.7
``u_slice3`` ready ret_* cmt_*       600/0       57.4   -90.9    271.6   -67.8    362.8    68.5    483.4    29.7
``u_slice3`` rst_n                   625/0       91.4   357.4    355.9   171.4    395.0    98.0    492.0    49.4
``u_slice3`` scan_en scan_in*        825/0     -140.8    67.5    -51.6    52.5    143.7    50.1    246.4    23.7
``u_slice3`` scan_out*               825/0      -74.8   198.2     18.6   121.5    191.0   114.7    299.2    50.6
``u_drain``  drq*_ready              600/0       53.6    95.5    240.1    26.4    331.5   195.9    468.5    91.2
``u_drain``  drq*_valid drq*_addr*   600/0      -19.0    21.7    247.9    58.3    434.4    87.3    525.1    39.8
``u_drain``  ret_* cmt*_*            600/0      187.8    39.2    314.0    21.6    304.5    82.4    447.2    26.1
``u_drain``  reg_* inputs            600/0      426.6    45.1    498.1    24.7    355.5    80.8    476.3    26.4
``u_drain``  reg_* outputs           600/0      257.5   -87.3    422.0   -66.2    376.3    85.4    494.1    39.1
``u_drain``  drn_ready               560/0      -68.3    29.0      2.2    -5.3    150.9    80.3    358.4    47.2
``u_drain``  drn_* outputs           560/0      -40.8    39.3    -23.7    35.3    360.8    45.3    494.6    11.7
``u_drain``  rst_n                   625/0       77.2   382.5    349.6   181.4    355.5   139.2    472.4    59.9
``u_drain``  scan_en scan_in*        850/0     -170.7   169.3    -31.6   120.4    109.7    31.9    229.5    20.6
``u_drain``  scan_out*               850/0     -122.5   216.3    -76.4   163.8    154.0   100.7    266.2    41.6
============ ======================= ======= ======== ======= ======== ======= ======== ======= ======== =======

The partitions timed alone keep 33.0 ps (slice) at SS on the operation inputs and 99.9 ps on the
data inputs, and at FF at least 12.5 ps (slice) and 12.1 ps (drain engine) of hold on every group.
Where compared, these agree within 0.2 ps with the partitions' sign-off runs of the same day. The
figures below zero outside are of the following kinds.

- Hold on outputs into late clocked tile registers: the slices' results need 51.4 to 71.5 ps more
  hold at FF than their minimum budget of 0 ps gives (up to 92.8 ps at SS), the drain engine's
  register bus 66.2 ps. The slices keep 29.4 to 34.0 ps of their own at FF.
- The tile takes 1,041.5 ps of the 950 ps data budget on slice 0 at SS (section 4).
- Test and flit inputs: up to 1,020.7 ps of 850 ps on the drain engine's ``scan_in[2]`` at SS, 965.8 ps
  of 825 ps on slice 3's scan inputs and 628.3 ps of 560 ps on ``drn_ready``.
- Outputs at SS setup, 11.2 to 122.5 ps over: slice 0's results, the scan outputs and the drain
  engine's requests and flits.
- The accumulate inputs of slices 2 and 3 arrive up to 32.9 ps inside the 50 ps minimum at FF. The
  slices keep 33.6 to 49.7 ps there.

3. Why the views did not predict the flat misses
================================================

3.1 Hold at FF from slice 0
---------------------------

The path from ``u_slice0/s_addr[2]_reg`` to ``u_merge.cmt_addr[2]_reg`` is timed with the view at
+7.1 ps and flat at -5.5 ps. The tile's part is the same in both (119.0 ps from the slice's pin to
the register, required time 506.6 ps), and the slice's output is reached 12.6 ps earlier flat, as
the following table gives (FF, early, in ps).

=================================== ============ ============
Point                               With view    Flat
=================================== ============ ============
``u_slice0_clock_buffer/Y``         194.5        193.2
Slice's output ``cmt_addr[2]``      394.7        382.1
``u_merge.cmt_addr[2]_reg/D``       513.7        501.1
Required time                       506.6        506.6
Slack                               +7.1         -5.5
=================================== ============ ============

The slice timed alone at FF with a 1.01 fF load on ``cmt_addr[2]`` (the tile's) gives 202.96 ps from
clock to output on its latest path and 194.77 ps on its earliest, without derates. The view gives
209.45 ps, which the tile derates to 199.0 ps. The difference has two causes.

- ``write_timing_model`` sets the SDC's 5 fF output load aside and subtracts the output driver's
  delay at the pin's wire load alone (0.18 fF), but its arrival keeps the 5 fF, which OpenSTA took
  into the parasitics read after the SDC. This table is thus 6.5 ps late at FF (6.2 ps derated),
  and every result output's 6 to 7 ps at FF and 12 to 14 ps at SS.
- The model writes one arc per output from the latest arrival. The slice's earliest path is 8.2 ps
  shorter at FF (7.8 ps derated), because OpenSTA times early paths with the lower end of the kit's
  pin capacitance ranges.

Together the view gives this output 14.0 ps more delay than its earliest path has (199.0 against
185.0 ps derated). Flat, the slice's clock pin sees the tile's clock slew and wire, which make that
path 2.7 ps longer than alone, and the tile's clock buffer drives the slice's clock net 1.3 ps faster
than the view's lumped pin, which leaves the 12.6 ps. The slice keeps its own minimum budget on this
pin with 61.9 ps at FF. The budget is not what failed. The capture clock arrives late at 492.7 ps,
183.7 ps after the early arrival at the slice's reference register (309.0 ps) that the minimum
budget counts from, so the tile must add that hold itself. Its ECO stage repairs hold only below
0 ps, and the 7.1 ps that the view showed was left as it was. Slice 2's -2.0 ps to
``u_merge.ret_data[240]_reg`` is the same case (view +11.7 ps, 13.7 ps apart).

The same comparison over every output of the views written on 22 December is given in the following
table, as the view overstates the earliest clock to output once the tile derates it, in ps. The
drain engine's flit outputs and both partitions' scan outputs are left out, because their wires to
the pins are long and were not separated from the model's error.

================================== ============ ============= =============
Outputs                            Corner       As written    Without load
================================== ============ ============= =============
Slice ``ready ret_* cmt_*``        FF           12.6 to 16.0  6.3 to 9.5
Drain ``drq*`` and ``reg_*``       FF           14.6 to 17.9  8.3 to 11.5
Slice ``ready ret_* cmt_*``        SS           24.4 to 34.5  12.5 to 20.7
Drain ``drq*`` and ``reg_*``       SS           28.6 to 36.3  16.3 to 22.6
================================== ============ ============= =============

3.2 Setup at SS from ``scan_in[6]``
-----------------------------------

The path is timed in the functional mode at the tile with the view. The drain engine's view carries
setup arcs on ``scan_in[2]`` (-129.8 ps rise, -134.0 ps fall at SS), and the tile's sign-off run gives
the path +14.7 ps (``build/signoff/full_gab_tile/timing/func/SS/sta.tsv``). Flat it is -8.3 ps, 23.0 ps
apart. The drain engine's final view was written again from its final database for this, since its
views folder then held early views. The drain engine timed alone at SS gives the view's figure and
the following ones, in ps.

============================================== ===========================
Drain engine alone, ``scan_in[2]`` fall         Data less clock plus setup
============================================== ===========================
Without derates, ideal input (the view)         -134.1
With derates                                    -113.7
With derates and the flat run's 38.5 ps slew    -100.3
============================================== ===========================

``write_timing_model`` sets the derates aside, and the tile's cell derates do not reach a check arc,
so the view's input checks lose the 5% on the partition's data path and on its capture clock
(20.4 ps here). The arc is a scalar from an ideal input edge and loses the input slew (13.4 ps). The
flat run gives 10.8 ps back elsewhere: the tile's input delay on ``scan_in[6]`` counts from a register
4.7 ps earlier, since the flat mean includes the partitions' registers, and the tile's drivers into
the drain engine's pins are faster into its wires than into the view's lumped pin capacitances.

The path takes 1,020.7 ps of the drain engine's 850 ps at SS. That budget allowed for 350 um of wire
from the tile's west edge. In the functional mode the scan enable is held low, so the path matters
in shift only, where the flat run's worst setup slack is 4,760.5 ps (``build/flat/summary.txt``).

3.3 Input transitions
---------------------

The views carry no transition limit on their input pins, so neither the tile's repair nor its
sign-off checks the slew at the partitions' pins. With the final views at SS, 52 partition
input pins see more than the cells' 320 ps, worst 592.2 ps at ``u_slice1/in_valid`` and 489.3 ps at
``u_drain/ret_data[17]`` (5, 3, 0 and 2 pins on slices 0 to 3, 42 on the drain engine).

3.4 Fix
-------

The fix recommended is in three parts. None of them was applied or rerun here.

- View writing: ``flow/9_views.tcl`` sets the outputs' load to 0 before reading the SPEF the second
  time (a proposed change). Views written that way match the slice's latest arrivals at every result
  output (0.0 to 1.4 ps) and overstate its earliest clock to output by 6.3 to 9.5 ps at FF, in place
  of 12.6 to 16.0 ps.
- Hold margin at the tile: the ECO stage repairs hold wherever it is below 20 ps on the extracted
  wires, not below 0 ps (a proposed change). The views still give each output its latest path, up
  to 11.5 ps after the earliest at FF with the first change and 17.9 ps without it. Repaired to the
  tile's 25 ps hold margin, the two paths above would read about +12.4 and +11.3 ps flat.
- Scan inputs: the drain engine's budget moves to the tile's figures, -max 1,050 ps and -min 100 ps.
  The tile delivers them no earlier than 120.4 ps after the 0 ps minimum at FF. The drain engine
  keeps 109.7 ps at SS on its worst scan input now, so at 1,050 ps it must find 90.3 ps there. The
  hold buffers that the 0 ps minimum made it add take 90.8 ps on ``scan_in[2]``. This was not tried.
  The drain engine's sign-off port entry for ``scan_*`` moves with it (inputs 0.1 to 1.05 ns).
  The tile's setup repair needs 35 ps of margin on paths into a partition's input checks, for what
  the views lose there.

The tile should also hold its transitions into partition pins to the cells' 320 ps limit, by an SDC
limit on those pins in its constraints.

4. The slice's accumulate inputs
================================

The budget must hold for all four placements. At SS the tile needs the largest arrival that it
delivers, and the slice the time from the latest arrival that it accepts to the next edge less
uncertainty (1,210 ps), as the following table gives (``make flat-budget``, 22 December 2026, ps).

=================================== ========= ========= ========= ========= =============
Operation inputs (budget 900)       Slice 0   Slice 1   Slice 2   Slice 3   Slice alone
=================================== ========= ========= ========= ========= =============
Tile's use                          666.0     654.5     560.4     572.6     n/a
Slice's need                        304.6     311.0     267.7     260.3     277.0
=================================== ========= ========= ========= ========= =============

=================================== ========= ========= ========= ========= =============
Data inputs (budget 950)            Slice 0   Slice 1   Slice 2   Slice 3   Slice alone
=================================== ========= ========= ========= ========= =============
Tile's use                          1,041.5   919.4     880.1     895.9     n/a
Slice's need                        170.1     166.8     140.0     156.0     160.1
=================================== ========= ========= ========= ========= =============

The tile's worst operation path (drain request register to ``u_slice0/in_addr[2]``) takes 666.0 ps,
not the 571 ps that placement with ideal clocks gave (``place_gab_tile.rst`` section 5), because its
launching registers are clocked after the slices' reference registers and its routed wires are
slower. The slice needs 277.0 ps by its own timing, of which 46.5 ps is the setup of the operation's
clock gate enable. On slices 0 and 1 it needs 27.6 and 34.0 ps more, because the tile drives their
inputs with transitions of up to 420 and 592 ps. A budget between 666.0 and 899.0 ps holds both
sides as they are, and 900 ps leaves the slice -1.0 ps. The operation budget should move to 780 ps.
The tile then keeps 114 ps and the slice 119 ps, or 153 ps once the tile's transitions are within
320 ps. The slice's sign-off port entry for ``in_*`` moves with it (inputs 0.05 to 0.78 ns).

No data budget holds both sides on slice 0: the tile takes 1,041.5 ps on ``in_data[208]`` and the
slice accepts at most 1,039.9 ps on ``in_data[240]``. Flat timing passes there (+22.7 ps) only because
the two worst pins differ. The data budget stays at 950 ps, and the tile must take 91.5 ps out of its
grant to data select path to slice 0 (the select fanout buffer drives 30 loads with 174 ps slew, and
the last AND-OR 19.4 fF).

5. Not checked
==============

The shift mode's budgets were not reported. The figures here come from before the changes that they
led to: the views are now written with no load on their outputs, and the tile's ECO stage repairs hold
below 20 ps, while the budgets are unchanged. The figures that those changes give were estimated
from the runs above, and the tile's rebuild with them is recorded in ``route_gab_tile.rst``
section 15. The
early views, written from the clock tree database, were not compared. The drain engine's flit and
scan outputs' view error was not separated from their wires. A group's figure comes from
independent worst pins, and its outside and inside parts can be of different transitions.

6. The rebuilt tile
===================

``make flat-budget FLAT_THREADS=2`` was run again on 23 December 2026 on the rebuilt tile after its
ECO stage with the partition margin (``route_gab_tile.rst`` section 15.8) and the partitions'
unchanged databases, with the slice's operation budget at 780 ps and the drain engine's scan inputs
at 1,050/100 ps (``BUDGET PASS: 6 sessions``, 33 outside figures below zero,
``build/flat/budget/budget.txt``). Flat timing of the same databases met setup at SS by 3.3 ps and
hold at FF by 8.1 ps (``make flat-timing``, ``FLAT PASS``). The groups that changed the budgets, in ps
(SS setup, outside and inside):

======================= ========== ============ ============ ==========================================
Group                   Budget     Outside      Inside       Result
======================= ========== ============ ============ ==========================================
slice operation inputs  780        +84.9 (s0)   +121.7 (s0)  holds in all four placements
slice data inputs       950        -131.0 (s0)  +92.7 (s0)   no budget holds both sides on slice 0
slice scan inputs       825        -87.6 (s3)   +143.0 (s1)  moves to 940 ps (tile 912.6, slice 242)
slice scan outputs      825        -97.3 (s3)   +188.6 (s3)  moves to 960 ps (tile 922.3, slice 196)
drain scan inputs       1,050/100  +76.3        -85.6        inside is the old build's; see below
drain scan outputs      650        -350.8       +348.7       moves to 1,000 ps (tile 1,000.8, drain 211)
======================= ========== ============ ============ ==========================================

The drain engine's scan output budget had been lowered from 850 to 650 ps in the same session on a
misreading of the table: for an output the budget is the delay that the tile takes after the pin, so
it had to rise. At 1,000 ps the tile lacks 0.8 ps and the drain engine 1.3 ps as built now, so the
drain engine's flow must find a few ps on its scan output path. The drain engine's inside figure on
its scan inputs (-85.6 ps) comes from the development build, which was made with the 850/0 ps budget
and 95 ps of hold buffers on each scan input; the release run builds it with the new budget. On the
slice's data inputs the tile takes 1,081 ps at ``in_data[227]`` and the slice accepts at most
1,042.7 ps, so neither side's budget can move alone; flat timing passes there because the two worst
pins differ. The hold figures below zero outside are as in section 2, outputs into late clocked tile
registers, which the tile repairs below 20 ps; flat hold is met.

7. The release run
==================

The release run's budget table (``make flat-budget`` at commit b0219f7, 24 December 2026,
``runs/release.rst`` sections 2.17, 2.18 and 3) is built from the release databases, with the
budgets of section 6 and the tile repaired on the budget copies of the partitions' slow views. Every
inside figure is positive, so each partition meets its budget set in every placement, including the
drain engine's scan inputs and outputs, which section 6 left short on the development build
(inside now +29.7 ps of setup on the scan inputs and +21.7 ps on the scan outputs at SS, drain
engine in the tile). 22 outside figures are below zero:

- setup at SS: slice 0's ``in_data`` -14.8 ps, against the 1,081 ps that the development tile took
  (-131 ps), and the drain engine's ``drn_*`` outputs -16.8 ps (-8.9 ps at FF);
- hold on outputs into the tile's registers: slices -24.1 to -83.5 ps at SS and -46.1 to -75.6 ps
  at FF, the drain engine's ``reg_err`` -97.4 and -66.2 ps and ``drq*_valid`` -11.3 ps at SS;
- hold on inputs at FF: slices 2 and 3's operation inputs -19.1 and -33.7 ps and data inputs -24.2
  and -2.7 ps, the drain engine's scan inputs -8.2 ps and ``drn_ready`` -29.5 ps (-34.0 ps at SS),
  and slice 0's scan inputs -0.4 ps at SS.

The hold rows are the pattern of section 2, outputs into the tile's late clocked registers: the
worst end at the south band's registers (the return merge's and the AXI4-Lite bridge's), clocked
129 to 155 ps after the partitions' launching registers at SS and 81 to 117 ps at FF, with no clock
path shared but the port, against an output hold budget of 0 ps, while the tile's hold repair works
on the partitions' real output delays. Section 3 of the release record gives the paths and the
arithmetic by which no budget split closes them.

8. The trial of the minimum budgets in the tile's flow
======================================================

After the release, the tile's flow repairs hold against the partitions' minimum budgets as well
(``runs/route_gab_tile.rst`` section 16.6): the budget copies of the partitions' views raise each
input's hold check to its minimum budget and lower each output's clock to output delay to its
minimum budget at FF, the drain engine's ``drn_ready`` excepted, and the clock tree stage delays
partition outputs on their own nets. The tile was rebuilt from its clock tree stage with that flow on
the release run's partitions (commit b0219f7), and ``make flat-budget`` read its final databases on
24 December 2026. Its table, the partitions' rows in the tile (the rows of each partition timed
alone are those of section 7):

::

                                                              Budget |              Outside               |               Inside               |
   Instance  Ports                                    Dir   Max  Min | SS setup  SS hold FF setup  FF hold | SS setup  SS hold FF setup  FF hold |
   -----------------------------------------------------------------------------------------------------------------------------------------------
   u_slice0  in_valid in_op in_addr*                  in    780   50 |     34.6    129.1    306.3     72.1 |     10.8     94.8    149.7     50.7 |
   u_slice0  in_data*                                 in    950   50 |    -19.1    134.5    320.5     60.6 |     49.1     49.0    123.6     43.4 |
   u_slice0  ready ret_valid ret_data* cmt_valid c... ou    600    0 |     29.1     69.8    294.0     10.3 |    350.3     90.5    479.7     39.9 |
   u_slice0  rst_n                                    in    625    0 |    227.9    256.2    395.9    153.3 |    375.8     99.9    481.9     44.0 |
   u_slice0  scan_en scan_in*                         in    940    0 |    103.6     72.6    179.9     59.7 |     72.8     68.3    174.3     21.6 |
   u_slice0  scan_out*                                ou    960    0 |    188.9     93.2    276.8     33.6 |     92.2     72.3    160.6     34.0 |
   u_slice1  in_valid in_op in_addr*                  in    780   50 |    121.8    124.8    423.7     56.0 |     26.8     83.7    161.7     51.5 |
   u_slice1  in_data*                                 in    950   50 |     37.8    109.0    406.9     39.1 |     58.5     58.4    142.6     44.5 |
   u_slice1  ready ret_valid ret_data* cmt_valid c... ou    600    0 |     38.5     71.0    290.8     11.3 |    366.9     78.0    489.5     34.8 |
   u_slice1  rst_n                                    in    625    0 |    245.5    239.7    416.9    132.6 |    382.5    100.6    488.6     43.1 |
   u_slice1  scan_en scan_in*                         in    940    0 |    102.2     71.6    172.2     59.6 |     38.9    102.2    151.2     40.4 |
   u_slice1  scan_out*                                ou    960    0 |    181.6    102.6    240.3     49.5 |     91.5     73.0    160.2     34.1 |
   u_slice2  in_valid in_op in_addr*                  in    780   50 |    131.5    124.7    441.8     31.2 |     73.4     86.7    193.9     47.8 |
   u_slice2  in_data*                                 in    950   50 |     51.2    104.2    420.9     26.6 |     97.4     46.7    163.9     39.4 |
   u_slice2  ready ret_valid ret_data* cmt_valid c... ou    600    0 |     21.3     91.8    270.0     19.4 |    386.9     78.3    489.0     34.9 |
   u_slice2  rst_n                                    in    625    0 |    292.8    191.7    461.1     88.2 |    395.6    106.2    500.1     44.9 |
   u_slice2  scan_en scan_in*                         in    940    0 |    111.9     66.9    168.6     52.0 |     21.2    108.5    140.0     46.3 |
   u_slice2  scan_out*                                ou    960    0 |     98.6    161.6    183.1     88.3 |     78.4     83.0    154.5     37.1 |
   u_slice3  in_valid in_op in_addr*                  in    780   50 |    186.8    135.5    485.6     29.0 |     79.0     81.2    197.2     45.2 |
   u_slice3  in_data*                                 in    950   50 |     14.6    110.8    402.8     24.0 |     70.2     55.3    150.7     45.4 |
   u_slice3  ready ret_valid ret_data* cmt_valid c... ou    600    0 |     42.7     78.4    301.0     21.4 |    382.4     78.9    489.6     35.7 |
   u_slice3  rst_n                                    in    625    0 |    137.7    317.1    370.7    156.5 |    416.0     89.4    506.4     37.5 |
   u_slice3  scan_en scan_in*                         in    940    0 |     59.9     70.1    136.3     53.3 |     22.7    101.1    138.2     44.0 |
   u_slice3  scan_out*                                ou    960    0 |    108.3    188.6    187.2    113.0 |     60.9    101.8    151.7     43.4 |
   u_drain   drq*_ready                               in    600    0 |     70.8    111.1    257.5     36.1 |    347.1    180.1    471.1     47.3 |
   u_drain   drq*_valid drq*_addr*                    ou    600    0 |     22.1     30.1    266.0     62.9 |    421.1     89.1    518.2     40.7 |
   u_drain   ret_valid ret_slice* ret_data* cmt*_v... in    600    0 |    186.3    101.3    319.7     51.0 |    317.3     70.0    450.6     23.3 |
   u_drain   reg_req reg_write reg_addr* reg_wdata... in    600    0 |    319.0    115.1    458.6     54.9 |    392.2     51.5    502.1     12.0 |
   u_drain   reg_ack reg_err reg_rdata*               ou    600    0 |    121.2    152.9    338.8     75.4 |    357.5     85.4    470.2     38.4 |
   u_drain   drn_ready                                in    560    0 |     12.7    -41.7     39.3    -33.9 |    176.0     72.2    386.8     36.9 |
   u_drain   drn_valid drn_header* drn_data*          ou    560    0 |    -20.3     28.1    -13.5     28.7 |    400.0     63.9    503.1     21.8 |
   u_drain   rst_n                                    in    625    0 |    127.8    339.3    374.8    158.8 |    378.4    123.7    484.1     51.3 |
   u_drain   scan_en scan_in*                         in   1050  100 |     22.4     91.0    183.0     48.5 |      8.0    108.2     58.4     95.6 |
   u_drain   scan_out*                                ou   1000    0 |     46.6    236.7    132.1    160.2 |     20.8     96.8    112.5     42.0 |

Every inside figure stays positive, and 5 outside figures are below zero, against 22 in section 7:

- ``drn_ready``, hold -41.7 ps at SS and -33.9 ps at FF: the tile's port budget (500 ps, minimum
  0 ps) and the drain engine's (560 ps, minimum 0 ps) leave the wire between them a window that is
  22.9 ps short at SS in the release table (+11.1 ps of setup against -34.0 ps of hold), so no delay
  on the tile's side closes it; its hold check is kept out of the copies;
- slice 0's ``in_data``, setup -19.1 ps at SS (``in_data[64]``), and the drain engine's ``drn_*``
  outputs, setup -20.3 ps at SS and -13.5 ps at FF (``drn_data``), the two setup rows of the release
  run (-14.8, -16.8 and -8.9 ps there), which need a budget move and so a rebuild of both partitions.

Every hold row of the partitions' outputs, down to -97.4 ps in section 7, is positive (worst
+10.3 ps at FF on slice 0), and so are the inputs of slices 2 and 3 at FF (worst +24.0 ps), the
drain engine's scan inputs (+48.5 ps) and slice 0's scan inputs at SS (+72.6 ps).

9. The second release run, after the budget moves
=================================================

The budgets moved from section 8's table: the slice's ``in_data`` from 950 to 980 ps, the drain
engine's ``drn_*`` outputs from 560 to 600 ps and ``drn_ready`` from 560 to 580 ps with a minimum of
-50 ps. Both partitions and the tile were built again in the second release run, and ``make
flat-budget`` read its final databases on 24 December 2026 (``runs/release_2.rst`` section 2.5,
with the table). It leaves 3 outside figures below zero, the slices' ``in_data`` setup at SS
(-8.1 ps on slice 0, -19.9 ps on slice 1, -7.1 ps on slice 3). Every inside figure and every hold
row is positive, and the moved rows hold: ``drn_ready`` +21.2 ps of setup and +18.9 ps of hold at
SS, the ``drn_*`` outputs +10.5 ps of setup at SS.
