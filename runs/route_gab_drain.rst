.. -----------------------------------------------------------------------------
.. route_gab_drain.rst : clock tree, routing and sign-off of the drain engine
.. -----------------------------------------------------------------------------

====================================================
Clock tree, routing and sign-off of the drain engine
====================================================

1. Runs
=======

The drain engine was taken from its placed database (``build/gab_drain/4_place.odb``, WNS +22.3 ps
with ideal clocks) to GDS and views by the following command, with OpenROAD 26Q2 on eight threads.
The placement was kept, because the floorplan, grid and placement scripts had not changed in content
since it was made.

::

   make views-gab_drain -o build/gab_drain/4_place.odb ROUTE_THREADS=8

The first start of the clock tree stage was lost after 40 minutes, in its last lines, because the
stage's script was edited while the stage was reading it (``Error: 5_cts.tcl, 435 invalid command
name "}"``). OpenROAD reads a script as it runs it, so scripts are no longer edited under a running
stage. The second start gave the figures below.

2. Clock tree
=============

The drain engine has 4,806 flops, 128 clock gates (two for each bucket's bounds and microbatch
counts) and the staging and request gates, and two memories, each hung on its own BUFx12f. The tree
and timing figures are given in the following table.

=============================== ============ ============
Figure                          SS           FF
=============================== ============ ============
Insertion, registers' mean      310.9 ps     181.2 ps
Skew                            68.6 ps      40.6 ps
Farthest from the mean          44.0 ps      24.1 ps
=============================== ============ ============

Hold repair inserted 3,835 buffers. Of the endpoints that its progress lines name, 286 of 300 are
scan inputs (``SI``) of neighbouring bucket registers, where the chain's short link meets the skew
between two clock gates' branches. The stage took 1,072 s.

=============== ========== ========== ========== ==========
Step            WNS (ps)   TNS (ps)   Hold SS    Hold FF
=============== ========== ========== ========== ==========
Tree built      -15.1      -314.7     -49.0      -34.5
Setup repaired  12.1       0.0        -49.0      -34.5
Hold repaired   12.7       0.0        23.2       15.0
Legalized       15.8       0.0        24.0       10.5
=============== ========== ========== ========== ==========

3. Routing
==========

Global routing found no overflow, with M2 at 55.5% and M3 at 60.5% of their tracks after the
adjustments, against 36.6%, 43.1% and 10.1% on M4 to M6. Setup fell to -29.6 ps on global routes
and was repaired in two rounds with a margin of 30 ps, which took 70 minutes (4,224 s for the
stage), to +10.9 ps with hold at +36.1 ps at SS and +14.9 ps at FF. The cells then take 8,516 um2 at
57%. Detailed routing started with 10,100 violations after its first pass, nearly twice the slice's
5,365, most of them end-of-line keep-outs and rechecks on M2 and spacing on M3, where the bucket
registers' pins are dense.

The violations after each pass were 10,100, 1,224, 736, 12, 3, 3 and 0, which took 2 h 17 min on eight
threads, shared with the tile's runs for most of it. The wire length is 368,696 um with 445,653 vias.
The stage's script was edited (a minimum hold figure for its gate) while this run was reading it, and
the run stopped after it had written ``7_droute.odb`` with ``Error: 7_droute.tcl, 74 invalid command
name "tions"``. Its checks had printed ``DRT violations 0`` and ``DRT antenna violations 0``. The
final stage and the views were made from that database.

::

   make views-gab_drain -o build/gab_drain/7_droute.odb -o build/gab_drain/4_place.odb ROUTE_THREADS=8

4. Figures by stage
===================

Timing is at SS for setup and at SS and FF for hold, in the functional mode, as given in the following
table.

