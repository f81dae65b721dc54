.. -----------------------------------------------------------------------------
.. design_review.rst : review findings and the checks that cover them
.. -----------------------------------------------------------------------------

==============
Design review
==============

1. Plan review
==============

The plan was reviewed before design work against the requirements alone. Each finding was worked as a
concrete case through the plan, and the plan was changed where the case failed. The findings are given
in the following table with the test or run that covers each one and the run in which it last passed
on the RTL of commit 1d29912, named by the letter of the run table in section 4.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, last pass
   * - 1
     - A round-robin pointer that moves past a port barred by the same-word rule starves it. With P1
       always on word W and P0 on other words of the slice, P2 and P3 on W are never granted.
     - serious
     - A barred port keeps its turn, and other ports may be granted out of turn meanwhile. Replaced by
       the oldest-beat rule of finding 18, which also serves this case.
     - crossbar bench ``starve`` (U), wait assertion ``grant_within_bound`` in the crossbar bench (U)
       and every top bench run (T), pipeline model (M)
   * - 2
     - With a separate write stage the worst beat was written 11 cycles after acceptance, one more than
       the array sequencer allows.
     - serious
     - The memories capture the result at the end of stage A, and S only forwards. Bound: granted by
       cycle 8, written at the end of cycle 10.
     - slice bench ``timing`` (S, U), crossbar wait assertion (T, U), top bench ``one_word`` (T)
   * - 3
     - A drain granted the cycle after an accumulate to the same word reads the memory while the sum is
       still in A. The beat is lost from both steps while its commit is counted.
     - serious
     - The same-word bar applies to every operation after an accumulate (rule 2).
     - slice bench ``forward`` (S, U), pipeline model (M)
   * - 4
     - A forced drain that held all ports won one slot in 18 cycles at peak load, a drain rate of 0.056
       words per cycle, which made overruns the normal case.
     - serious
     - One DR per slice. A drain uses idle and barred cycles, and after 4 cycles may take the grant of a
       beat in its first cycle in P, so each beat loses at most one cycle. At most one drain per cycle.
     - top bench ``workload``, 31.848 FP32 per cycle of operations granted to the slices, with drains (T), pipeline model (M)
   * - 5
     - With ``drn_ready`` only registered, a flit is dropped or sent twice when ready falls, or the
       drain runs at half rate.
     - serious
     - The flit outputs come from registers loaded by ready, with a two-entry skid buffer behind them
       that runs from the registered ready.
     - top bench ``drain``, 1.000 flit per cycle (T)
   * - 6
     - Clearing the counter after the last drain request loses next-step commits that arrived during the
       drain. An equality test misses a counter that passes the target by several notices in one cycle.
     - serious
     - A bucket is ready when its counter is at least the target, and the walker subtracts the target.
     - top bench ``overrun`` and ``drain_corner`` (T), ``bucket_states`` for every bucket (D)
   * - 7
     - A zero target drains forever, last below first walks 1,023 other words, and overlapping buckets
       count a word twice.
     - serious
     - Such an enable is refused with SLVERR. Bounds and count are written only while disabled, and
       disabling clears the counter.
     - top bench ``axi`` (T)
   * - 8
     - The scan flop has no reset pin, so a gated register whose gate stays shut keeps its power-up
       value through reset.
     - serious
     - A clock gate opens while its domain is in reset. Valid and control bits use ungated clocks.
     - gate-level runs of the top bench from three random starts and all ones (T), four-state check
       ``make xcheck`` (X)
   * - 9
     - The AXI slave answered during a core reset, an AXI reset left a response for the next access,
       and a one-cycle core reset pulse could fall between AXI edges.
     - serious
     - AXI readys fall at the first AXI edge that sees the core reset, which is stretched so that an AXI
       edge always sees it, and accesses accepted before are answered with SLVERR. The AXI reset returns
       the bridge to idle. The toggle handshake holds the data stable.
     - top bench ``core_reset`` and ``axi_reset`` (T)
   * - 10
     - One word arriving at a slice in consecutive cycles halves that slice's rate.
     - serious
     - No design change, because an FP32 add does not fit one cycle at SS. The peak is stated for
       different words in consecutive cycles.
     - top bench ``workload`` and ``same_word``, 0.500 beat per cycle (T)
   * - 11
     - Four stacked 128x64 macros took 134.4 um of a 134.5 um slice, and the two partitions assumed
       different cell densities.
     - minor
     - Slice about 61 x 140 um and drain about 80 x 140 um at one density, with taps counted; the
       outline later became 65.664 x 139.860 um and 110.592 x 139.860 um (specification, section 9.3).
     - starting utilization 54.2 % (slice) and 52.1 % (drain engine) by ``make targets`` (P)

2. Second review
================

