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
   make -j 2 signoff ROUTE_THREADS=6 SIGNOFF_J=6

Placement runs on ``PNR_THREADS`` = 8 and synthesis on ``SYNTH_THREADS`` = 4, both fixed in the
flow, and the two partitions are built side by side (``-j 2``). A serial run from sources to the
last own check takes longer than one working session, so the run is resumable:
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
drain engine was placed (3,002 s), its clock tree built (1,632 s) and globally routed (4,855 s), and
its detailed route was running at the end of the session on six threads at the lowest priority. The
clone was brought to commit bb18933 before the tile's grid stage, which that commit changes
(``flow/pdn_vias.tcl``); no stage that had run reads a file that it changed.

2.3 Changes after the second start
----------------------------------

Later in the same session the slice's and the drain engine's test budgets moved again, from the flat
budget table of the rebuilt tile (``flat_budget.rst`` section 6). The release run was not started
again on them in this session, and its next start rebuilds both partitions from the step that reads
their constraints; the slice's figures above are therefore not those that the release will carry.

3. Not yet run
==============

The drain engine's detailed route, ECO, final stage, views and sign-off, the whole tile, the tile's
sign-off, the hand-off views of the drain engine and the tile and the project's own checks
(targets, flat timing at SS and FF, the budget table, the IR report, the hand-off boundary and the
scan shift simulation, each with its broken cases) have not run in the release run. No level has
had ``signoff run --release``.