============= ========== ========== ============ ============ ========== =====
Stage         WNS (ps)   TNS (ps)   Hold SS      Hold FF      Overflow   DRC
============= ========== ========== ============ ============ ========== =====
Placed        22.3       0.0        9.9          n/a          n/a        n/a
Tree          15.8       0.0        24.0         10.5         n/a        n/a
Global route  10.9       0.0        36.1         14.9         0          n/a
Final         8.4        0.0        26.3         9.6          0          0
============= ========== ========== ============ ============ ========== =====

The final clock has 302.1 ps of insertion at SS with 69.1 ps of skew over 4,806 registers, and
178.3 ps with 42.9 ps at FF. The final stage took 274 s and the three views 221 s.

5. Sign-off
===========

The whole run was made on the final database, with the views of the same run.

::

   signoff run signoff/gab_drain.toml --out build/signoff/full_gab_drain -j 6 --record

::

   FAIL  electrical   7 of 13 items passed, 496 s
           fail slew/func/SS: 29 pins over; worst u_scoreboard.remaining[281]_reg/SE 0.3729 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 500 s
   FAIL  gatesim      0 of 24 items passed, 1225 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: gab_slice.sv:313: Assertion failed in gab_tile_tb.dut.u_slice1
   PASS  ir           2 of 2 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1327 s
   FAIL  mutants      1 of 2 items passed, 1537 s
           fail all: 50 % (at least 85), 15 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL gab_drain (not signed off): 24 passed; failed: mutants, gatesim, electrical

Setup (+8.4 ps) and hold (+9.6 ps at FF) pass in both modes at every corner, as do DRC, LVS,
routing, clocks, IR drop (0.22% VDD, 0.24% VSS against 1%), power (14.4 mW), coverage and the bench
on the RTL. The three misses are listed in ``signoff/pending``. The slew miss is on the ``scan_en``
net, which the functional constraints hold at 0, so placement and the tree's repair never buffered it.
The gate-level runs stop at the first edge on an assertion of the slice's RTL, from the seed and
all-ones start states, before reset reaches the register that guards it, so they say nothing yet
about the drain engine's netlist. The mutants run shows that the tile bench, which tests the drain
engine where it stands, misses half of the changes to the scoreboard's borrow chains and bound
compares.

The own checks on the same database passed: ``make targets-gab_drain`` (starting utilization 51.9%,
57.0% at the end, SLVT 9.0% of 39,908 cells, IR as above) and ``make scan-sim-gab_drain`` (4 chains
of 1,201 and 1,202 flops, 4,806 of 4,806 flops on chains, 258 s).

7. ECO for the scan enable's slew
=================================

A new stage, ``flow/7_eco.tcl``, runs between detailed routing and the final stage. It extracts the
routed database in a session of its own, reads the SPEF, and counts slew and capacitance violators at
SS and FF with the scan enable free, since repair skips a net that case analysis holds constant. With
none it copies the database unchanged. Otherwise it repairs them with a 10% margin, legalizes only new
and resized cells, strips the wires of every touched net and routes again, and compares setup and
hold before and after with the scan enable held, as the functional mode has it.

::

   make build/gab_drain/6_final.odb ROUTE_THREADS=4 -o build/gab_drain/7_droute.odb
   make views-gab_drain ROUTE_THREADS=4 -o build/gab_drain/7_eco.odb -o build/gab_drain/7_droute.odb
   signoff run signoff/gab_drain.toml --only electrical,timing --out build/signoff/eco_drain_1 -j 4

The stage added 8 buffers, resized 1 cell and stripped 17 nets. Detailed routing nevertheless
worked on far more than those nets: 665 violations after its first pass and four passes in 2 h 15
min on four threads, for 8,864 s in all. The cause was not found. The figures of sign-off before and
after are given in the following table.

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
Slew violators at SS, TT, FF    29, 23, 24       0, 0, 0
Worst slew at SS                373 ps           288.5 ps
Setup at SS, functional         +8.4 ps          +8.4 ps
Hold at SS and FF, functional   +26.3, +9.6 ps   +24.8, +3.5 ps
=============================== ================ ================

