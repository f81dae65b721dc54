.. -----------------------------------------------------------------------------
.. table.rst : table of the implementation runs
.. -----------------------------------------------------------------------------

==========
Run table
==========

Every run that reached a stage is listed in the following table, newest last. The clock tree and
global route rows come from the first versions of ``flow/5_cts.tcl`` and ``flow/6_groute.tcl``, run by
``make route-gab_slice``, whose records are not written yet. Timing is at SS with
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
     - clock tree
     - 12.3
     - 0.0
     - 12.7
     - n/a
     - n/a
     - n/a
     - stage log only, insertion 241.7 ps and skew 53.1 ps at SS, hold at FF 13.2 ps
   * - gab_slice
     - global route
     - 13.6
     - 0.0
     - 15.0
     - n/a
     - n/a
     - n/a
     - stage log only, hold at SS 17.2 ps, no antenna violation; detailed routing not finished
