.. -----------------------------------------------------------------------------
.. table.rst : table of the implementation runs
.. -----------------------------------------------------------------------------

==========
Run table
==========

Every run that reached a stage is listed in the following table, newest last. Hold is the worse of
SS and FF. Timing is at SS with
5% derates, 10% on the memories and 40 ps of setup uncertainty. Before the clock tree the clocks are
ideal. Overflow and DRC count are given only for runs that reached routing. Area is the standard-cell
area with taps, without macros. Each run's record names its commands and the tool's own lines.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 8 8 8 8 8 30

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - gab_slice
     - placement, 60.5 um die
     - 20.0
     - 0.0
     - 32.6
     - n/a
     - n/a
     - 2,492.9
     - ``place_gab_slice.rst``, missed 54% start utilization (59.0%)
   * - gab_slice
     - placement
     - 21.7
     - 0.0
     - 35.0
     - n/a
     - n/a
     - 2,506.3
     - ``place_gab_slice.rst``
   * - gab_drain
     - placement
     - 22.3
     - 0.0
     - 9.9
     - n/a
     - n/a
     - 4,912.5
     - ``place_gab_drain.rst``
   * - gab_tile
     - placement, routability-driven
     - stopped
     - stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - ``place_gab_tile.rst``, overflow did not converge in 1,830 iterations
   * - gab_tile
     - placement
     - 4.7
     - 0.0
     - 10.7
     - n/a
     - n/a
     - 1,751.1
     - ``place_gab_tile.rst``, 10 slew misses left
   * - gab_tile
     - placement, repair after stitch
     - 7.5
     - 0.0
     - 10.7
     - n/a
     - n/a
     - 1,751.1
     - ``place_gab_tile.rst``, 2 slew misses left
   * - gab_slice
     - run 1, clock tree
     - 7.3
     - 0.0
     - 13.2
     - n/a
     - n/a
     - n/a
     - ``route_gab_slice.rst``
   * - gab_slice
     - run 1, global route
     - -11.1
     - -32.4
     - 14.5
     - 0
     - n/a
     - n/a
     - ``route_gab_slice.rst``
   * - gab_slice
     - run 1, final, extracted
     - -43.8
     - -274.3
     - 6.3
     - 0
     - 0
     - 2,597.0
     - ``route_gab_slice.rst``, ungated branch delayed to its latest branch
   * - gab_slice
     - run 2, clock tree
     - 12.3
     - 0.0
     - 12.7
     - n/a
     - n/a
     - 2,592.1
     - ``route_gab_slice.rst``
   * - gab_slice
     - run 2, global route
     - 13.6
     - 0.0
     - 15.0
     - 0
     - n/a
     - n/a
     - ``route_gab_slice.rst``
   * - gab_slice
     - run 2, final, extracted
     - 33.1
     - 0.0
     - 10.9
     - 0
     - 0
     - 2,595.8
     - ``route_gab_slice.rst``, sign-off FAIL on shift-mode hold of the inputs and the missing record
   * - gab_drain
     - clock tree
     - 15.8
     - 0.0
     - 10.5
     - n/a
     - n/a
     - 8,465
     - ``route_gab_drain.rst``, 3,835 hold buffers, most on scan paths
   * - gab_drain
     - global route
     - 10.9
     - 0.0
     - 14.9
     - 0
     - n/a
     - 8,516
     - ``route_gab_drain.rst``, two repair rounds in 70 min
   * - gab_drain
     - final, extracted
     - 8.4
     - 0.0
     - 9.6
     - 0
     - 0
     - 8,516
     - ``route_gab_drain.rst``
   * - gab_tile
     - clock tree, partition trunk
     - -38.2
     - -83.5
     - 3.4
     - n/a
     - n/a
     - n/a
     - ``route_gab_tile.rst``, 6,794 hold buffers
   * - gab_tile
     - global route, no repair
     - -309.4
     - -38,629.3
     - -246.1
     - 0
     - n/a
     - n/a
     - ``route_gab_tile.rst``, register tree 390 ps later than estimated
   * - gab_tile
     - detailed route, stopped in pass 7
     - n/a
     - n/a
     - n/a
     - 0
     - 92
     - n/a
     - ``route_gab_tile.rst``, first pass without repair
   * - gab_tile
     - global route, second pass
     - -159.2
     - -397.8
     - 15.0
     - 0
     - n/a
     - n/a
     - ``route_gab_tile.rst``, trunks in the bands, scan inputs 159 ps late
   * - gab_tile
     - placement, third pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``route_gab_tile.rst``, channel blockages stopped legalization
   * - gab_tile
     - global route, third pass
     - 5.1
     - 0.0
     - 14.6
     - 0
     - n/a
     - n/a
     - ``route_gab_tile.rst``, trunks, pins in the north band, rowless channels
   * - gab_tile
     - detailed route and final, third pass
     - -0.1
     - -0.1
     - -37.7
     - 0
     - 0
     - n/a
     - ``route_gab_tile.rst``, ECO failed (103 slew violators), final from the detailed route
   * - gab_tile
     - ECO stage, repair margins
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 13, stopped on DRT-1231, no final database
   * - gab_slice
     - final, rebuild
     - 33.1
     - 0.0
     - 10.9
     - 0
     - 0
     - n/a
     - ``route_gab_slice.rst`` section 7, SIGNOFF PASS
   * - gab_drain
     - final, rebuild
     - 16.4
     - 0.0
     - 7.0
     - 0
     - 0
     - n/a
     - ``route_gab_drain.rst`` section 9, scan enable repaired at global route, SIGNOFF PASS
   * - gab_tile
     - final, rebuild on early drain views
     - -14.5
     - -65.1
     - 7.1
     - 0
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 14, SIGNOFF FAIL (setup -9.3 ps, clocks, IR, macros)
   * - gab_tile
     - clock tree, register groups
     - 10.9
     - 0.0
     - 19.9
     - n/a
     - n/a
     - n/a
     - ``route_gab_tile.rst`` section 15.3, skew 63.1 ps at SS, farthest 44.3 ps from the mean
   * - gab_tile
     - global route, one repair round
     - -5.3
     - -5.3
     - 5.4
     - 0
     - n/a
     - n/a
     - ``route_gab_tile.rst`` section 15.3, second round took setup to -66.6 ps (two runs)
   * - gab_tile
     - detailed route, extracted in the ECO stage
     - -10.8
     - n/a
     - -10.2
     - n/a
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 15.5, ECO setup round stopped twice with signal 11
   * - gab_tile
     - ECO stage, setup and hold rounds, extracted
     - 10.3
     - n/a
     - 20.3
     - n/a
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 15.5, no final stage or sign-off yet
   * - gab_slice
     - sign-off again, operation budget 780 ps
     - 42.2
     - 0.0
     - 10.9
     - n/a
     - 0
     - n/a
     - sign-off run of 23 December 2026, SIGNOFF PASS, 28 checks passed
   * - gab_tile
     - final stage and first whole sign-off of the rebuild
     - 10.4
     - 0.0
     - 20.3
     - n/a
     - 7
     - 2,220.5
     - ``route_gab_tile.rst`` section 15.6, SIGNOFF FAIL on the rule deck (one partial via) and the macros check
   * - gab_tile
     - ECO stage again, 60 ps margin at the partitions' inputs
     - 3.0 (with the margin)
     - n/a
     - 20.1
     - n/a
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 15.8, 36 cells resized, 156 hold cells
   * - gab_slice
     - release run, whole sign-off
     - 47.7
     - 0.0
     - 5.5
     - n/a
     - 0
     - 2,534.2
     - ``release.rst`` section 2.2, SIGNOFF PASS, lock not compared
   * - gab_tile
     - final stage and second whole sign-off, after the margin ECO
     - 10.4
     - 0.0
     - 20.1
     - n/a
     - 0
     - 2,220.9
     - ``route_gab_tile.rst`` section 15.9, SIGNOFF OPEN (macros pending); flat +3.3 / +8.1 ps
   * - gab_slice
     - sign-off again, test budgets 940 and 960 ps
     - 19.2
     - 0.0
     - 10.9
     - n/a
     - 0
     - n/a
     - sign-off run of 23 December 2026, SIGNOFF PASS, 28 checks passed
   * - gab_drain
     - release run, second start (661f865): global route, old stitching
     - -38.6
     - -376.6
     - -5.5
     - n/a
     - n/a
     - n/a
     - ``release.rst`` section 2.2; stopped at the detailed-route gate on ``scan_in[0]``
   * - gab_drain
     - release run, third start (0450770): global route
     - -22.5
     - -45.6
     - -6.1
     - n/a
     - n/a
     - n/a
     - ``release.rst`` section 2.4; stopped at the gate on FF hold after the electrical round
   * - gab_slice
     - release run (0450770 and f1ec0bb): sign-off
     - 53.5
     - 0.0
     - 6.4
     - n/a
     - 0
     - 2,547.6
     - ``release.rst`` sections 2.4 and 2.5, SIGNOFF PASS, 28 checks, figures repeated exactly
   * - gab_drain
     - release run (f1ec0bb): global route with hold round after the electrical round
     - -22.5
     - -45.6
     - 15.0
     - n/a
     - n/a
     - n/a
     - ``release.rst`` section 2.5; passed the gate, detailed route running at the session's end
   * - gab_tile
     - trial with budget views, from the development placement: ECO stage
     - 4.4
     - n/a
     - 14.8
     - n/a
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 16; WNS with the 60 ps partition margin and the budgets; slice 0 data budget +27.9 ps
   * - gab_tile
     - trial with budget views: final stage, flat timing at SS and FF
     - 18.8
     - 0.0
     - 7.4
     - n/a
     - n/a
     - n/a
     - ``route_gab_tile.rst`` section 16.4; flat figures; 24 budget figures below zero outside against 33
   * - gab_tile
     - trial with budget views: sign-off checks other than design, bench, macros and rule deck
     - 10.1
     - n/a
     - 14.8
     - n/a
     - n/a
     - 2,208
     - ``route_gab_tile.rst`` section 16.4; SIGNOFF PARTIAL, 13 passed; IR 1.17%/1.28%; clock slew 59.1 ps at TT
   * - gab_tile
     - trial with output delays in the budget views: global route
     - -13.5
     - -71.1
     - 9.7
     - 0
     - n/a
     - n/a
     - ``route_gab_tile.rst`` section 16.5; slice 0 ret_valid -8.6 ps; within the detailed route's gate
   * - gab_drain
     - release, seventh start: ECO stage, setup round with buffer removal
     - -32.6
     - n/a
     - 12.5
     - n/a
     - n/a
     - n/a
     - ``release.rst`` section 2.7; stopped with RSZ-0074; resizing alone left -32.6 ps (scratch)
   * - gab_drain
     - scratch, ECO setup round with resizing and pin swaps (estimate)
     - 13.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst`` section 2.7; taken into the flow by commit 93d4352; release's eighth start repeats it
   * - gab_tile
     - release, global route on the partitions' early views
     - -23.2
     - -2,155.0
     - -0.1
     - 0
     - n/a
     - n/a (54,653 um2 design area)
     - ``release.rst`` section 2.10; hold at FF on ``u_drain/drn_ready``, held at the detailed-route gate
   * - gab_tile
     - release, detailed route on the early views
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``release.rst`` section 2.12; 1,658 s on 9 threads, 379,811 um of wire
   * - gab_tile
     - scratch, ECO stage on the release detailed route with the early views
     - -41.8
     - n/a
     - 11.2
     - n/a
     - 0
     - n/a
     - ``release.rst`` section 2.13; setup round stopped with RSZ-0074 in buffer removal after resizing reached +0.02 ps (estimate)
   * - gab_drain
     - release, ECO stage with resizing and pin swaps, extracted
     - -34.8
     - n/a
     - 11.9
     - n/a
     - 0
     - n/a (8,577 um2 design area)
     - ``release.rst`` section 2.13; -32.6 ps before the round, whose estimate read +13.6 ps
   * - gab_drain
     - scratch, third ABC round, global route
     - 23.0
     - 0.0
     - 15.1
     - 0
     - n/a
     - n/a (8,478 um2 design area)
     - ``route_gab_drain.rst`` section 10; release build -22.5 ps at the same stage; taken into the flow by commit af10ecb
   * - gab_drain
     - release, global route with the third ABC round
     - 23.0
     - 0
     - 15.1
     - 0
     - n/a
     - n/a
     - ``release.rst`` section 2.16; -57.1 ps after routing, the scratch build's figures repeated
   * - gab_tile
     - release, global route on the new early views
     - -9.8
     - -23.4
     - 8.6
     - 0
     - n/a
     - n/a
     - ``release.rst`` section 2.16; with the 60 ps margin at the partitions' pins; -5.5 ps before the electrical round
   * - gab_drain
     - release, detailed route and ECO stage, extracted
     - 11.2
     - 0
     - 4.3
     - n/a
     - 0
     - n/a
     - ``release.rst`` section 2.16; detailed route 4,500 s on 6 threads; the ECO stage changed nothing
   * - gab_slice
     - release, ECO stage with the slew repair at drivers, extracted
     - 53.9
     - 0
     - 6.4
     - n/a
     - 0
     - n/a
     - ``release.rst`` section 2.17; 2 buffers at drivers, no violator left
   * - gab_tile
     - release, ECO stage on the final views, extracted
     - -10.0
     - n/a
     - 20.6
     - n/a
     - 0
     - n/a
     - ``release.rst`` section 2.17; on the budget copies with the margin; 33 cells resized, 336 hold cells, worst slew 314.5 ps; 4,694 s on 9 threads
   * - gab_slice
     - release, sign-off (SIGNOFF PASS, 28 checks; 29 with ``--release``)
     - 53.87
     - 0
     - 6.40
     - n/a
     - 0
     - 2,548.1
     - ``release.rst`` section 2.17; 54.07 mW, IR drop 0.646% and 0.822%
   * - gab_drain
     - release, sign-off (SIGNOFF PASS, 28 checks; 29 with ``--release``)
     - 11.19
     - 0
     - 4.27
     - n/a
     - 0
     - 5,316.1
     - ``release.rst`` section 2.17; 14.37 mW, IR drop 0.222% and 0.232%
   * - gab_tile
     - release, sign-off (SIGNOFF PASS, 30 checks; 31 with ``--release``)
     - 4.42
     - 0
     - 20.55
     - n/a
     - 0
     - n/a
     - ``release.rst`` section 2.17; 236.18 mW, IR drop 1.166% and 1.279%, port registers within 52.5 ps of the mean, worst slew 314.5 ps
   * - all levels
     - release, flat timing of both levels, functional mode (FLAT PASS)
     - 13.9
     - 0
     - 5.3
     - n/a
     - n/a
     - n/a
     - ``release.rst`` sections 2.17 and 2.18; hold +28.1 ps at SS; budget table with 22 outside figures below zero (section 3)
   * - gab_tile
     - trial after the release: clock tree with the minimum budgets in the copies, on the release partitions
     - 1.6
     - 0
     - 8.3
     - n/a
     - n/a
     - n/a
     - ``route_gab_tile.rst`` section 16.6; on the budget copies; 1,091 delay cells on partition outputs' nets
   * - gab_tile
     - trial after the release: global route
     - -3.8
     - -13.2
     - 3.3
     - 0
     - n/a
     - n/a
     - ``route_gab_tile.rst`` section 16.6; on the budget copies
   * - gab_tile
     - trial after the release: final (detailed route, ECO, extraction)
     - 3.7
     - 0
     - 18.8
     - n/a
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 16.6; core_clk skew 76.9 ps at SS over 1,563 registers
   * - all levels
     - trial after the release: flat timing of both levels, functional mode (FLAT PASS)
     - 13.9
     - 0
     - 3.0
     - n/a
     - n/a
     - n/a
     - ``flat_budget.rst`` section 8; hold +30.5 ps at SS; budget table with 5 outside figures below zero
   * - gab_tile
     - trial after the release: sign-off of the final databases, without ``--record`` (30 checks passed; ``record`` failed)
     - 4.15
     - 0
     - 19.69
     - n/a
     - 0
     - n/a
     - ``route_gab_tile.rst`` section 16.6; cell area 2,494.2 um2 and wire length 389,830 um over 2% from the recorded release figures; 236.4 mW, IR drop 1.166% and 1.280%, port registers within 48.1 ps of the mean, worst slew 319.0 ps
   * - gab_slice
     - second release run: final stage and sign-off (``--record``), budgets moved
     - 20.74
     - 0
     - 7.35
     - n/a
     - 0
     - 2,542.2
     - ``release_2.rst`` section 2.3; SIGNOFF PASS, 28 checks; final stage +23.1 ps
   * - gab_drain
     - second release run: final stage and sign-off (``--record``), budgets moved
     - 17.78
     - 0
     - 13.19
     - n/a
     - 0
     - 5,332.3
     - ``release_2.rst`` section 2.3; SIGNOFF PASS, 28 checks; ECO stage 3,303 s
   * - gab_tile
     - second release run: global route on the partitions' global route views
     - -22.3
     - -80.5
     - 0.8
     - 0
     - n/a
     - n/a
     - ``release_2.rst`` section 2.4; the start before, on clock tree views, -40.7 ps and hold -29.1 ps (below the detailed route's gate)
   * - gab_tile
     - second release run: final stage
     - 9.2
     - 0
     - 21.1
     - n/a
     - 0
     - n/a
     - ``release_2.rst`` section 2.4; ECO stage 4,964 s ending at -11.4 ps on the budget copies
   * - flat
     - second release run: ``make flat-timing`` and ``make flat-budget``
     - 12.5
     - 0
     - 12.8
     - n/a
     - n/a
     - n/a
     - ``release_2.rst`` section 2.5; FLAT PASS; budget table with 3 outside figures below zero (slices' ``in_data`` setup, down to -19.9 ps)
   * - gab_slice
     - layout after the design repairs: final stage
     - 23.1
     - 0
     - 7.5
     - 0
     - 0
     - 2,542.2
     - ``repair_layout.rst`` section 2.2; the second release run's layout, rebuilt; SIGNOFF PASS, 28 checks
   * - gab_drain
     - layout after the design repairs: placement, 126.144 um die
     - 18.6
     - 0
     - 9.0
     - n/a
     - n/a
     - 6,027.2
     - ``repair_layout.rst`` section 2.2; 37,297 synthesized cells with the staging entries' headers
   * - gab_drain
     - layout after the design repairs: clock tree
     - 11.4
     - 0
     - 10.5
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.2
   * - gab_tile
     - layout after the design repairs: placement, 451.008 um die
     - 34.0
     - 0
     - 8.5
     - n/a
     - n/a
     - 1,703.1
     - ``repair_layout.rst`` section 2.2; early views of the partitions
   * - gab_drain
     - layout after the design repairs: global route
     - 30.5
     - 0
     - 8.8
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.3; 5,281 s, the first setup round about 70 minutes
   * - gab_tile
     - layout after the design repairs: clock tree
     - -7.1
     - -8.3
     - 17.5
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.4; partitions' global route views
   * - gab_tile
     - layout after the design repairs: global route
     - -105.1
     - -1,721.6
     - 24.8
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.4; failed the detailed route's gate, delay cells on the ``acc2_valid`` to port gate path
   * - gab_tile
     - layout after the design repairs: global route trial with the wrapper of ``flow/6_groute_top.tcl``
     - -34.2
     - -171.8
     - 1.2
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.5; clock tree database of section 2.4; round 1 ended at -22.4 ps
   * - gab_tile
     - layout after the design repairs, crossbar reset register kept: clock tree
     - -2.3
     - -2.9
     - -26.5
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.5; 2,569 s on 6 threads
   * - gab_tile
     - layout after the design repairs, crossbar reset register kept: global route
     - n/a
     - n/a
     - n/a
     - 164
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.5; stopped with GRT-0116 at the accumulate pins of ports 0 and 1
   * - gab_tile
     - accumulate pins 3.0 tracks apart: clock tree
     - -15.9
     - -36.6
     - 20.6
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.6; 2,522 s on 6 threads
   * - gab_tile
     - accumulate pins 3.0 tracks apart: global route
     - -64.4
     - -148.1
     - 4.8
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.6; failed the detailed route's gate on a port hold chain
   * - gab_drain
     - new machine, one site of padding: clock tree
     - -35.7
     - -35.7
     - 9.6
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.7; 7,492 hold buffers
   * - gab_drain
     - new machine, one site of padding: global route
     - -66.6
     - -7,102.0
     - -106.8
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.7; first repair round, then GRT-0183 in the second
   * - gab_drain
     - new machine, no padding: placement
     - 18.6
     - 0
     - 9.0
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.7; 725 s on 8 threads
   * - gab_drain
     - new machine, no padding: clock tree
     - 11.4
     - 0
     - 10.5
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.7; 7,508 hold buffers, 1,085 s on 10 threads
   * - gab_drain
     - new machine, no padding: global route
     - 30.5
     - 0
     - 8.8
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.8; 4,420 s on 10 threads
   * - gab_tile
     - HB4xp67 port hold chains, trial on the padded drain engine's views: global route
     - -18.7
     - -18.7
     - 0.9
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.7; 1,521 s on 5 threads
   * - gab_tile
     - HB4xp67 port hold chains: clock tree
     - -15.9
     - -36.3
     - 20.1
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.8; 3,102 s on 5 threads
   * - gab_tile
     - HB4xp67 port hold chains, last setup round: global route
     - 7.7
     - 0
     - 15.6
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.8; 1,665 s on 5 threads
   * - gab_drain
     - third build, RVT delay cells for hold: clock tree
     - 11.9
     - 0
     - 11.8
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.9; 1,434 hold buffers, 547 s on 8 threads
   * - gab_drain
     - third build, RVT delay cells for hold: global route
     - 30.1
     - 0
     - 7.8
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.9; 1,514 s on 8 threads
   * - gab_tile
     - third build: placement
     - 33.7
     - 0
     - 10.3
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.9; 343 s on 4 threads
   * - gab_tile
     - third build: clock tree
     - -1.9
     - -1.9
     - 22.4
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.9; 426 hold buffers, 2,029 s on 4 threads
   * - gab_tile
     - third build: global route
     - 19.7
     - 0
     - 8.7
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.9; 1,479 s on 4 threads
   * - gab_tile
     - third build: detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``repair_layout.rst`` section 2.9; 3,237 s on 6 threads
   * - gab_drain
     - fourth build, small gated branches driven by their gates: clock tree
     - 12.4
     - 0
     - 11.6
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.10; 2,264 hold buffers, 445 s on 8 threads
   * - gab_drain
     - fourth build, small gated branches driven by their gates: global route
     - 5.8
     - 0
     - 7.6
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.10; 832 s on 8 threads
   * - gab_tile
     - fourth build: placement
     - 46.3
     - 0
     - 8.2
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.10; 360 s on 4 threads
   * - gab_tile
     - fourth build: clock tree
     - -17.1
     - -22.5
     - 20.8
     - n/a
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.10; 742 hold buffers, 8,635 s on 4 threads
   * - gab_tile
     - fourth build: global route
     - -9.7
     - -9.7
     - 0.7
     - 0
     - n/a
     - n/a
     - ``repair_layout.rst`` section 2.10; 1,185 s on 4 threads
   * - gab_tile
     - fourth build: detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - ``repair_layout.rst`` section 2.10; 4,042 s on 5 threads
