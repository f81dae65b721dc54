.. -----------------------------------------------------------------------------
.. model_check.rst : Murphi models of the drain protocol and slice pipeline
.. -----------------------------------------------------------------------------

====================
Protocol model check
====================

1. Models
=========

The drain protocol and the crossbar with the slice pipeline are checked with two Murphi models.
``make model`` generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it
with 4 threads. A run fails on any error, deadlock or cover point that is never reached, and on a run
that does not finish within 300 s. The target is not part of CI. Its logs are written to
``build/model/``.

The two models and their runs in ``make model`` (4 threads) are given in the following table. Times are
wall-clock times on a shared 15-core machine and vary with its load.

============ ============================= ======================================= ========= =========== ======
Model        File                          Size                                    States    Rules fired Time
============ ============================= ======================================= ========= =========== ======
Scoreboard   ``model/murphi/scoreboard.m`` 2 ports, 1 bucket of 2 words, 1 or 2    465,948   1,649,821   2 s
                                           microbatches, 3 steps, words in one
                                           slice or in two slices
Pipeline     ``model/murphi/pipeline.m``   3 ports, 1 slice, 2 words, 1 DR         544,831   4,012,385   17 s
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
same run. The staging buffer has 3 entries in place of 128, and each entry holds the header of its flit.

2.2 Checks
----------

The checks of the scoreboard model are given in the following table.

===================================== ==============================================================
Check                                 Failure reported
===================================== ==============================================================
Every contribution drained once       a flit adds a contribution that has already left, or the run
                                      ends with a contribution never drained
One drain per step                    the run ends with fewer drains than steps
Step of every flit                    a flit holds a contribution of another step although no overrun
                                      notice covers its drain (section 2.4)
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
with a contribution of the next step and a clear overrun bit (section 4.3).

The bucket stops draining when every return of the drain has been written to staging. Ending the drain
at the return of the bucket's last word by address fails with two slices (section 4.2).

The drain engine takes one message at a time and in the order of arrival, so commit notices of one
cycle are counted one after another. The RTL counts a notice two cycles after it arrives. Its overrun
test is therefore correct only if draining is still high two cycles after the cycle in which the last
return arrives, and the drain engine's bench must check this.

2.4 Result
----------

The model passes. Every contribution is drained exactly once, flits leave in address order under the
right header, and no state deadlocks.

The overrun window of section 5.3 of the specification (a commit notice while the bucket is pending or
draining) is complete, because every flit that holds a contribution of another step is covered by an
overrun notice. A notice covers the drain in progress or pending, the next drain, and every further
drain up to the one that takes the notice's count from the counter. While the walker is busy elsewhere
the counter can hold more than one further step, and one notice then covers more than two drains
(section 4.4). The window is also conservative. A notice counted during a drain whose word had already
been read sets the bit although every flit of both steps is exact.

3. Pipeline model
=================

3.1 Scope
---------

The pipeline model advances one core clock cycle per rule. It holds the port registers with their
ready, the age order of the waiting beats, the last-accumulate bar, the DR with its wait counter, the
drain hold, stages G, X, A and S, and the slice memory. The memory returns the value stored before a
write on the same edge. Stage X takes its operand from the drain in A (zero), from S, or from the memory
read data, in that order. Stage A writes the memory at the end of the cycle. Every cycle each port may
offer a beat to either word and the drain engine may offer a request for either word. A valid need not
be held, because ready never depends on it.

Rule 1 of section 3.3 of the specification is modelled as a list of the ports that hold a beat, oldest
first. A granted beat leaves the list, and the beats that enter their port registers at an edge are
added at its end in port order. The first beat in the list that is not barred by rule 2 is the port
candidate.

3.2 Checks
----------

One beat at a time carries a tracked contribution, and the environment may choose any beat for it while
no other is tracked. Marking a beat changes no control state, so the checks on the tracked beat hold
for every beat. The checks are given in the following table. The bounds are those of three ports.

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
Exact bounds                          no beat is granted in P cycle 6, or no DR in DR cycle 24
Age order                             the list of section 3.1 differs from the set of valid port
                                      registers
Deadlock                              a state in which every input leads back to the same state
===================================== ==============================================================

3.3 Bounds
----------

The bounds depend on the number of ports. Each bound in the following table is reached by some trace,
so it is exact. The three-port row is the run of ``make model``. The four-port row is one run outside
``make model`` of a copy of the model with ``PORTS`` 4, a fourth factor in ``OFFER_CODES``,
``GRANT_BOUND`` 8 and ``DRAIN_BOUND`` 26, generated, compiled and run with the options of
``make model`` (rumur ``--threads 4 --deadlock-detection stuttering --pack-state off``).

===== ============ ============== ================ ========== =========== ======
Ports Granted by   Written by     DR granted by    States     Rules fired Time
      P cycle      end of cycle   DR cycle
===== ============ ============== ================ ========== =========== ======
3     6            8              24               544,831    4,012,385   17 s
4     8            10             26               5,384,687  49,050,557  425 s
===== ============ ============== ================ ========== =========== ======

With four ports the model meets the bound of section 6.1 of the specification. The four-port copy with
``GRANT_BOUND`` 7 fails with "beat not granted within the bound" after 1,991,444 states in 127 s
(4 threads). Its trace is the worst case of section 6.1. The tracked beat to word B enters P0 in cycle
1 behind older beats to B in P1, P2 and P3, and an accumulate to B was granted in cycle 0. The older
beats are granted in cycles 2, 4 and 6, and each grant bars B in the next cycle. In cycle 7 a younger
beat to word A is granted past the barred tracked beat, which is then the oldest unbarred beat in
cycle 8.

