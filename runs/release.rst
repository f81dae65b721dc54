.. -----------------------------------------------------------------------------
.. release.rst : the release run, make signoff from a clean checkout
.. -----------------------------------------------------------------------------

===========
Release run
===========

1. How it is run
================

The release run is one ``make signoff`` in a clean clone of the repository, with ``build/`` linked
to an empty folder and the thread counts pinned:

::

   git clone <repository> gab && cd gab
   mkdir <empty folder> && ln -s <empty folder> build
   make -k -j 2 signoff ROUTE_THREADS=6 SIGNOFF_J=6 ROUTE_THREADS_gab_tile=9 SIGNOFF_J_gab_tile=9 \
        ROUTE_THREADS_gab_drain_7_eco=14 ROUTE_THREADS_gab_drain_8_final=14

Placement runs on ``PNR_THREADS`` = 8 and synthesis on ``SYNTH_THREADS`` = 4, both fixed in the
flow, and the two partitions are built side by side (``-j 2``), each stage on 6 threads. The tile's
stages and its sign-off run take 9 (``ROUTE_THREADS_gab_tile`` and ``SIGNOFF_J_gab_tile``), and the drain engine's ECO and final stages 14, since the tile then
only waits for the drain engine's final views (``ROUTE_THREADS_<level>_<stage>``, from the
thirteenth start on). From
commit c9a9615 the tile is built up to its detailed route on the partitions' early views, beside the
drain engine's routing, so that 6 and 9 threads share the machine's 15 cores; the sixth to eighth
starts gave the tile 10, when it was to run alone after both partitions, but it had run only its
synthesis steps by then. The partitions' stages and sign-off runs never ran with another count.
From the eleventh start on, ``-k`` keeps make going on the targets that do not depend on a failed
one. A serial run
from sources to the last own check takes longer than one working session, so the run is
resumable:
``flow/content_stamps.py`` dates every tracked file by its content before make reads a date, so that
a stopped ``make signoff`` started again in the same folder redoes only the stage that was running
and the stages whose inputs' content changed. Each level's sign-off run is a file target of its own
(``build/signoff/full_<level>.done``). Every start of the run is listed below with its commit and
the stages that it ran, so that the figures of each stage can be traced to the sources that made
them.

2. Starts
=========

2.1 23 December 2026, commit 1ffaef2
------------------------------------

Started at 04:00 UTC beside the development build's runs. It synthesized every level and built the
slice through detailed routing (stage times in s: floorplan 14, grid 31, placement 301, clock tree
185, global route 307, detailed route 2,407) and placed the drain engine (1,558 s). It was stopped
in the drain engine's clock tree stage because the drain engine's test budgets changed
(``constraints/gab_drain.func.sdc``, commit 1f052f9).

2.2 23 December 2026, commit 661f865
------------------------------------

Started again in the same folder once the slice's detailed route had ended. The content stamps kept
the slice's stages and every level's first synthesis step (the RTL was unchanged) and redid the
drain engine and the tile from the step that reads their constraints. It finished the slice (ECO
stage 448 s, final stage 566 s, views 105, 85 and 210 s) and ran the slice's whole sign-off, which
gave SIGNOFF PASS with 27 checks passed. Its figures: setup +47.7 ps, hold +5.5 ps, IR drop 0.774%,
21,406 placed cells, 2,534.2 um2 of cell area, 54.0 mW on the workload. The lock check was not
applicable in that run, because the clone stood where the project's locked limits could not be
found, so the slice's sign-off is run again at the next start (its ``.done`` file was removed). The
drain engine was placed (3,002 s), its clock tree built (1,632 s) and globally routed (4,855 s).
Its detailed route did not start: the gate at the head of that stage stopped it
(``DRT-ERROR setup slack at global route is -38.6 ps, below -25 ps``, make exit 2 after 10,736 s).
The clone had been brought to commit bb18933 before the tile's grid stage, which that commit
changes (``flow/pdn_vias.tcl``); no stage that had run reads a file that it changed.

The drain engine's worst paths at global route (``build/gab_drain/reports/6_groute_setup.rpt`` of
the release folder) were of two kinds:

- ``scan_in[0]`` to ``u_scoreboard.notice_word[1]_reg`` (-38.6 ps) and ``scan_in[1]`` (-27.6 ps).
  With the scan input budget at 1,050 ps, 200 ps of the cycle is the drain engine's, and the port
  itself drove 35.9 fF of wire to a buffer next to the chain's first flop (94.5 ps, 118 ps of
  slew). All scan ports stand at the east end of the north edge, and the chains were strips along
  the longer side of the flops' box, so chain 0 began in the southernmost strip, 199 um from its
  port. The path was -40.3 ps already after placement, where the repair cannot reach a port's own
  net.
- ``u_regs.request_addr[7]_reg`` to ``u_scoreboard.overrun[*]_reg`` (-33.4 ps and seven more
  endpoints below -15 ps), the register write decode that clears a bucket's overrun flag. The
  development build, placed on eight threads, repaired the same paths to +25.1 ps at global route.

2.3 Changes after the second start
----------------------------------

Later in the same session the slice's and the drain engine's test budgets moved again, from the flat
budget table of the rebuilt tile (``flat_budget.rst`` section 6). The release run was not started
again on them in that session, so its next start rebuilds both partitions from the step that reads
their constraints; the slice's figures above are therefore not those that the release will carry.

