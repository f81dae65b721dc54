.. -----------------------------------------------------------------------------
.. mutants.rst : mutant and coverage runs of the top testbench
.. -----------------------------------------------------------------------------

=========================
Mutants and coverage runs
=========================

1. Runs
=======

The top testbench's coverage and mutants were measured by the following command, on the RTL and bench
of commit 1d29912, on 6 cores.

::

   signoff run signoff/gab_tile.toml --only coverage,mutants --out build/signoff/lead_cov2 -j 6

The figures before and after the bench work that followed the first mutant run are given in the
following table. The first run is that of commit 8b496a2.

=============================== ============== ==============
Figure                          8b496a2        1d29912
=============================== ============== ==============
Lines covered                   99.4 %         100.0 %
Branches covered                98.8 %         99.7 %
Mutants caught, all             28 of 30       29 of 30
Mutants caught, control         16 of 20       18 of 20
Mutant run time                 532 s          498 s
=============================== ============== ==============

2. Survivors
============

The first run left six survivors. Three were killed by new checks in the bench, which were each seen
to fail on their mutant.

- Mutant 21 enabled bucket 9 on a write of 0 to its CTRL. The ``axi`` run now disables, enables and
  disables every bucket in turn and reads ENABLED_LO, ENABLED_HI and every CTRL after each write.
- Mutant 94 let ``s_axi_arready`` rise while a write address was taken. The AXI monitor now checks on
  every AXI edge that ARREADY is low while a write channel is valid or taken or a response is owed, and
  the ``axi`` run offers a read together with a write whose data is held back.
- Mutant 109 set the rule-2 bar after a cycle in which a drain took the grant from a port. The
  ``drain_corner`` run streams other words of slice 0 on one port while a bucket drains, and each of
  the 32 reads must cost that port exactly one cycle.

On the RTL and bench of commit d5c71fb (a CI run from a clean clone, ``make ci``) the figures are the
same: lines 100.0 %, branches 99.7 %, 29 of 30 mutants and 18 of 20 control mutants caught, with the
same three survivors, numbered 5, 91 and 108.

Three survivors remain. Each changes no output of the tile in any cycle, for the reasons below, which
were worked through the RTL and not proved by a tool.

- Mutants 5 and 91 add reads of slice 2's memories (a read enable stuck high, or the bank-0 read enable
  also on bank-1 operations). A read never changes the memory. The read data enters the datapath only
  through the operand select, whose bank flag is registered at the edge of the read from the same
  address bit, so a selected read is one that both designs make with the same row. The values that
  the extra reads leave in ``ret_data`` and the lane registers during a reset are masked by
  ``ret_valid`` in the return merge and by the forced zero of the adder during the clear. At the
  slice's own ports ``ret_data`` can differ while ``ret_valid`` is low, so these mutants would be
  visible at that level.
- Mutant 107 (108 on the RTL of commit d5c71fb) leaves one DR's registered drain request flag out of the crossbar's reset. It differs
  only at the first reset edge, where it can choose a drain for slice 3 for one cycle. Slice 3 is in
  its own reset in that cycle and ignores the operation, and the leftover address reaches only the
  commit address, which the drain engine ignores without its valid bit.

3. Not covered
==============

One branch stays uncovered: the rounding carry into bit 28 in ``gab_fp32_add.sv``. It needs a sum of at
least 2^28 - 8, while the largest sum of two aligned significands is 2^28 - 16, so no input reaches it.

4. Drain engine
===============

The drain engine's whole sign-off run caught 15 of its 30 drawn mutants (50%, at least 85% wanted).
Fourteen of the fifteen survivors sat in the scoreboard's range compares and borrow chain and in its
pending, overrun and draining logic, which the tile bench did not drive to their edges. Two tests
were added to the top bench, each sharing a run with an older test because the bench already had
twelve runs. A run's tests after the first each start from a fresh reset of both clocks.

- ``bucket_edges`` enables each of the 64 buckets alone for five pairs of bounds (alternating bits
  both ways, the single words 0x200 and 0x1FF, and 0x000 to 0x3FF), sends one beat to every word
  around each bound and to every word that first differs from it at each bit, and checks STATUS
  against the count of those words inside the range, with ``drn_valid`` low in every cycle.
- ``bucket_states`` takes each bucket in turn through one beat below its target, the start of a
  drain (the first flit the same number of cycles after the last beat for every bucket), a beat
  while draining (OVERRUN for this bucket alone), the end of the drain, a clear, four beats in one
  cycle across the target and a disable, and checks STATUS exactly at each step.

The runs are named ``test=fp32,bucket_edges`` and ``test=drain_corner,bucket_states``. Each new
check was seen to fail on at least one mutant. The following command then caught 29 of 30.

::

   signoff run signoff/gab_drain.toml --only mutants --out build/signoff/mut_drain_2 -j 3

The survivor, mutant 11, holds bucket 8's frozen flag at 0, so that its count never stops. It shows at
the ports only after 131,073 notices past the target, about 33,000 cycles, and the ``overrun`` test
checks the stop on bucket 12 alone. The drain engine's bench runs took 12.6 s together on a loaded
machine, against about 5.9 s before.
