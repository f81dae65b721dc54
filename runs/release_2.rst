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