Commit 0450770 changed the scan stitching (``flow/scan_stitch.tcl``) at the cause of the first kind:
the strips are taken along whichever side of the box gives the shorter wires from the ports to the
chains' ends, the serpentine in each strip is tried with both parities of its band count and in
both directions, and the port buffers stand at the ports, so that the long wires to the chains'
ends are driven by cells, which repair buffers. The stitch procedure, run on the development
build's ``4_place.odb`` of each level, put the wires from the ports to the chains' ends at 322.7 um
on the drain engine, heads 7.5 to 92.5 um from their ports, against 992.5 um and heads 96.9 to
198.5 um by the old procedure on the same placement, and at 161.7 um on the slice (heads 5.4 to
22.6 um) against 691.7 um (heads 53.8 to 134.7 um). The chains' own lengths changed little (drain
engine 2,015 to 2,553 um against 2,078 to 2,683 um). The tile's chains now take strips by y.

2.4 23 December 2026, commit 0450770
------------------------------------

Started at 10:13 UTC with ``make -j 2 signoff ROUTE_THREADS=6 SIGNOFF_J=6`` in the same folder,
with the project's locked limits reachable for the lock check. It rebuilt both partitions from the
Vt step, which reads their constraints. Stage times in s, slice and drain engine: floorplan 12 and
12, grid 21 and 44, placement 235 and 1,064, clock tree 179 and 1,308, global route 187 and 4,687;
the slice's detailed route 1,354, ECO 994, final 120, views 41, 41 and 37.

- The drain engine's global placement repeated the second start's to the figure (-274.9 ps), as
  the pinned thread count should give. With the new stitching its chain heads lay 7.2 to 96.9 um
  from their ports, and setup after placement was +23.8 ps where the second start had -40.3 ps.
  At global route it reached -22.5 ps after two repair rounds, within the gate, on the overrun
  clear paths of section 2.2.
- The slice gave ``SIGNOFF PASS gab_slice: 28 passed`` (not applicable: frozen, antenna,
  rebuilt, levels, faults, record), with the lock check run: setup +53.5 ps, hold +6.4 ps,
  2,547.6 um2 of cells, 54.1 mW on the workload. Its hand-off copy was written.
- The drain engine stopped at the detailed-route gate again, on hold this time
  (``DRT-ERROR hold slack at global route is 25.1 ps at SS and -6.1 ps at FF``, make exit 2 after
  7,262 s). Its last electrical round, which frees scan enable, had taken FF hold from +15.0 to
  -6.1 ps on a shift path, ``u_scoreboard.increment[134]_reg`` to the SI pin of its chain
  neighbour through the hold buffer of the round before. The first start's drain engine showed
  the same step (+14.8 to -5.5 ps), and the development build's (+15.1 to +4.9 ps).

Commit f1ec0bb repairs hold once more at global route when the electrical round leaves it below
zero at either corner (``flow/6_groute.tcl``).

2.5 23 December 2026, commit f1ec0bb
------------------------------------

Started at 12:19 UTC in the same folder with the same command. The change to the global-route
stage reran both partitions from that stage. The slice, whose global route has no electrical round,
repeated its figures to the last digit (global route 176 s, detailed route 1,721 s, ECO 1,179 s, final
161 s, views 56, 45 and 46 s; ``SIGNOFF PASS gab_slice: 28 passed``, setup +53.45 ps, hold +6.37 ps,
2,547.6 um2 of cells, 149,540 um of wire, 54.071 mW), as the pinned thread counts should give. The
drain engine's global route repeated the third start's first round (-64.7 ps, then -29.6 ps).

2.6 23 December 2026, commit e76604e
------------------------------------

Started at 15:31 UTC in the same folder with the same command, after a pull of the commits up to
e76604e (the tile's budget views in its ECO stage, records and documents). The slice's sign-off
ran again because tracked files had changed, and repeated its figures to the last digit
(``SIGNOFF PASS gab_slice: 28 passed``, setup +53.45 ps, hold +6.37 ps); its hand-off was written
again. The drain engine's detailed route began again from its global route database.

2.7 23 December 2026, commit b969ee1
------------------------------------

Started at 17:16 UTC, when the drain engine's detailed route had ended (6,337 s), with the tile's
thread counts of section 1 and the budget views with output delays (``route_gab_tile.rst`` section
16.5). The slice's sign-off ran again and repeated its figures (``SIGNOFF PASS gab_slice: 28
passed``). The drain engine's ECO stage read ``ECO before setup SS -32.6 FF 89.5 ps hold SS 36.3 FF
12.5 ps`` on its extracted detailed routes (28 endpoints, ``u_scoreboard.overrun[*]_reg``, from
``u_regs.request_addr``) and stopped in its setup round, 559 s after the start, with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_29668_/Y' and net '_28419_'``:
the resizer's buffer removal move could not build the tree of a three-pin net whose driver and one
load share a routing cell. A global route of the whole design in the same session, tried in a
scratch folder on the same database, stopped the same way. With buffer removal left out, the round
ran without error but changed nothing in 32 iterations (two cells resized, WNS -32.566 ps
throughout).

Two more setup rounds were tried in scratch folders on the same detailed-route database, on six
threads: with every move allowed the round reached -14.6 ps by its tenth iteration and then stopped
with RSZ-0074 in a buffering move on another net (``place10127/Y``); with resizing and pin swaps
only (no buffering, cloning or buffer removal) it ended at +13.6 ps on the stage's estimate
(43 cells resized, 34 of them to another threshold voltage, pins swapped on 89 cells). Commit
93d4352 makes the latter the partitions' setup round (``ECO_SETUP_SKIP`` in ``flow/route.mk``); the
tile's round is unchanged.