The four-port run takes longer than 300 s, so ``make model`` runs three ports.

3.4 Decisions
-------------

The drain hold is the registered form of "the DR's next wait count is 16 or more". It is high in exactly
the cycles in which the waiting DR reads 16 or more, and it falls in the cycle after the grant.

The wait count is kept exactly up to the drain bound instead of saturating at 31, because counts above 16
all behave alike.

In rule 3, "every port beat waiting for the slice" includes beats barred by rule 2.

The age order is kept as an order and not as a count of cycles, because rule 1 uses only the order. A
beat that waits through a drain or a bar keeps its place.

With fewer than four ports the model behaves as four ports of which the others never request.

4. Counterexamples
==================

Each counterexample below becomes a directed bench test. Words A and B are two words of one slice.

4.1 Round robin in rule 1 with four ports
-----------------------------------------

Rule 1 was first a round robin in which a port barred by rule 2 kept its turn while another port could
be granted out of turn. With four ports this lets a beat wait until P cycle 9, so it is written at the
end of cycle 11 and misses the bound of section 6.1 of the specification by one cycle. A port granted
out of turn while the pointer stays at a barred port can be granted again in its own turn ahead of the
waiting beat. The four-port copy of the model with that rule and ``GRANT_BOUND`` 8 fails with "beat not
granted within the bound" after 3,974,113 states in 255 s (4 threads). Runs with several threads can
end in different traces of the same fault, and the following table gives the trace of the first such
run. In cycle 1, P1 holds an older beat to A, the previous cycle granted an accumulate to A, and the
pointer is 0. The tracked beat is B in P3, accepted at edge 0 together with B in P2.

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
gives its value after the cycle. With three ports the round robin keeps every beat within P cycle 6.
The oldest-first rule of section 3.3 of the specification replaced it. With that rule the beats of
cycle 1 are granted in the order P2, P1, P3, and the tracked beat is granted in cycle 3.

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
still outstanding. With both words in one slice the returns come in order and the rule holds. Section
5.2 of the specification therefore ends draining when every return has been written to staging.

4.3 Source ahead of the written bound
-------------------------------------

If a source offers a step 2 beat once the step 1 beats are accepted rather than written, one slice and
one microbatch give the following trace. The step 1 beat to word 0 and the step 2 beat to word 0 are
written, and the step 1 beat to word 1 is still in its port register. The two commit notices make the
bucket pending without an overrun, and the flit of word 0 leaves with both contributions. The model
does not time the port registers, so the trace shows only that such a source gets no overrun bit it can
rely on. Section 5.3 of the specification states the source rule of section 2.3.

4.4 Overrun across three steps
------------------------------

With one microbatch, the beats of steps 1, 2 and 3 to both words are written while the bucket waits for
the walker. The four notices of steps 2 and 3 are overruns. The first drain leaves with all three
steps, and the second and third drains leave zeros. Software that clears the sticky bit after the
second drain sees no overrun for the third, which is wrong too. An overrun therefore makes every drain
up to the one that takes the overrun notice's count unreliable, which is more than two drains when the
counter holds more than one further step. Section 5.3 of the specification states this.

4.5 One port streaming the DR's word
------------------------------------

Without rule 4 a single port starves the DR when it streams the DR's own word. Each beat is barred in
its first cycle in P, the only cycle in which rule 3 would let the DR take the grant, and the DR is
barred too. The beat is granted in its second cycle, and the next beat enters P in the same edge. The
run without rule 4 in section 5 finds this trace with P0 alone streaming word A. Rule 4 covers this
case as well as two ports streaming different words, and section 3.3 of the specification names both.

5. Checks seen to fail
======================

Each model was run once on a copy with one rule broken, to show that its checks catch the fault. Each
run used the options of ``make model`` with 4 threads, and the first pipeline row ran through
``make model`` itself with ``MODEL_SOURCE_DIR`` set to the broken copy, where make stopped with an
error. The results are given in the following table.

=========== ============================================= =================================================
Model       Rule broken                                   Failure found
=========== ============================================= =================================================
Scoreboard  the walker clears the counter instead of      the run ends with fewer drains than steps,
            subtracting the target                        after 28,594 states
Pipeline    rule 1 grants the youngest unbarred beat      beat not granted by P cycle 6, after 240,202
                                                          states
Pipeline    no drain hold (rule 4)                        DR not granted by DR cycle 24, after 281,273
                                                          states (section 4.5)
Pipeline    a drain may follow an accumulate to its word  stage X finds an accumulate to its own word in A,
            in the next cycle (rule 2)                    after 9,696 states
=========== ============================================= =================================================

6. Left out
===========

The scoreboard model leaves out more than one bucket and the walker's choice among buckets, the register
bus with enable and disable (also during a drain), counter saturation, a full header queue, the staging
memory banks and the timing of their reads and writes, the flit output registers and ``drn_ready``, and
resets.

The pipeline model leaves out more than one slice, so it does not cover the tile-wide choice of one DR
per cycle or the return merge. It runs three ports in ``make model``, and its four-port results in
section 3.3 come from single runs outside it. It keeps the age order as a list, so it does not cover the
RTL's encoding of the order. It also leaves out the commit notice, the FP32 arithmetic and lanes, the
memory clear and the slice's ready.
