.. -----------------------------------------------------------------------------
.. cts_gab_tile.rst : trials of the tile's clock tree
.. -----------------------------------------------------------------------------

===============================
Trials of the tile's clock tree
===============================

1. Setup
========

The tile's clock stage was tried on a placed copy of the tile before the drain engine was routed. The
slices were read from their final views. The drain engine was read from its placement abstract and
timing model, whose clock pin carried the 1,446 fF of its unbuffered clock net and no insertion, so
its pin was given 10.7 fF and a clock tree path of 280 to 345 ps at SS (160 to 200 ps at FF) by hand,
close to its own clock tree (314.5 ps at SS, skew 66.7 ps). The trials ran with four threads in a
separate build folder. Their timing figures beyond the clock arrivals are not meaningful, because the
drain engine's setup and hold arcs in that model assume ideal clocks.

2. Trials
=========

The arrivals at SS of each trial are given in the following table. "Partition registers" is the
clock pin's arrival plus the mean of the model's minimum and maximum clock tree path.

================================== ================ ================== ===============================
Tree                               Top registers    Partition pins     Outcome
================================== ================ ================== ===============================
Stock, partitions as sinks         5,448 ps         3,776 to 5,692 ps  1,068 delay buffers inserted
Stock, ``-no_insertion_delay``     384 ps, skew     264 to 419 ps      partition registers 200 to
                                   144 ps                              300 ps after the top's
Own net for the pins, built by     n/a              n/a                ``CTS-0065`` (LUT range) with
the tree builder                                                       five sinks 400 um apart
Own net, ``repair_clock_nets``     348 ps           366 to 781 ps      wire-bound, FF as slow as SS
Own trunk, BUFx12f every 60 um     319 ps, skew     121 to 308 ps      kept
                                   73 ps
================================== ================ ================== ===============================

With ``-no_insertion_delay`` the tree builder shares its branches between the partitions and the
top registers at four nets (``clknet_0_core_clk``, ``clknet_2_0_0_core_clk``,
``clknet_2_1_0_core_clk`` and a repeater net), so no single point delays the top registers alone, and
delay buffers put in front of those branches moved the partitions with them. This is why the
partitions now get a trunk that the tree builder never sees.

3. Balance on the kept trunk
============================

The tile's clock stage then added BUFx2 delay buffers, one at first to measure its delay (about
20 ps at SS) and then three quarters of the gap at a time, as given in the following table.

=============================== ============== ================ =========================
Branch                          Before         After            Delay buffers
=============================== ============== ================ =========================
Top registers                   319.3 ps       622.4 ps         17
``u_slice0`` registers          326.5 ps       625.7 ps         16
``u_slice1`` registers          363.2 ps       627.3 ps         14
``u_slice2`` registers          423.1 ps       617.1 ps         10
``u_slice3`` registers          460.0 ps       619.1 ps         8
``u_drain`` registers           620.9 ps       618.8 ps         0
``axi_clk`` registers           317.5 ps       629.7 ps         18
=============================== ============== ================ =========================

At FF the same tree gave 372.9 ps at the top registers, 364 to 376 ps inside the slices and 377 ps
inside the drain engine by its hand-made model. The first balance trial started at an assumed 5 ps a
buffer and overshot by 530 ps, and a later one lost its chain after the first buffer because
``insert_buffer`` names the buffer differently from ``-buffer_name``. Both were fixed before the
stage was committed (commit 0b43eea).

4. Not checked
==============

The trials stopped in hold repair, which the drain engine's ideal-clock arcs made meaningless, so
neither routing nor timing of the tile was judged on them. The counts of delay buffers for
the partitions are summed from the rounds of the stage's log.