Hold at FF fell to +3.5 ps on a scan path (``u_scoreboard.increment[20]`` to the SI pin of
``g_bucket[51].first_value[9]``) where neighbouring nets were rerouted, which is less than the 4 to
6 ps by which flat timing at the top has been seen to read worse than the block alone. On a copy of
its own output the stage found no violator and wrote a database with the same checksum as its input.
Its hold repair round, which runs only when a hold slack falls below zero and below its earlier
value, has not run yet.

8. Whole sign-off after the ECO
===============================

The whole sign-off run was repeated on the ECO's final database and views, with the top bench of
commit ec8bc20 (assertions held off until the first reset, and the scoreboard's edge and state
tests).

::

   signoff run signoff/gab_drain.toml --out build/signoff/full_gab_drain -j 4 --record

::

   PASS  electrical   13 of 13 items passed, 653 s
   PASS  slack        36 of 36 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  mutants      2 of 2 items passed, 1548 s
   SIGNOFF PASS gab_drain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +8.4 ps at SS and hold +3.5 ps at FF (+24.8 ps at SS), in both modes. IR drop is 0.24%
(1.67 mV), power 14.4 mW. The figures are in ``runs/signoff.csv``.

9. Rebuild with the scan enable repaired at global route
========================================================

The build folder was empty on a new machine, so the drain engine was rebuilt by make from synthesis,
with the scan enable repaired in global route's last electrical round (commit f60aa00, a 20% slew and
capacitance margin with scan enable free). The clock tree and the earlier stages ran on eight
threads; the run was stopped as its detailed route started and began again there on twelve, to end
sooner.

::

   make synth
   make views-gab_drain ROUTE_THREADS=8           (stopped as 7_droute started)
   make views-gab_drain ROUTE_THREADS=12

The placement gave the figures of section 1 (WNS +22.3 ps, hold +9.9 ps, 53.7% utilization), and the
clock tree those of section 2 (insertion 181.2 ps and skew 40.6 ps at FF). The stage times were 1,321 s
(placement, beside the slice's runs), 1,090 s (clock tree), 3,179 s (global route), 5,428 s (detailed
route, twelve threads, beside the tile's on six), 165 s (ECO stage), 302 s (final) and 251 s (views).

=============================== ============ ============ ============ ============
Step                            WNS (ps)     TNS (ps)     Hold SS      Hold FF
=============================== ============ ============ ============ ============
Global route                    -30.5        -2,762.9     -4.4         -4.6
Repair round 1                  +11.0        0.0          +36.2        +4.2
Repair round 2                  +25.1        0.0          +36.2        +15.1
Electrical, scan enable free    +25.1        0.0          +28.4        +4.9
Final, extracted                +16.4        0.0          +30.0        +7.0
=============================== ============ ============ ============ ============

The electrical round with scan enable free found 9 slew violations within the margin and inserted 12
buffers on 9 nets. Detailed routing went through 10,275, 1,121, 780, 25, 4, 4 and 0 violations, with
366,848 um of wire and 444,797 vias. The ECO stage then found no slew or capacitance violator at SS or
FF (worst slew 283.7 ps at SS against 320 ps, where the earlier run had 373 ps on scan enable) and hold
met, and copied the database unchanged, so no second detailed route was needed. The final clock has
300.3 ps of insertion with 75.6 ps of skew at SS over 4,806 registers, and 177.2 ps with 48.6 ps at FF.
The views' sessions gave WNS +18.1 ps and hold -0.0 ps at the slow corner, +8.1 ps of hold at the fast
one, without port drivers.

The whole sign-off run on this database and its views, and the own checks:

::

   signoff run signoff/gab_drain.toml --out build/signoff/full_gab_drain -j 6 --record
   make targets-gab_drain
   make scan-sim-gab_drain

::

   PASS  electrical   13 of 13 items passed, 394 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  gatesim      24 of 24 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1378 s
   SIGNOFF PASS gab_drain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +16.4 ps at SS and hold +7.0 ps at FF, power 14.4 mW, wire length 366,850 um; the figures are
in ``runs/signoff.csv``. The targets check passed: starting utilization 51.9%, 57.0% at the end, SLVT
7.5% of 39,745 cells, IR drop 0.223% on VDD and 0.239% on VSS. The scan shift simulation passed: 4
chains, 4,806 of 4,806 flops, 341 s. The slew margin of the ECO stage is no longer needed on this
database: it found no violator, where the run of section 7 found 29.

10. The overrun flags' paths at synthesis
=========================================

The release run's drain engine, built with the test budgets of 23 December, misses setup at -32.6 ps
on its extracted detailed routes, on ``u_scoreboard.overrun[*]_reg`` from ``u_regs.request_addr``
(``runs/release.rst`` section 2.13): a path of 35 cells through the register write decode, the
bucket's load select and the borrow chain of its remaining count, which repair at global route, the
ECO stage's resizing and its pin swaps have not closed. The same path is the worst at synthesis, so
the mapping was tried with other ABC scripts on the drain engine alone, each in a scratch folder with
the flow's own synthesis command and its ``flow/1_synth.tcl`` changed only in ``abc_steps``, and the
netlist before the Vt step (``1_yosys.v``) timed by OpenSTA against ``constraints/gab_drain.func.sdc``
at SS without wires:

=================================================== =============== =============== ===============
ABC script                                           Worst setup     Overrun flags   Cell area
=================================================== =============== =============== ===============
The flow's (two rounds: ``&dch; &nf``, then          +295.3 ps       +295.7 ps       7,270.1 um2
``&syn2; &if -g; &synch2; &nf``)
The same with ``&b -d`` before each round            +297.6 ps       +300.6 ps       7,280.1 um2
The flow's with a third round, ``&st; &if -g -K 6;   +377.4 ps       +377.4 ps       7,299.2 um2
&dch -f; &nf``
=================================================== =============== =============== ===============

