.. -----------------------------------------------------------------------------
.. model_check.rst : Murphi models of the drain protocol and slice pipeline
.. -----------------------------------------------------------------------------

====================
Protocol model check
====================

1. Models
=========

The drain protocol and the crossbar with the slice pipeline are checked with two Murphi models before
their RTL. ``make model`` generates each verifier with rumur (4 threads), compiles it with
``gcc -O2 -mcx16`` and runs it. A run fails on any error, deadlock or cover point that is never
reached, and on a run that does not finish within 300 s. The run is not part of CI. Logs are written to
``build/model/``.

The two models and their measured runs are given in the following table.

============ ============================= ======================================= ========= =========== ======
Model        File                          Size                                    States    Rules fired Time
============ ============================= ======================================= ========= =========== ======
Scoreboard   ``model/murphi/scoreboard.m`` 2 ports, 1 bucket of 2 words, 1 or 2    447,312   1,589,058   1 s
                                           microbatches, 3 steps, words in one
                                           slice or in two slices
Pipeline     ``model/murphi/pipeline.m``   3 ports, 1 slice, 2 words, 1 DR         1,061,085 8,956,275   30 s
============ ============================= ======================================= ========= =========== ======

2. Scoreboard model
===================

2.1 Scope
---------

The scoreboard model holds the messages between the accumulate ports, the slices, the drain request
channels, the scoreboard, the walker, the staging buffer and the flit output. Each slice operation is
atomic and takes effect in grant order. This is sound because the pipeline model shows that forwarding
makes the slice equal to an atomic read-modify-write in grant order. Commit notices and drain returns
reach the drain engine through one channel in grant order, because every slice has the same fixed
latency. The channel holds up to 8 messages and the drain engine may take them at any later time, so
the model allows more orders than the fixed timing does.

A value is held as the number of contributions of each step, which is enough because the sum is
independent of the FP32 values. Both slice layouts and both microbatch counts are start states of the
same run. The staging buffer has 3 entries in place of 128, and the header queue 3 descriptors.

2.2 Checks
----------

The checks of the scoreboard model are given in the following table.

===================================== ==============================================================
Check                                 Failure reported
===================================== ==============================================================
Every contribution drained once       a flit adds a contribution that has already left, or the run
                                      ends with a contribution never drained
One drain per step                    the run ends with fewer drains than steps
Step of every flit                    a flit holds a contribution of another step while the overrun
                                      bit is clear
Address order                         a flit's word differs from the next word of its header
Staging ownership                     a return arrives with no reserved entry, for an entry that is
                                      not reserved, or for the entry of another word
Bucket ownership                      the walker takes the bucket while a return of its previous drain
                                      is outstanding
Deadlock                              any state without an enabled rule other than the end state
===================================== ==============================================================

2.3 Decisions
-------------

A source offers a beat of step s+1 only after every beat of step s to the bucket has been written. It
can time this from the bound of 10 cycles after acceptance. Without this rule the model finds a flit
with a contribution of the next step and a clear overrun bit (section 4).

The bucket stops draining when every return of the drain has been written to staging, that is when the
walker has issued its last word and no return is outstanding. The specification's words "the return
of its last word" (section 5.2) can also be read as the return of the bucket's last word by address,
which fails with two slices (section 4).

The drain engine takes one message at a time, so commit notices of one cycle are counted one after
another.

2.4 Result
----------

The model passes. Every contribution is drained exactly once, flits leave in address order under the
right header, and no state deadlocks. The overrun window of section 5.3 of the specification (a commit
notice while the bucket is pending or draining) is complete. Every flit that holds a contribution of
another step was preceded by the overrun bit. The window is also conservative. A notice counted during
a drain whose word had already been read sets the bit although every flit of both steps is exact.

3. Pipeline model
=================

3.1 Scope
---------

The pipeline model advances one core clock cycle per rule. It holds the port registers with their ready,
the round-robin pointer, the last-accumulate bar, the DR with its wait counter, the drain hold, stages
G, X, A and S, and the slice memory. The memory returns the value stored before a write on the same
edge. Stage X takes its operand from the drain in A (zero), from S, or from the memory read data, in that
order. Stage A writes the memory at the end of the cycle. Every cycle each port may offer a beat to
either word and the drain engine may offer a request for either word. A valid need not be held, because
ready never depends on it.

3.2 Checks
----------

One beat at a time carries a tracked contribution, and the environment may choose any beat for it while
no other is tracked. Marking a beat changes no control state, so the checks on the tracked beat hold
for every beat. The checks are given in the following table.

===================================== ==============================================================
Check                                 Failure reported
===================================== ==============================================================
Contribution added once               a sum holds the tracked contribution twice
Drain return                          the first drain of the word granted after the tracked beat does
                                      not return it, or any other drain does
Same-word bar                         stage X finds an accumulate to its own word in stage A
Grant bound                           the tracked beat is not granted by P cycle 6
Write bound                           the tracked beat is written after the end of cycle 8
Drain bound                           a DR is not granted by DR cycle 24
Deadlock                              a state in which every input leads back to the same state
===================================== ==============================================================

3.3 Bounds
----------

The bounds depend on the number of ports. They were measured with cover points in runs outside
``make model``. Each bound is reached, so it is exact, except the drain bound with four ports as
specified, which lies in the range given. The results are given in the following table.

========================== ============ ============== ================ ========== ======
Ports and rule 1           Granted by   Written by     DR granted by    States     Time
                           P cycle      end of cycle   DR cycle