2.8 23 December 2026, commit 93d4352
------------------------------------

Started at 19:00 UTC in the same folder with the command of section 1. The changed ECO script
reran the slice's ECO stage, whose only round is electrical and which repeated its figures (3 cells
added, 1 resized, 9 nets rerouted), its final stage, views and sign-off (``SIGNOFF PASS gab_slice:
28 passed``, again). The drain engine's ECO stage repeated the scratch round exactly (41 cells
resized, 266 nets rerouted) and was in its detailed route when the session's runs ended, at 20:49 UTC
in the third optimization iteration (1,208, 451 and 454 violations after iterations 0, 1 and 2).

2.9 23 December 2026, commit 99bf87c, on a new machine
------------------------------------------------------

The session of the evening of 23 December began on a new machine, without the release folder: the
eighth start's databases were gone, so the run began again from an empty ``build/`` in a fresh
clone, at 21:14 UTC with the command of section 1 (the tile then on 10 threads). This machine ran
the stages faster than the last (in s, slice and drain engine: floorplan 7 and 12, grid 11 and 23,
placement 131 and 782, clock tree 132 and 836; the slice's global route 185 and detailed route 990).
It was stopped at 21:48 UTC, two minutes into the drain engine's global route and at the start of
the slice's ECO stage, to take commit c9a9615.

2.10 23 December 2026, commit c9a9615
-------------------------------------

Started at 21:48 UTC in the same folder, with the tile on 9 threads. Commit c9a9615 builds the tile
up to its detailed route on the partitions' early views, written from their clock tree databases,
so that it no longer waits for the drain engine's routing; its ECO stage reads the final views once
each partition's early and final abstracts are found the same (``flow/same_abstract.py``). The
content stamps kept every stage that had run; the drain engine's global route and the slice's ECO
stage began again. The slice's ECO stage (735 s), final stage (91 s), views (27, 27 and 28 s) and
sign-off followed: ``SIGNOFF PASS gab_slice: 28 passed`` (not applicable: frozen, antenna, rebuilt,
levels, faults, record). Each partition's early views took 12 to 18 s a corner, and the slice's early
abstract came out the same as its final one, 4,457 lines. The tile was floorplanned (8 s), its grid
built (221 s), placed (312 s: WNS +53.8 ps, 46.1% utilization, 10,119 cells), its clock tree built
(128 s: insertion 555.7 ps and skew 57.1 ps at SS, WNS +8.5 ps, hold +33.1 and +15.1 ps) and globally
routed (695 s). The drain engine's global route (3,305 s) repeated the eighth start's figures, as the
pinned thread count should give: -64.7 ps, -29.6 ps after the first repair round, -22.5 ps after the
second, hold +36.2 and +15.0 ps after the last hold round.

The tile's global route ended at -23.2 ps of setup and -0.1 ps of hold at FF, on one input of the
drain engine timed on its early view (``u_drain/drn_ready``, which the hold repair did not raise in
its last round: ``RSZ-0064``, 13 buffers inserted elsewhere), and its detailed route did not start:
``DRT-ERROR hold slack at global route is 30.9 ps at SS and -0.1 ps at FF``. make stopped at 22:43
UTC (exit 2) once the drain engine's global route had ended, so the drain engine's detailed route
waited 18 minutes. Commit 6da04ec lets the tile's detailed route start with hold down to -5 ps at FF
(``DROUTE_MIN_HOLD_PS_gab_tile``), since its ECO stage repairs hold below 20 ps on the extracted
wires with the final views.

2.11 23 December 2026, commit 6da04ec
-------------------------------------

Started at 23:04 UTC in the same folder with ``make -k``, so that a stage that fails no longer holds
back the targets that do not depend on it. The drain engine's detailed route began from its global
route database; the slice's sign-off ran again, because tracked files had changed
(``SIGNOFF PASS gab_slice: 28 passed``), and the tile's detailed route began.

The tile's hold miss at ``u_drain/drn_ready`` was then looked at on a copy of its global route
database. The drain engine's input has 20 fF of pin capacitance in its early view and is fed straight
from the tile's input buffer; ``repair_timing -hold`` run again on that database alone reported
``RSZ-0064`` and inserted nothing on that net, and a BUFx2 in front of the pin would have taken its
setup from +32.8 to -21.6 ps. A BUFx6f placed just outside the drain engine's edge in front of the
pin gave +8.8 ps of hold at FF and kept +14.6 ps of setup with the partition margin, and the
legalizer moved it 3.4 um. Commit 91bce97 makes that the ECO stage's fallback after its hold repair
(``flow/hold_endpoints.tcl``). The running make had read the old ``flow/route.mk``, which does not
pass the fallback's cells, so the run was started again.

2.12 23 December 2026, commit 91bce97
-------------------------------------

Started at 23:13 UTC in the same folder with the command of section 1. The drain engine's detailed
route began again from its global route database, nine minutes after its last start, and the
slice's ECO stage ran again on the changed script. The slice repeated its ECO figures (3 cells added,
1 resized, 9 nets rerouted, setup +53.5 ps, hold +6.4 ps at FF after it; 742 s), its final stage and
views. The tile's detailed route ended with no violation (1,658 s on 9 threads). The drain engine's
detailed route took 71 minutes, with 10,140, 1,245, 860, 11, 1 and 0 violations after its passes.