ABC's own timing (``stime``, no wires) read 1,398.4, 1,352.7 and 1,262.9 ps for the three. Pin
permutation in the mapper (``&nf -p``) gave the flow's netlist unchanged, and so did a lower ABC
delay target (``CLOCK_PERIOD_PS`` of 1,000 and 1,100 ps), which the flow's own script does not pass
to the mapper. The third round gives the overrun flags 82 ps more at synthesis for 0.4% more cell
area. A scratch build of the drain engine with the third round was then taken to global route, with
the release run's thread counts (placement 8, later stages 6), beside the release run:

::

   make build/gab_drain/6_groute.odb ROUTE_THREADS=6      (flow/1_synth.tcl with the third round)

=============================== ============================ ============================
Step, WNS at SS                 Release build (two rounds)   Third round
=============================== ============================ ============================
Global placement                -274.9 ps                    -227.0 ps
Placed                          +23.8 ps                     +22.0 ps (35,117 cells, SLVT 1.7%)
Clock tree built                -47.7 ps, TNS -8,830.2 ps    -14.7 ps, TNS -811.8 ps
Clock tree legalized            -13.0 ps                     +11.1 ps
Global route                    -64.7 ps                     -57.1 ps
Repair round 1                  -29.6 ps                     -19.7 ps
Repair round 2                  -22.5 ps                     +23.0 ps, TNS 0.0 ps
Hold at the end, SS and FF      +36.2 and +15.0 ps           +38.4 and +15.1 ps
=============================== ============================ ============================

The stages took 470 s (placement), 296 s (clock tree) and 1,272 s (global route), against 782, 836
and 3,305 s for the release build on the same machine: the repair had less to do. The development
build that reached +25.1 ps at global route (section 9) came out at +16.4 ps once routed and
extracted. Commit af10ecb gives the drain engine the third round (``ABC_ROUNDS_gab_drain`` in
``flow/synth.mk``); the slice's netlist is unchanged by it, byte for byte, and the release run was
started again on it.