A second reading of the plan found six further cases. Each is given in the following table with its
outcome in this design and the run of its last pass (section 4).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, last pass
   * - 12
     - A receiver that raises ``drn_ready`` only after it sees ``drn_valid`` hangs the drain, because
       an output register that loads only on ready never becomes valid.
     - serious
     - The output register loads when ready is high or it is empty.
     - top bench ``drain`` with a receiver that waits for valid (T)
   * - 13
     - Three returns for one staging bank in consecutive cycles while the output reads that bank
       overflow a one-entry write buffer, and a cleared sum is lost.
     - serious
     - The write buffer is removed. Every return is written in the cycle after it arrives, and a read of
       the same bank waits one cycle.
     - top bench ``drain_corner`` (T), assertion ``no_return_dropped`` in every top bench run (T)
   * - 14
     - Two ports streaming different words to one slice can keep its DR waiting for as long as the
       traffic lasts.
     - serious
     - A DR that has waited 16 cycles holds every accumulate ready low until it is granted (rule 4).
     - crossbar bench ``hold`` (U), top bench ``drain_corner`` (T), pipeline model (M)
   * - 15
     - A core reset alone clears one side of the AXI toggle handshake, so an old write is repeated or a
       pending one is lost.
     - serious
     - A core reset clears both toggles and answers every accepted access with SLVERR.
     - top bench ``core_reset`` after odd and even access counts (T)
   * - 16
     - After an AXI reset, the response of a long request that was still running completes the next
       access.
     - serious
     - The core side's busy flag is not cleared by an AXI reset, and the next access waits in the bridge
       until it falls.
     - top bench ``axi_reset`` during an enable (T)
   * - 17
     - A beat that commits to a bucket between reaching its target and the start of its drain corrupts
       both steps unreported.
     - serious
     - An overrun is any commit from the moment the counter reaches the target until the last word of
       the drain has returned.
     - top bench ``overrun`` (T), ``bucket_states`` for every bucket (D)

3. Changes after model checking
===============================

The pipeline model found one further case in the plan's arbitration, and the rule was changed. It is
given in the following table with the run of its last pass (section 4).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, last pass
   * - 18
     - With four ports, a round robin that keeps a barred port's turn lets another port be granted out of
       turn and then again in its own turn. A beat then waits until its 9th cycle in P and is written at
       the end of cycle 11, one cycle beyond the bound.
     - serious
     - Rule 1 grants the oldest waiting beat that is not barred, with ties in port order.
     - pipeline model at four ports (M4), crossbar bench ``trace`` (U), top bench ``model_traces``
       (T), crossbar wait assertion (T, U)

4. Runs of the last passes
==========================

The runs named by the letters in the tables above are given in the following table. Runs D and P
are those of the release run at commit b0219f7, on the RTL of commit 1d29912, in which the whole
sign-off run of every level gave SIGNOFF PASS; the drain engine's RTL has changed since (the staging
headers and the walker's descriptors), and neither run has been made on the RTL that ``rtl/`` holds.
Run T's bench runs read the RTL that ``rtl/`` holds; its gate-level runs are the release run's. Run S
is the slice's whole sign-off run on the RTL that ``rtl/`` holds, whose synthesized netlist is the
release's.

.. list-table::
   :header-rows: 1
   :widths: 6 14 50 30

   * - Run
     - Date
     - What passed
     - Record
   * - T
     - 2026-12-25
     - The twelve top bench runs on the RTL, three of them with a new test each (``signoff run
       signoff/gab_tile.toml --only lock,design,bench``); the release run's on the synthesized and
       final netlists from three random starts and from all ones (2026-12-24)
     - Layout after the design repairs, section 3; release run, section 2.17
   * - D
     - 2026-12-24
     - The drain engine's whole sign-off run: the top bench with ``bucket_edges`` and
       ``bucket_states`` added to two of its runs, on the RTL and on the drain engine's netlists
     - Release run, section 2.17
   * - S
     - 2026-12-25
     - The slice's whole sign-off run at commit 47a738d, SIGNOFF PASS: the eight slice bench runs on
       the RTL and on its netlists
     - Layout after the design repairs, section 2.7
   * - U
     - 2026-12-22
     - ``make test-units``: the eight slice bench runs and the eight crossbar bench runs, each from
       zero, random and all-ones register and memory states, 48 of 48
     - this table
   * - M
     - 2026-12-22
     - ``make model`` on two threads: the scoreboard model (465,948 states) and the pipeline model at
       three ports (544,831 states), no error
     - Protocol model check, section 1
   * - M4
     - 2026-12-22
     - The four-port copy of the pipeline model described in Protocol model check, section 3.3, on two
       threads: 5,384,687 states and 49,050,557 rules in 851 s, no error
     - this table
   * - X
     - 2026-12-22
     - ``make xcheck``: 403 samples of every control output after reset, none unknown
     - this table
   * - P
     - 2026-12-24
     - ``make targets`` on the final databases of every level (starting utilization 54.2 % and
       52.1 %, port to memory write 10 cycles)
     - Release run, sections 2.17 and 2.18