2.13 24 December 2026, commit 40d420b
-------------------------------------

Started at 00:24 UTC, as the drain engine's detailed route ended, with the drain engine's ECO and
final stages on 14 threads (``ROUTE_THREADS_gab_drain_7_eco=14 ROUTE_THREADS_gab_drain_8_final=14``),
since the tile, routed on the early views, had then only to wait for the drain engine's final views.
The drain engine's ECO stage read the figures of the seventh start (setup -32.6 ps at SS, hold
+36.3 and +12.5 ps), resized 41 cells and rerouted 266 nets, as in the eighth start. The slice's
sign-off ran again because tracked files had changed, and passed again.

A trial of the tile's ECO stage, run meanwhile in a scratch folder on a copy of the tile's detailed
route database with the early views standing in for the final ones (8 threads), repaired the
electrical misses (2 slew violators, 329.4 ps against 320 ps; 3 cells added, 14 nets rerouted) and
then stopped in its setup round with ``[ERROR RSZ-0074] Failed to build tree from global routes for
pin 'wire11964/Y' and net 'net11964'``, the buffer removal move's error of section 2.7, after its
resizing had taken the worst slack from -41.8 to +0.02 ps with the partition margin. Commit 11b3d6e
gives the tile the partitions' moves (resizing and pin swaps), a route.mk setting that the running
make had not read, so the run is started again once the drain engine's ECO stage ends.

The drain engine's ECO stage routed its changes with 1,208, 451, 454, 6 and 0 violations (34 min on
14 threads) and then read ``ECO after setup SS -34.8 FF 89.7 ps hold SS 35.9 FF 11.9 ps`` on the
extracted wires, worse than the -32.6 ps before the round whose own estimate had read +13.6 ps, and
stopped: ``ECO-ERROR setup_slow slack -34.8 ps, -32.6 ps before`` (make exit 2 at 01:06 UTC). The
worst path, ``u_regs.request_addr[4]_reg`` to ``u_scoreboard.overrun[19]_reg``, runs through 35
cells, most of them SLVT, from the register write decode through the bucket's load select and the
borrow chain of its remaining count (OR4 and OR5 cells) to the overrun flag; 1,145 ps of its data
path are cells and their wires, with no stage that a resize alone could shorten by 35 ps. Three
attempts have now not closed it: repair at global route with a 30 ps margin (-22.5 ps there,
-32.6 ps extracted), the ECO stage's setup round with every move (RSZ-0074) and with resizing and pin
swaps (-34.8 ps). Commit 5faf5f7 makes the ECO stage keep the database before it, with its setup
miss, where that database missed setup alone and the rounds left it worse, so that the drain
engine's sign-off judges it and the tile goes on, as the closure plan asks for a miss that three
attempts have not closed.

2.14 24 December 2026, commit 5faf5f7
-------------------------------------

Started at 01:24 UTC in the same folder with the command of section 1. The changed ECO script reran
the slice's and the drain engine's ECO stages. The slice repeated its figures again, and its
sign-off and hand-off were written again. The drain engine's ECO stage repeated its round and its
figures (-34.8 ps after it) and kept the database before it: ``ECO-REVERTED setup_slow slack
-34.8 ps, -32.6 ps before: the database before the ECO is kept with its setup miss`` (2,692 s on 14
threads). Its final stage (118 s) and views (32, 30 and 30 s) followed, and both partitions' early
abstracts were found the same as their final ones (``build/gab_tile/reports/same_abstracts.txt``:
4,457 lines for the slice, 5,721 for the drain engine). The tile's ECO stage began on the final
views (``ECO before ... setup SS -41.4 ps`` with the partition margin, hold +6.0 ps at FF, one slew
violator) and was stopped with the run at 02:18 UTC, in its electrical round, for the next start.

Meanwhile the drain engine's overrun paths were taken back to synthesis (``route_gab_drain.rst``
section 10): a third ABC mapping round gave them +377.4 ps at synthesis against +295.7 ps, and a
scratch build with it reached +23.0 ps at global route against -22.5 ps, with the release run's
thread counts. Commit af10ecb gives the drain engine that round.

2.15 24 December 2026, commit 7ef1088
-------------------------------------

Started at 02:18 UTC in the same folder with the command of section 1. The changed synthesis script
resynthesizes every level. The drain engine's netlist changes (32,531 cells), so the drain engine is
rebuilt from synthesis and the tile, whose early views come from the drain engine's clock tree
database, from its floorplan; the slice's netlist is the same as before, byte for byte, but make
remakes its stages from the new file's date. The drain engine's placement (399 s: WNS +22.0 ps,
35,117 cells, SLVT 1.7%) and clock tree (215 s: +11.1 ps, hold +36.6 and +13.0 ps) repeated the
scratch build's figures of ``route_gab_drain.rst`` section 10, and its global route had begun when
the session's runs ended.

2.16 24 December 2026, commit 7ef1088
-------------------------------------

Started at 02:43 UTC in the same folder with the command of section 1, after the previous
session's runs had ended in the drain engine's global route. Make redid that stage from its
clock tree database (1,840 s beside the slice's stages: WNS -57.1 ps after routing, -19.7 ps after
the first repair round, +23.0 ps and TNS 0 after the second, hold +38.4 ps at SS and +15.1 ps at
FF, no antenna violation), the same figures as the scratch build of ``route_gab_drain.rst``
section 10. The drain engine's early views were written again from its new clock tree database
(17, 16 and 14 s). The slice redid its stages from its detailed route (1,026 s; ECO 677 s, final
64 s, views 23, 21 and 18 s) and its sign-off gave ``SIGNOFF PASS gab_slice: 28 passed``, setup
+53.45 ps, hold +6.37 ps, 2,547.6 um2 of cells, 54.071 mW, the figures of section 2.5.