========================== ============ ============== ================ ========== ======
2, as specified            4            6              22               98,974     1 s
3, as specified            6            8              24               1,061,085  30 s
4, as specified            9            11             25 to 28         10,165,452 736 s
4, oldest beat first       8            10             26               5,384,687  329 s
========================== ============ ============== ================ ========== ======

The four-port runs take longer than 300 s, so ``make model`` runs three ports.

3.4 Decisions
-------------

The drain hold is the registered form of "the DR's next wait count is 16 or more". It is high in exactly
the cycles in which the waiting DR reads 16 or more, and it falls in the cycle after the grant.

The wait count is kept exactly up to the drain bound instead of saturating at 31, because counts above 16
all behave alike.

In rule 3, "every port beat waiting for the slice" includes beats barred by rule 2.

With fewer than four ports the pointer wraps over the modelled ports only. This behaves as four ports of
which the others never request.

4. Counterexamples
==================

Each counterexample below becomes a directed bench test. Words A and B are two words of one slice.

4.1 Latency bound with four ports
---------------------------------

With four ports, rule 1 of section 3.3 of the specification lets a beat wait until P cycle 9, so it is
written at the end of cycle 11 and the bound of section 6.1 is missed by one cycle. A port granted out of
turn while the pointer stays at a barred port can be granted again in its own turn ahead of the waiting
beat. The trace is given in the following table. In cycle 1, P1 holds an older beat to A, the previous
cycle granted an accumulate to A, and the pointer is 0. The tracked beat is B in P3, accepted at edge 0
together with B in P2.

===== ============================ =============== =======
Cycle Beats in P (port and word)   Granted         Pointer
===== ============================ =============== =======
1     P1 A, P2 B, P3 B             P2, P1 barred   0
2     P0 B, P1 A, P2 A, P3 B       P1              0
3     P0 B, P2 A, P3 B             P0              1
4     P1 B, P2 A, P3 B             P2              1
5     P1 B, P3 B                   P1              2
6     P3 B                         none, bar on B  2
7     P2 B, P3 B                   P2              3
8     P3 B                         none, bar on B  3
9     P3 B                         P3
===== ============================ =============== =======

New beats enter P0 (B) and P2 (A) at edge 1, P1 (B) at edge 3 and P2 (B) at edge 6. The pointer column
gives its value after the cycle. With three ports the same rule keeps every beat within P cycle 6. A rule
that grants the oldest waiting beat that is not barred, with ties to the lower port, was run at four
ports and keeps the bound of section 6.1 (section 3.3).

4.2 End of a drain with two slices
----------------------------------

If draining ends at the return of the bucket's last word by address, a return of another slice can
still be outstanding. With one microbatch, words 0 and 1 in slices 0 and 1, the trace is as follows.

1. Both step 1 beats are written and a step 2 beat to word 0 is offered.
2. The bucket becomes pending, and the walker issues word 0 to DR0 and word 1 to DR1.
3. Slice 1 reads and clears word 1 at once, and draining ends at its return.
4. Slice 0 grants the step 2 beat to word 0 before DR0. Its commit notice comes after draining ended,
   so it counts normally and sets no overrun.
5. DR0 reads word 0, and the step 1 flit of word 0 holds the step 2 contribution with the overrun bit
   clear.

A shorter trace of the same case lets the walker take the bucket again while the return of word 0 is
still outstanding. With both words in one slice the returns come in order and the rule holds.

4.3 Source ahead of the written bound
-------------------------------------

If a source offers a step 2 beat once the step 1 beats are accepted rather than written, one slice and
one microbatch give the following trace. The step 1 beat to word 0 and the step 2 beat to word 0 are
written, and the step 1 beat to word 1 is still in its port register. The two commit notices make the
bucket pending without an overrun, and the flit of word 0 leaves with both contributions. The model
does not time the port registers, so the trace shows only that such a source gets no overrun bit it can
rely on. The source rule of section 2.3 must therefore be stated in the specification.

5. Checks seen to fail
======================

Each model was run once on a copy with one rule broken, to show that its checks catch the fault. The
results are given in the following table.

=========== ============================================= ===================================================
Model       Rule broken                                   Failure found
=========== ============================================= ===================================================
Scoreboard  the walker clears the counter instead of      the run ends with fewer drains than steps
            subtracting the target
Pipeline    no drain hold (rule 4)                        DR not granted by DR cycle 24
Pipeline    a drain may follow an accumulate to its word  stage X finds an accumulate to its own word in A,
            in the next cycle (rule 2)                    after 5 cycles
=========== ============================================= ===================================================

Without rule 4 a single port starves the DR when it streams the DR's own word. Each beat is barred in
its first cycle in P, the only cycle in which rule 3 would let the DR take the grant, and the DR is
barred too. The beat is granted in its second cycle. Rule 4 is needed for this case as well as for the
two-port case of section 3.3 of the specification.

6. Left out
===========

The scoreboard model leaves out more than one bucket and the walker's choice among buckets, the register
bus with enable and disable (also during a drain), counter saturation, a full header queue, the staging
banks and write buffer, the skid buffer and ``drn_ready``, and resets.

The pipeline model leaves out more than one slice, so it does not cover the tile-wide choice of one DR
per cycle or the return merge. It runs three ports, with the four-port results of section 3.3 from single
runs outside ``make model``. It also leaves out the commit notice, the FP32 arithmetic and lanes, the
memory clear and the slice's ready.