The tile, on the new early views: floorplan 5 s, grid 183 s, placement 270 s (WNS +48.9 ps, 10,152
cells, 46.1% utilization, SLVT 0.1%), clock tree 148 s (built -53.5 ps, legalized +6.2 ps, hold
+45.6 ps at SS and +22.2 ps at FF; insertion 552.8 ps and skew 60.1 ps at SS over the registers),
global route 659 s (-20.5 ps after routing, -5.5 ps after its repair round, -9.8 ps and TNS
-23.4 ps after the electrical round, hold +41.0 ps at SS and +8.6 ps at FF, no antenna
violation).

The drain engine's detailed route took 4,500 s on 6 threads beside the tile (0 violations). Its ECO
stage (114 s) found setup +11.2 ps at SS and +90.8 ps at FF, hold +32.9 and +4.3 ps, and no slew
or capacitance violator on the extracted wires, and left the database unchanged; final 160 s,
views 45, 45 and 46 s. Both abstracts matched their early ones (slice 4,457 lines, drain engine
5,721), so the tile's ECO stage began on the final views: before it, setup -16.9 ps at SS (with
the partitions' margin) and +167.4 ps at FF, hold +46.2 and +1.5 ps, and one slew violator
(341.5 ps at ``_10596_/Y``), for which its electrical round added 2 cells.

The drain engine's sign-off gave ``SIGNOFF FAIL gab_drain (not signed off): 27 passed; failed:
slack``. Setup passed (+11.19 ps at SS, ``u_regs.request_addr[2]_reg`` to
``u_scoreboard.overrun[26]_reg``), the functional mode's hold too (+4.27 ps at FF), and every other
check; the shift mode missed hold at every corner on 4 of 10,271 endpoints, by -34.6 ps at SS,
-29.5 ps at TT and -24.9 ps at FF, from ``scan_in[0]`` to ``scan_in[3]`` into the chains' first
flops (``u_regs.g_bucket[13].batches_value[2]_reg`` the worst, clocked behind its bucket's clock
gate 22 ps after the mean arrival at FF). The shift constraints gave the scan inputs a minimum of
0 ps, where the functional ones give 100 ps for the same wires from the tile, and the flow repairs
hold in the functional mode. Commit ff2a313 gives them the minimum of 100 ps in the shift mode too
(``constraints/gab_drain.shift.sdc``, with the sign-off port entry). It changes no stage's input, so
no layout was rebuilt; it was pulled into the release folder during the tile's ECO stage, and the
drain engine's and the slice's sign-off runs (remade because a tracked file changed) were started
at 04:52 UTC in a second make of the two ``.done`` targets beside the first, which cannot reach the
tile's sign-off without the drain engine's.

The tile's ECO stage then showed why it would not end clean: its electrical round left three pins
over the slew limit of 320 ps at SS on the extracted wires, one more than before it. repair_design
had taken ``HB1xp67``, a hold delay cell, as the repeater of an 86 um net (``wire14272``, 341.0 ps
at its output and 347.7 ps at ``_06630_/C``), and had changed nothing on ``slc_data[129]``, whose
``AO221x2`` drives slice 0's pin at 341.5 ps; repair_design judges nets by its own estimate of the
wires, on which it counted 27 pins within its 10% margin of the limit. A stage that ends with a
violator fails, so the first make was stopped at 05:10 UTC during the setup round's detailed route,
and the second make's sign-off runs with it.

2.17 24 December 2026, commits 14f8995 and b0219f7
--------------------------------------------------

Commit 14f8995 bars the delay cells from the ECO stage's repair_design, as the global route stage
does for its setup repair, and gives each net that broke a limit on the extracted wires and that
repair_design left with the same pins and driver, or that is over a limit on the timer's figures
after it, a ``BUFx12f`` at its driver (``flow/slew_drivers.tcl``). The ECO script changed, so every
level's ECO stage runs again. The seventeenth start (05:11 UTC) stopped in the slice's ECO stage at
the script's own check that the inserted cell exists, which looked the cell up by the name given to
insert_buffer, while insert_buffer appends a number to it. Commit b0219f7 finds the cell as the
driver of its loads' new net, as ``flow/hold_endpoints.tcl`` does, and the eighteenth start began
at 05:15 UTC. In it the drain engine's ECO stage again left its database unchanged (99 s); the
slice's, whose repair_design counted 2 of the 9 pins over the limit on the extracted wires, put a
buffer at the driver of 2 nets (``x_data[182]_reg/QN``, 8 loads, and ``load_slew3947/Y``).

The slice's ECO stage (805 s) ended with no violator, setup +53.9 ps at SS and +147.5 ps at FF,
hold +18.7 and +6.4 ps; final 110 s, views 34, 32 and 27 s. The drain engine's final stage took
182 s and its views 54, 41 and 44 s. Sign-off, from the ``.done`` targets of this make:

- ``SIGNOFF PASS gab_drain: 28 passed``: setup +11.19 ps at SS (``u_regs.request_addr[2]_reg`` to
  ``u_scoreboard.overrun[26]_reg``), hold +4.27 ps at FF, 5,316.1 um2 of cells, 14.37 mW, 32,531
  synthesized cells; the shift mode's hold now passes with the rest (+32.9 ps at SS, +4.3 ps at FF,
  the functional mode's paths).
- ``SIGNOFF PASS gab_slice: 28 passed``: setup +53.87 ps, hold +6.40 ps, 2,548.1 um2 of cells,
  54.073 mW, 20,652 synthesized cells.

Both then ran ``signoff run signoff/NAME.toml --release`` (6 threads each, one after the other,
beside the tile's ECO stage, from 05:40 UTC).

The tile's ECO stage (4,694 s on 9 threads, three rounds, each with a detailed route) on the final
views: before it setup -16.9 ps at SS on the budget copies of the views (with the 60 ps margin at
the partitions' pins), hold +1.5 ps at FF, one slew violator. The electrical round put a
``BUFx12f`` at ``_10596_/Y`` (``slc_data[129]``) and repair_design added 2 buffers, none a delay
cell: no violator was left, the worst slew 314.5 ps at ``_09827_/Y``. The setup round resized 33
cells (setup +5.3 ps), and the hold round, below its 20 ps floor at FF, added 336 cells: setup
-10.0 ps on the budget copies (``u_slice2`` outputs to ``u_merge.ret_data[231]_reg``, the slice's
clock to output raised to its budget), +167.4 ps at FF, hold +46.7 and +20.6 ps, 0 routing
violations, 0 antenna violations.

The tile's final stage followed, and its sign-off (9 threads, from 07:03 UTC, 3,435 s for its
longest check) gave ``SIGNOFF PASS gab_tile: 30 passed; not applicable: frozen, antenna, faults,
record``. Its figures: setup +4.42 ps at SS (``acc0_addr[3]`` to
``u_xbar.drain_register[0].open_any_reg/D``), hold +20.55 ps at FF
(``u_xbar.port_register[2].data[215]_reg`` to ``data[227]_reg/SI``), IR drop 1.166% on VDD at
``u_slice3`` and 1.279% on VSS at ``u_slice2`` (at most 2%), port registers within 52.5, 42.3 and
36.7 ps of the mean of ``core_clk`` at SS, TT and FF (at most 62.5 ps), clock pin slew 42.0 ps at
TT, worst slew 314.5 ps (at most 320 ps), 236.18 mW on the workload, throughput ratio 1.0006,
coverage 100% of lines and 99.7% of branches, mutants 29 of 30 and 18 of 20, the macros check
with 0 differences between each partition's LEF and the layout, and LVS, the rule deck and the
routing check passed. The tile's ``signoff run --release`` began at 07:03 UTC beside it, on 6
threads, and the make went on to the tile's hand-off views and then the project's own checks.

The targets script (``make targets``) then passed on every level: SLVT 0.0% of 21,581 cells
(slice), 5.6% of 39,686 (drain engine) and 0.0% of 19,875 (tile); starting utilization 54.2% and
52.1%; outline 435.5 x 272.2 um, 1.600:1; each channel 10.368 um; no cell and no M1 to M4 shape
in the keep-out; port to memory write 10 cycles; IR drop of a slice and the tile together 1.811%
on VDD and 2.102% on VSS, of the drain engine and the tile 1.388% and 1.511% (at most 3%).

Flat timing of both levels together (``make flat-timing``, 12 sessions, ``FLAT PASS``): worst setup
+13.9 ps at SS and +167.4 ps at FF in the functional mode (within the drain engine), hold +28.1 ps
at SS and +5.3 ps at FF, TNS 0; its three broken cases (a missing SPEF, a short period and slice 2 without its SPEF) failed
as expected. The tile's ``signoff run --release`` gave ``SIGNOFF PASS gab_tile: 31 passed; not
applicable: frozen, antenna, faults``.

The budget table (``make flat-budget``, 6 sessions) left 22 outside figures below zero in 50 groups:
setup -14.8 ps at SS on slice 0's ``in_data[103]`` and -16.8 ps on the drain engine's ``drn_*``
outputs; hold on outputs into late clocked tile registers down to -97.4 ps (drain engine
``reg_err``, in the group with ``reg_rdata``), -83.5 ps (slice 3 ``ret_data[44]``) and -81.1 ps (slice 2) at SS. Every inside
figure (the partition's own side) is positive. Its two broken cases failed as expected. The
``flat-budget`` row of ``signoff/pending`` carries these figures.

2.18 24 December 2026, commit b0219f7, nineteenth start
-------------------------------------------------------

The eighteenth start ended with its working session at 08:23 UTC, in the IR split. The nineteenth
start (08:29 UTC, the command of section 1 in the same folder and at the same commit) found every
stage and sign-off target up to date. The only tracked file that differed from the commit was
``runs/signoff.csv``, which the sign-off runs' ``--record`` writes, so each manifest of the hand-off
views names the commit as ``b0219f7...-dirty``. The make ran the project's own checks again from
the targets script on; flat timing found its 12 sessions up to date and wrote its summary again, and
the budget table read its 6 sessions' logs again. ``MAKE EXIT 0`` came at 08:44:11 UTC.

- ``make targets``: PASS on every level, with the figures of section 2.17.
- ``make flat-timing``: ``FLAT PASS: 12 sessions, 0 problems``, the figures of section 2.17; its
  three broken cases failed as expected.
- ``make flat-budget``: ``BUDGET PASS: 6 sessions, 0 problems`` (the script fails only on a log or
  an SDC that it cannot read), the table of section 2.17 and section 3; its two broken cases failed
  as expected.
- ``make ir-report`` (``build/ir/``): the tile's worst node 8.16 mV on VDD at ``u_slice3`` and
  8.96 mV on VSS at ``u_slice2`` (limit 14.0 mV, 2% of 0.7 V); per partition on VDD ``u_drain``
  1.50 mV and ``u_slice0`` to ``u_slice3`` 5.18, 7.41, 7.96 and 8.16 mV. The split along the worst
  path from the nearest M9 feed, in mV (share of the check's figure):

  ====================== ============== ==============
  Segment                VDD u_slice3   VSS u_slice2
  ====================== ============== ==============
  M9                     2.11 (25.8%)   1.79 (20.0%)
  V8, M9 to M8           0.03 (0.4%)    0.09 (1.0%)
  M8                     1.59 (19.4%)   1.99 (22.2%)
  V7, M8 to M7           0.04 (0.5%)    0.01 (0.1%)
  M7                     0.66 (8.1%)    1.26 (14.0%)
  V6, M7 to M6           0.94 (11.5%)   0.86 (9.6%)
  Partition's M6 pin     1.57 (19.2%)   1.44 (16.1%)
  Not resolved           1.23 (15.1%)   1.53 (17.0%)
  Check's figure         8.16           8.96
  ====================== ============== ==============

  The worst path enters the partition at M6 (271.296, 85.137) with 3.199 mA on VDD and at
  (195.264, 127.953) with 2.930 mA on VSS. Straps: M7 0.544 um, M8 1.7 um, M9 2.0 um; 28 cuts per
  V6 array, 154 per V7 and 270 per V8.
  The maps of this run are committed as ``runs/gab_tile_ir_release_vdd.png`` and
  ``runs/gab_tile_ir_release_vss.png``.
- ``make handoff-boundary``: the tile's Liberty view against its netlist with SPEF and the
  partitions' views, with the standalone SDC of the functional mode (section 3 and
  ``runs/handoff.rst`` section 8).
- ``make handoff-check-broken``: 4 broken cases failed as expected.
- ``make scan-sim`` on the routed netlists: ``SCAN PASS gab_slice: 4 of 4 chains, 1315 of 1315
  flops on chains`` (38 s), ``SCAN PASS gab_drain: 4 of 4 chains, 4806 of 4806 flops on chains``
  (113 s), ``SCAN PASS gab_tile: 24 of 24 chains, 11720 of 11720 flops on chains`` (277 s): the
  tile's own chains hold 521, 521, 521 and 91 flops, the drain engine's 1,201 or 1,202 and each
  slice's 328 or 329.
- ``make scan-sim-broken``: an SI pin opened on chain 2 of the slice failed that chain alone (206
  mismatches, 99 flops on no chain), and an SE pin opened on chain 1 failed that chain alone (184
  mismatches), each ``SCAN CUT PASS``.

After the make, ``make picture-readme`` ran in the same folder on the release databases (5
partitions, 19,875 top cells) and drew the README's picture, ``runs/gab_tile_readme.png``.

3. Results of the release run
=============================

With the nineteenth start, ``make signoff`` has run to its end at commit b0219f7. Every level gave
SIGNOFF PASS in its whole sign-off run (``gab_slice`` 28 checks, ``gab_drain`` 28, ``gab_tile`` 30)
and again with ``signoff run --release`` (29, 29 and 31), and every own script passed, with the
figures of sections 2.17 and 2.18. The commits after b0219f7 change only the README, ``doc/``,
``runs/`` and ``signoff/pending``, and none of them is read by the build; the commit tagged
``v1.0`` is release 1.0.

One row stays open in ``signoff/pending``: ``flat-budget``. The budget table leaves 22 of its
outside figures (the tile's side of a partition's budget) below zero, while flat timing passes and
every inside figure (the partition's side) is positive:

- setup at SS: slice 0's ``in_data`` -14.8 ps (``in_data[103]``); the drain engine's ``drn_*``
  outputs -16.8 ps, and -8.9 ps at FF;
- hold on the partitions' outputs into tile registers: slices down to -83.5 ps at SS (slice 3
  ``ret_data[44]``) and -75.6 ps at FF (slice 2); the drain engine's ``reg_err`` -97.4 ps at SS
  and -66.2 ps at FF, its ``drq*_valid`` and ``drq*_addr`` -11.3 ps at SS;
- hold on inputs: slice 2 and slice 3 ``in_valid``, ``in_op`` and ``in_addr`` -19.1 and -33.7 ps at
  FF, slice 2 and slice 3 ``in_data`` -24.2 and -2.7 ps at FF, the drain engine's ``drn_ready``
  -34.0 ps at SS and -29.5 ps at FF, its scan inputs -8.2 ps at FF, and slice 0's scan inputs
  -0.4 ps at SS.

To find the cause, the worst pin of each hold row was timed through in one flat session at SS and
one at FF on the release databases after the make (75 s each, 4 threads), with the loading part of
``flow/flat_timing.tcl`` and this script, run from the release folder in place of
``flow/flat_budget.tcl`` with the same environment as ``make flat-budget`` gives it:

::

   set ::flat_load_only 1
   source flow/flat_timing.tcl
   foreach p {u_slice3/ret_data[44] u_slice2/ret_data[47] u_slice2/ret_data[40] u_slice0/cmt_addr[0]
              u_slice1/ret_data[39] u_drain/reg_err u_drain/drq0_addr[6] u_drain/drn_ready
              u_slice3/in_addr[5] u_slice2/in_addr[6] u_slice2/in_data[157]} {
     puts "PROBE pin $p"
     report_checks -path_delay min -through [get_pins $p] -format full_clock_expanded -digits 1
   }

Its figures, in ps: the clock pin arrivals of the launching and the capturing register (late for
the capture, early for the launch) and the flat hold slack.

===================== ===================================== ========= ========= ========== ========== ======== ========
Pin                   Capturing register                    Launch SS Launch FF Capture SS Capture FF Slack SS Slack FF
===================== ===================================== ========= ========= ========== ========== ======== ========
u_slice3/ret_data[44] u_merge.ret_data[44]_reg              508.1     317.1     647.3      413.1      85.3     30.3
u_slice2/ret_data[40] u_merge.ret_data[40]_reg              504.8     309.5     643.9      412.4      92.6     19.7
u_slice1/ret_data[39] u_merge.ret_data[39]_reg              489.1     294.8     643.6      412.2      117.1    24.8
u_slice0/cmt_addr[0]  u_merge.cmt_addr[0]_reg               494.5     294.8     623.2      399.8      109.8    21.5
u_drain/reg_err       u_axi_bridge.rsp_err_reg              500.4     322.0     629.3      403.3      88.5     35.5
u_drain/drq0_addr[6]  u_xbar.drain_register[0].addr[6]_reg  510.2     331.0     603.6      360.3      110.7    82.1
u_slice3/in_addr[5]   x_addr[5]_reg (SS), a memory (FF)     511.0     309.7     599.1      376.5      105.9    34.4
u_slice2/in_data[157] u_slice2/x_data[157]_reg              502.0     304.5     580.2      347.5      112.6    56.9
u_drain/drn_ready     u_drain/u_output.drn_valid_reg        506.4     314.4     588.5      376.5      38.1     7.4
===================== ===================================== ========= ========= ========== ========== ======== ========

The paths from the partitions' outputs to the south band's registers (the return merge's
``ret_data`` and ``cmt_addr`` registers behind its clock gate, the AXI4-Lite bridge's response
registers) share only the ``core_clk`` port with the launching register, so the clock reconvergence
pessimism credit is 0.0 ps in flat timing too, and the budget's lack of that credit costs nothing on
them. Their capture clock arrives 128.7 to 154.5 ps after the launch at SS and 81.3 to 117.4 ps at FF:
the tile's clock tree balances its port registers (within 52.5 ps of their mean) and the branches'
means, but clocks these registers, behind the south trunk's eight buffers and the return clock gate,
later than the partitions' registers. The clock tree stage had balanced the return merge's
branch (256 clock pins) at a mean of 551.9 ps at SS on estimated wires
(``build/gab_tile/reports/5_cts_tree_balanced.rpt``), near the ``core_clk`` registers' 551.7 ps and
the slices' means, where the routed tile's flat timing gives ``u_merge.ret_data[44]_reg`` 647.3 ps
with the late derate (616.5 ps without it) and the tile's ``core_clk`` registers a mean of 562.7 ps.
In flat timing the partitions' clock to output path covers the
skew (181.7 ps from ``u_slice3/ret_data[44]_reg/CLK`` to the slice's output buffer at SS, hold
+85.3 ps at SS and +30.3 ps at FF), but the outputs' hold budget of 0 ps promises none of it, so the
outside figure carries the whole skew. On the inputs (the crossbar's registers into the slices and
``drn_ready`` into the drain engine) the partition's capture is clocked 43 to 88 ps after the
launch, and there the two share the north trunk (22.4 ps of credit at SS and 13.6 ps at FF in flat
timing, which the budget does not take).

The slices keep 77.9 ps beyond the outputs' hold budget at SS and 34.8 ps at FF (the inside
columns). No budget split closes the hold rows by itself: the slice outputs' minimum would have to
promise 75.6 ps at FF, where the slice alone keeps 39.8 ps, and the inputs' minimum of 50 ps would
have to fall to 16.3 ps, below the 22.3 ps that the slice alone accepts at FF. The tile's hold
repair, on the partitions' own fast views, meets the partitions' real output delays, not their
budgets. The fix at the cause is in the tile's clock tree: the south band's registers that capture
partition outputs clocked no later than the partitions' registers, which moves the outside hold
figures by the skew removed and takes it from these registers' setup (flat setup out of the slices
is +454.0 ps at SS). The setup rows could close by moving budgets (slice ``in_data`` 950 to 970 ps, the drain
engine's ``drn_*`` outputs 560 to 600 ps (this record first gave 540 ps, the wrong way for an
output's budget), where the inside columns would keep at least 38.5 ps and
360.7 ps), but a budget is in the partitions' SDC, so each move builds and signs off both partitions
and the tile again. Not done in this release.

Weaknesses of the release, from the same run:

- The tile's setup margin at SS is +4.42 ps, and its ECO stage ended at -10.0 ps on the budget
  copies of the slow views (``u_slice2`` outputs to ``u_merge.ret_data[231]_reg``).
- The tile's worst slew is 314.5 ps against 320 ps.
- The tile's ECO stage took 4,694 s on 9 threads with three detailed routes.
- The hand-off Liberty view of the tile is optimistic against its netlist: 49.9 ps of setup at SS
  on the ``acc*`` inputs (with the derates; 2.9 ps without) and 267.2 ps of hold at SS on the
  ``acc*`` outputs (``runs/handoff.rst`` section 8).
- Every timing figure rests on the memories' typical-only Liberty views and is an estimate.
