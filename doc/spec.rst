.. -----------------------------------------------------------------------------
.. spec.rst : Mordenite-GAB specification
.. -----------------------------------------------------------------------------

===========================================
Mordenite-GAB gradient accumulation buffer
===========================================

1. Design
=========

Mordenite-GAB is a gradient accumulation buffer tile for a training accelerator, built in ASAP7 for a
core clock of 800 MHz. It holds FP32 weight-gradient shards across the microbatches of a pipelined
training step. Four accumulate ports from the array quadrants send 256-bit beats of eight FP32 values
with a 10-bit word address. A 4x4 crossbar steers each beat to one of four accumulation slices, which
add it into the stored sum. A drain engine counts the contributions to 64 buckets, reads and clears
every ready bucket through the slices, and streams it to the reduce-scatter engine as 256-bit flits
with a 16-bit header. An AXI4-Lite slave programs the buckets.

The tile has two levels. The top level ``gab_tile`` holds the port registers, the crossbar, the drain
request registers, the return and commit paths, the AXI4-Lite slave, the register bridge and the reset
registers. It places two hardened partitions, ``gab_slice`` four times (``u_slice0`` to ``u_slice3``)
and ``gab_drain`` once (``u_drain``).

The main figures are given in the following table.

============================== ===================================================
Item                           Value
============================== ===================================================
Core clock                     800 MHz (1.25 ns), closed at SS 0.63 V 100 C
AXI4-Lite clock                400 MHz, divided from the core source, in phase
Accumulate ports               4, each 256 bits data and 10 bits word address
Stored words                   1,024 words of 256 bits (4 slices x 256)
Lanes per slice                8 FP32 adders (``LANES`` = 8)
Peak throughput                4 operations per cycle, 32 FP32 per cycle
Accumulate latency bound       written at most 10 cycles after acceptance
Buckets                        64
Drain output                   256 data bits and 16 header bits per cycle
Memories                       32 fakeregfile_128x64 and 2 fakeram7_64x256
============================== ===================================================

2. Data format and address map
==============================

2.1 Address map
---------------

A tile word address ``a[9:0]`` selects one 256-bit word. Bits ``a[1:0]`` select the slice and bits
``a[9:2]`` are the slice word ``w``. Slice word bit ``w[7]`` selects the memory bank and ``w[6:0]`` is
the row. Lane ``k`` of a word is bits ``[32k+31:32k]``.

2.2 FP32 addition
-----------------

Each lane adds two IEEE 754 binary32 values with round to nearest, ties to even. Subnormal numbers are
not supported, and the rules below make the result bit exact, so the reference model and the RTL agree
on every input.

================================ ====================================================================
Case                             Result
================================ ====================================================================
Subnormal operand                taken as zero of the same sign
Both operands finite             exact sum rounded to 24 significant bits (round to nearest even) with
                                 an unbounded exponent
Rounded magnitude below 2^-126   zero with the sign of the exact sum
Rounded magnitude 2^128 or more  infinity with the sign of the exact sum
Exact sum zero                   +0, except -0 + -0 = -0
NaN operand                      canonical NaN 0x7FC00000
+inf + -inf                      canonical NaN 0x7FC00000
Infinity and a finite value      the infinity
================================ ====================================================================

Every stored word is +0 after the memory clear that follows a core reset.

3. Top level
============

3.1 Accumulate ports and port registers
---------------------------------------

Each accumulate port ``accq`` (q = 0 to 3) carries valid, ready, a 10-bit word address and 256 bits of
data. A beat is transferred at a rising edge of ``core_clk`` at which ``accq_valid`` and ``accq_ready``
are both high. It then occupies port register P\ :sub:`q` next to the pins. The port is ready when the
core is open, no drain hold is active, and P\ :sub:`q` is empty or is granted in the current cycle.
Ready is computed from registered state only and never depends on the beat being offered.

The core is open when the core reset is over and all four slices have finished their memory clear.

3.2 Drain request registers
---------------------------

The drain engine sends read-and-clear requests to the top over four request channels, one per slice.
Each channel fills drain request register DR\ :sub:`s`. Its ready ``drqN_ready`` is the registered
value of "DR\ :sub:`s` is empty". A granted DR is therefore empty in the next cycle and can be loaded
at the end of that cycle.

3.3 Crossbar and arbitration
----------------------------

The crossbar keeps one arbiter per slice. Its requesters are the port registers whose address selects
that slice, and the slice's DR. A grant drives the slice's operation, read address and data in the same
cycle (stage G). The arbiters follow four rules.

1. Of the port beats waiting for the slice that are not barred by rule 2, the one that has waited
   longest in its port register is granted. Beats that entered their port registers in the same cycle
   are served in port order, lowest first.
2. No operation, accumulate or drain, is granted to the slice word that received an accumulate in the
   previous cycle, because that sum is still in the adder.
3. A DR is eligible when it is not barred by rule 2 and either no port beat for the slice can be
   granted, or it has waited at least 4 cycles and every port beat waiting for the slice entered its
   port register in this cycle. At most one DR is granted per cycle over the whole tile, the eligible DR
   that has waited longest first, with ties to the lower slice number. A granted DR takes the slice's
   grant from the ports.
4. When a DR has waited 16 cycles, the drain hold is set and every accumulate port holds ready low
   until no DR has waited 16 cycles. The port registers then empty and the DR is granted.

Nothing is granted to any slice until all four slices have finished their memory clear. The slices
leave reset together, so this differs from a per-slice condition in no reachable state.

Rule 4 closes two cases in which a DR would otherwise wait as long as the traffic lasts. In the first,
two ports stream different words to one slice. One beat is granted and the other waits in every cycle,
so a port beat can always be granted and the waiting beat is never new. In the second, one port streams
the DR's own word, so the DR is barred by rule 2 in every cycle in which it could take a grant.

Rule 1 was first a round robin in which a barred port kept its turn. The pipeline model showed that
with four ports this lets a port be granted once out of turn and again in its own turn, so a beat could
wait until its 9th cycle in P and be written at the end of cycle 11. Granting the oldest beat bounds the
wait at 8 cycles.

3.4 Return and commit paths
---------------------------

At most one drain is granted per cycle and the slice latency is fixed, so at most one slice returns a
drained word in any cycle. The top merges the four returns by AND-OR into one registered 256-bit bus to
the drain engine, tagged with the slice number. The commit notices of the four slices (valid and slice
word) are registered at the top and passed to the drain engine.

3.5 AXI4-Lite slave and register bridge
---------------------------------------

The AXI4-Lite slave runs on ``axi_clk`` and handles one access at a time. The write address and write
data channels may arrive in either order, and each is accepted while the slave is idle and that channel
has not been taken yet. A read is accepted while the slave is idle in the cycle after an AXI edge at
which it was valid and neither write channel was valid or taken. A write presented together with a
read therefore goes first, and every ready comes from registers, with no path from an input. The responses are OKAY (``2'b00``)
and SLVERR (``2'b10``). Read data is zero with SLVERR.

A bridge in the ``core_clk`` domain turns each access into one request on the register bus of the drain
engine. The two clocks come from one source and are in phase, so the crossing is timed as synchronous
and has no synchronizers. The bridge uses a toggle handshake with the request data held stable, so
neither side needs to know the phase of the 2:1 ratio.

The AXI side holds ``req_toggle`` and the request. The core side holds ``seen_toggle``, a busy flag and
the response.

- The AXI side hands an access over only when ``seen_toggle`` equals ``req_toggle`` and the core side is
  not busy. It then inverts ``req_toggle``.
- The core side starts a register-bus request when it is not busy, the toggles differ and the core is
  not held in reset. It copies ``req_toggle`` into ``seen_toggle`` and sets busy in the same cycle.
- The AXI side takes the response when the toggles are equal again and busy has fallen.

4. Accumulation slice
=====================

4.1 Pipeline
------------

The slice performs one operation per cycle, an accumulate or a drain read-and-clear. Its stages are
given in the following table for an operation granted in cycle t.

======= ======= ==============================================================================
Stage   Cycle   Work
======= ======= ==============================================================================
G       t       grant at the top, bank decode and read address to the memories, beat data
                registered at the slice input, address matches against the operations in X and A
X       t+1     memory read data, operand select, exponent compare, swap and alignment shift
A       t+2     mantissa add, normalize, round and pack; result written to the memories at the end
                of the cycle and into register S
S       t+3     holds the written sum for forwarding and drives the commit notice
======= ======= ==============================================================================

A drain returns its operand at the end of X, so the slice drives ``ret_valid`` in cycle t+2, and it
writes zero in A. An accumulate is written at the end of cycle t+2 and its commit notice is driven in
cycle t+3.

4.2 Forwarding
--------------

The memory captures the read address at the end of G and returns the value stored before any write on
the same edge. The operand in X is selected from three sources, in priority order.

1. The operation granted one cycle earlier to the same word. Rule 2 allows only a drain there, whose
   result is zero, so the operand is zero.
2. The operation granted two cycles earlier to the same word. Its result is written on the edge that
   captured this operation's read address, so the operand is taken from S.
3. Otherwise the memory read data. Operations granted three or more cycles earlier are in the memory.

The address comparisons are made in G against the operations then in X and A, and registered, so stage
X holds only the select behind the memory's clock-to-output delay.

4.3 Memory clear
----------------

After a core reset each slice writes zero to all 256 words, both banks together, one row per cycle, in
128 cycles. It then raises ``ready``. The top grants nothing to a slice until its ready is high.

5. Drain engine
===============

5.1 Scoreboard
--------------

The scoreboard holds for each of the 64 buckets a first and last word address, a microbatch count, an
enable bit and a remaining count. The target of a bucket is (last - first + 1) x microbatches. Enabling
a bucket loads the target into the remaining count, and every contribution decrements it, so the
counter that software reads is the target less the remaining count. Storing the remaining count instead
of the target and the counter saves about 1,900 cells, and the target is computed again by a small
multiplier whenever the walker takes the bucket or STATUS is read.

A commit notice of slice N for slice word w refers to tile word {w, N}. It counts for the enabled bucket
whose range holds that word. Enabled ranges never overlap, so a notice counts for at most one bucket. Up
to four notices are counted per cycle. A notice seen at the drain engine's port in cycle c is counted
at the end of cycle c+2. A bucket is pending when it is enabled, its counter has reached its target,
and it is not draining. Counting stops once the counter is more than 131,072 above the target at the
start of a cycle, so it ends at most 131,076 above it. Only a bucket that is never drained can reach
this stop.

5.2 Walker
----------

The walker takes the lowest-numbered pending bucket and marks it draining. Three cycles later the
target has been subtracted from its counter. It then issues one read-and-clear per word, in address
order, to the request channel of the word's slice. A request is issued only when a staging entry has
been reserved for its return, and a request register is refilled only after it has emptied, which
matches the top's drain request register. The bucket stays enabled for the next step. It stops
draining when every return of this bucket and of every earlier bucket has been written to the staging
buffer.

Disabling a pending bucket means it is never taken. Disabling a bucket that is being walked lets the
walk complete, and every issued word leaves with its header. The bucket's range stays occupied until
draining falls, so an enable of any bucket whose range overlaps it is refused until then, because the
walk would otherwise clear that bucket's words.

5.3 Overrun
-----------

A commit notice that reaches the scoreboard while its bucket is pending or draining is an overrun, and
so is each notice of a group that arrives in one cycle after the group has carried the counter to the
target. It sets the bucket's sticky overrun bit and still counts toward the next step. Its value leaves with this
drain if the word had not yet been read and cleared at the slice, and stays for the next step
otherwise. When the bit is set, every drain of the bucket up to the one that takes the overrun
notice's count is unreliable. If two further steps commit while the bucket waits for the walker, the
first drain carries all three steps and the next two carry zeros, so software must keep treating the
bucket's drains as unreliable until one has completed after it cleared the bit.

The accumulate sources must start step s+1 of a bucket only after every beat of step s to it has been
written, which is 10 cycles after the last one was accepted. Otherwise a beat of step s+1 can be counted
ahead of a late beat of step s and the steps mix without an overrun.

5.4 Staging buffer and flit output
----------------------------------

The staging buffer holds 128 flits in two single-port 64x256 memories. Flit entry k is in bank k mod 2,
row k/2. Entries are reserved in order when requests are issued, and each return is written to its
reserved entry, so flits leave in address order even when slices return out of order. A return can't
be stalled and its word has already been cleared in the slice, so no return may ever be dropped. A
return seen at the port in cycle r is therefore written at the end of cycle r+1 in every case, and a
read of the same bank in that cycle waits one cycle. Each entry's header is written into flops of its
own when the entry is reserved and read with the flit, so the walker keeps no record of a bucket once
its returns are in the staging buffer. It stops issuing only when all 128 entries are reserved,
whatever the sizes of the buckets.

The flit outputs come straight from registers. They load when ``drn_ready`` is high or ``drn_valid`` is
low, so an empty output register loads whatever the state of ``drn_ready``. The two banks' read data
serve as the two entries of the skid buffer. A bank's output holds its flit until that bank is read
again, and a bank is read again only after its flit has moved on, so the skid buffer runs from the
registered ready without registers of its own. This relies on the memory holding its read data through
a write and while it is not enabled. The header holds the bucket in bits [15:10] and the word address
in bits [9:0]. A return reaches the drain port 5 cycles later at the earliest.

6. Latency and throughput
=========================

6.1 Latency bound
-----------------

A port beat accepted at the edge that ends cycle 0 is in its port register from cycle 1. Ahead of it
stand at most the three beats that are older than it (rule 1). A younger beat is granted ahead of it
only in a cycle in which it is barred, which costs it nothing. A gap can come before each of these grants and its
own when they go to the same word (rule 2), and cycle 1 can be lost either to the bar after the
accumulate that freed its port, or to a drain (rule 3, which takes a grant only in a beat's first cycle
in P). The worst case is grants in cycles 2, 4, 6 and 8 with a lost cycle 1 and gaps in cycles 3, 5 and
7. The beat is therefore granted by cycle 8, is in X in cycle 9 and in A in cycle 10, and is written at
the end of cycle 10. An uncontended beat is granted in cycle 1 and written at the end of cycle 3. The
drain hold of rule 4 only stops new beats, so it does not lengthen the wait of a beat that is already
in P.

6.2 Throughput
--------------

The peak is one operation per slice per cycle, four beats or 32 FP32 values per cycle, accumulate and
drain combined, when the four ports address four different slices and no slice sees one word in
consecutive cycles. A slice that receives one word in consecutive cycles runs at one beat in two cycles,
because an FP32 add does not fit in one cycle at SS.

Under full accumulate load a DR is granted after 4 cycles of waiting, by taking the grant of a beat in
its first cycle in P. A granted DR is refilled one cycle later, because the request channel's ready is
registered to keep the partition boundary path short. Each DR therefore serves one word in 6 cycles,
and four loaded DRs give the drain engine about four words in six cycles.

Under any accumulate traffic, the pipeline model grants a lone DR by its 24th cycle with three ports
and by its 26th with four. The model holds one DR, so with four DRs competing for the one drain grant
per cycle the wait can be longer. The top bench measures it under traffic that shares a slice.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the following table.

=========== =============================== ========== ==========================================
Clock       Port                            Period     Domain
=========== =============================== ========== ==========================================
core_clk    ``core_clk`` (top), ``clk``     1.25 ns    everything but the AXI4-Lite slave
axi_clk     ``axi_clk`` (top only)          2.5 ns     AXI4-Lite slave and the AXI side of the
                                                       bridge
=========== =============================== ========== ==========================================

Setup uncertainty is 40 ps and hold uncertainty 10 ps. Setup is closed at SS (0.63 V, 100 C) and hold
at SS and FF, with 5% on-chip variation. The memory macros have typical views only and carry a 10%
derate, so figures that rest on them are estimates.

7.2 Resets
----------

Both resets are active low and synchronous to their clocks, because the ASAP7 scan flop has no reset
pin. The top registers each reset once before use, and each partition registers its ``rst_n`` again.
After power-up both resets must be asserted together. Afterwards either can be asserted alone. A clock
gate opens while its domain is in reset, so every gated register takes its reset value. Valid and
control bits use ungated clocks.

A core reset alone clears the core domain, including the bucket registers and the counters, and starts
the memory clear in every slice. The port behaviour is as follows.

- The accumulate ports hold ready low from the cycle after the first edge that samples the reset low
  until the memory clear is over. A beat transferred at that first edge is discarded, because the reset
  is registered before use. Ready can first be high 131 cycles after the first edge that samples
  ``core_rst_n`` high.
- The drain output holds ``drn_valid`` low from the third cycle of the reset, after the partition's two
  reset registers. Flits not yet delivered are lost.
- The AXI slave holds its ready outputs low from the first AXI edge that sees the core held in reset.
  A transfer can still complete in the AXI cycle before that edge. Every access already accepted, handed
  over or not, is answered with SLVERR and is not performed. Its toggle is cleared together with the
  core side's, so no old request is repeated and no pending one is lost. The core hold lasts at least
  three core cycles, so an AXI edge always sees it, and the AXI readys rise again 4 or 5 core cycles
  after the first edge that samples ``core_rst_n`` high.

An AXI reset alone returns the slave and the AXI side of the bridge to idle and drops any response they
owe. The bucket registers are kept. A request that the bridge had already handed to the core side is
performed, and its response is discarded. The next access is accepted as usual and waits in the bridge
until the core side has finished the old request.

7.3 Modes
---------

The functional mode ``func`` uses both clocks. In the scan shift mode ``shift`` both clock ports carry
the 100 MHz shift clock and ``scan_en`` is high.

Each level has four chains, stitched after global placement (``flow/scan_stitch.tcl``). A clock's scan
flops are shared among its chains in equal strips, which are taken along whichever side of the flops'
box gives the shorter wires from the scan ports to the chains' ends, and each strip is threaded as a
serpentine whose band count's parity and direction put both ends nearest the ports. The scan ports'
buffers stand at the ports. With every scan port of a partition on its north edge, the strips run
north to south, so that each chain starts and ends at that edge: the release run's drain engine
placed its heads 7.2 to 96.9 um from their ports, where strips along the longer side had put chain 0's
head 199 um away and its ``scan_in[0]`` path 40.3 ps short after placement (``runs/release.rst``
sections 2.2 and 2.4).

8. Memories
===========

Each macro sits behind a wrapper module with a behavioural model of the project's own, because the kit
ships none with these ports. The memories are listed in the following table.

======================= ===== ================================= =================
Macro                   Count Use                               Size (um)
======================= ===== ================================= =================
fakeregfile_128x64      32    slice banks, 2 banks x 4 columns  8.36 x 33.60
fakeram7_64x256         2     flit staging                      33.25 x 46.80
======================= ===== ================================= =================

9. Floorplan
============

9.1 Slice
---------

The slice is 65.664 um wide and 139.860 um tall. The eight 128x64 register files stand in two columns
of four. Bank 0 runs down the west edge, mirrored so that its pins face east, and bank 1 down the east
edge with its pins facing west. Column pair k of a lane pair sits in row k, and the lanes' adders fill
the column of about 44 um between the banks. The height is set by four register files of 33.60 um with
gaps of 1.08 um, which hold the macro grid, and a margin of 1.08 um at each end for the pins and the
halo. The operation inputs and the beat data enter on the north edge, and the returns and commit
notices leave on the south edge, so data flows from north to south as it does at the top.

9.2 Drain engine
----------------

The drain engine is 126.144 um wide and 139.860 um tall. Its two staging memories are stacked on the
east side with their pins facing west toward the logic. The request channels leave on the north edge,
the return bus, the commit notices and the register bus enter on the south edge, and the flit outputs
leave on the east edge across the memories on M6.

9.3 Derived sizes
-----------------

Each partition's width follows from its synthesized area at its required starting utilization, with
the height fixed by the slice's memory column. Starting utilization counts standard cells with scan
flops, taps and macros over the core area at the floorplan. The figures are given in the following
table, from the first placement runs.

=============================== ============ ============
Figure                          gab_slice    gab_drain
=============================== ============ ============
Standard cells and taps (um2)   2,492.9      4,634.9
Macros (um2)                    2,247.2      3,112.2
Core (um)                       63.504 x     108.432 x
                                137.700      137.700
Starting utilization            54.2 %       51.9 %
Required                        54 %         52 %
=============================== ============ ============

The synthesized logic cell averages 0.102 um2, 28% above the plan's estimate of 0.08 um2, and the drain
engine holds 1.8 times the 18,000 cells first estimated for it, so both partitions are wider than the
plan's 61 um and 80 um.

With the outline fixed at these sizes, the release run's targets script measured a starting
utilization of 54.2 % for the slice and 52.1 % for the drain engine, whose netlist had grown to
32,531 cells with its third ABC round, and channels of 10.368 um (``runs/release.rst`` section
2.17).

The drain engine's planned size is 31,921 standard cells, of which 29,028 are logic cells without
buffers and ties, against its ceiling of 36,000. It is derived from its parts in the following table.
The counts are taken from the netlist ``build/gab_drain/1_synth.v`` of the synthesis that ``make synth``
ran in the drain engine's rebuild on a new machine (Clock tree, routing and sign-off of the drain
engine, section 9), with the RTL of commit 1d29912. That run gave the same total as the first
synthesis. Each cell is counted with the part whose registers or outputs it feeds. A cell that feeds
the register access and the walker through the bucket record select, or the walker and the flags
through the pending test, is counted with that select or test, and every other cell that feeds
several parts is counted as common fan-out.

========================== =============================================== ====== ======
Part                       Content                                          Flops  Cells
========================== =============================================== ====== ======
Bucket registers           64 buckets of 50 bits (FIRST 10, LAST 10,        3,200  3,328
                           BATCHES 8, enable 1, remaining count 19,
                           DRAINING 1, OVERRUN 1), 128 clock gates
Count update               per bucket, load of the target and decrement         0  9,006
                           by up to four notices with the count stop
Flags and register writes  next state of enable, DRAINING and OVERRUN,          0  1,090
                           write path of BOUNDS and BATCHES
Range compare              512 ten-bit compares (64 buckets, 4 notices,       228  6,976
                           2 bounds), hit count, notice and hit registers
Target compare and choice  pending test of every bucket and the                 0    700
                           lowest-numbered pending bucket
Bucket record select       64-way select of a 51-bit bucket record for the      0  2,844
                           register access and the walker, with its decode
Walker                     target subtraction and its 11 x 8 bit              329  2,072
                           multiplier, walk, drain request registers,
                           descriptor queue and completion
Register access            request, access decode, overlap check, target      183  1,056
                           multiply, STATUS and response, reset register
Staging control            return register, entry reservation, slice          547  2,351
                           slots, written bits and bank schedule
Flit output                bank holding, header and output register           319  1,807
Common fan-out             buffers and gates that feed several parts            0    687
Ties                       ``scan_out`` before the chains are stitched          0      4
Scan                       every flop replaced by its scan twin                 0      0
Total                                                                       4,806 31,921
========================== =============================================== ====== ======

The buffers among these cells number 2,889, most of them in the count update (652), the range compare
(506), the bucket record select (455) and the common fan-out (422). The five bucket parts come to
21,100 cells, about 330 per bucket, two thirds of the total. The scan swap (``1_synth_scan.v``) keeps
the count at 31,921, because each flop is replaced one for one. The chains' stitching at placement is
not counted here.

From commit af10ecb on, the drain engine is mapped with a third ABC round (``ABC_ROUNDS`` in
``flow/synth.mk``), which shortens its overrun flags' paths from the register write decode (Clock
tree, routing and sign-off of the drain engine, section 10). In the scratch trial of 24 December that
round gave 32,531 standard cells, of which 29,482 are logic cells without buffers and ties, 7,299.2
against 7,270.1 um2 of cell area before the Vt step: 610 cells more for the same RTL, from the mapping
and not from the design's content, so the plan above stands.

The drain engine holds the header of every staging entry in flops (section 5.4), 128 entries of 16
bits with a clock gate each. With them it synthesizes to 37,297 standard cells with its third ABC
round, 4,766 more than the 32,531 above and 1,297 above its ceiling of 36,000. At the floorplan its
standard cells, scan flops and taps take 5,738.7 um2 and its memories 3,112.2 um2, so 52 % needs a
core 123.61 um wide at the slice's height. The core is rounded up to 123.984 um, which puts the die on
the tile's 1.728 um grid of partition origins and gives a starting utilization of 51.8 %.

Each partition's die adds a margin of 1.08 um round its core, which gives the slice 65.664 x 139.860 um
and the drain engine 126.144 x 139.860 um (17,642.5 um2). The tile's outline follows from them as given in the
following table. Its width is the partition row with side margins and channels of 10.368 um. Its core
height is the width over 1.6 less the two margins of 1.08 um, rounded up to the row height of 0.270 um.

=============================== =====================================================
Figure                          Derivation
=============================== =====================================================
Width                           2 x 10.368 + 4 x 65.664 + 4 x 10.368 + 126.144
                                = 451.008 um
Height                          451.008 / 1.6 - 2 x 1.08 = 279.720 um of core (1,036
                                rows), 281.880 um with the margins
Area                            451.008 x 281.880 = 127,130.1 um2
Outline ratio                   1.600
=============================== =====================================================

9.4 Tile
--------

The tile is 451.008 um wide and 281.880 um tall (1.60:1). The partitions stand in one row, slices 0
to 3 from west to east and then the drain engine, with plain channels of 10.368 um between them. The
north band of 46.98 um holds the port registers, the arbiters, the crossbar and the drain request
registers, and the south band below the row holds the return merge, the commit registers, the AXI4-Lite
slave and the bridge. The accumulate pins are grouped at the north centre in quadrant order, the drain
pins on the east edge beside the drain engine, the AXI4-Lite pins on the south edge below it, and the
clocks, resets and scan ports on the west edge. The keep-out of 25 x 25 um is centred at a third of the
width with its top edge 10 um below the north edge. It is a placement blockage with obstructions on
M1 to M4, and the top crosses it on M5 to M7.

10. Power
=========

10.1 Grid
---------

Each partition has M1 and M2 rails, M5 and M6 straps and a macro grid on M5 over its memories' M4
supply pins, and its supply pins are its M6 straps, in VDD and VSS pairs 0.384 um apart and 5.4 um
from pair to pair. The tile adds rails and straps in its bands, M7 straps that join the bands' M6
straps to the mesh above, an M8 and M9 mesh over the whole die, two M7 feed straps on each
partition's centre line, and bumps on M9. The grid is built by ``flow/3_pdn.tcl`` and, for the top,
``flow/3_pdn_top.tcl``. Its straps above M6 are given in the following table.

======= ========= ========= ========================= ============================================
Layer   Width     Spacing   Pitch of a VDD-VSS pair   Placement
======= ========= ========= ========================= ============================================
M7      0.544 um  0.544 um  20 um                     whole die, for the bands and channels
M7      0.544 um  0.2 um    one pair a partition      on the partition's centre line
M8      1.7 um    1.0 um    5.4 um                    whole die, each pair over a pin pair
M9      2.0 um    1.0 um    6.0 um                    whole die
======= ========= ========= ========================= ============================================

The rule deck allows M7 up to 0.64 um wide and M8 and M9 up to 2 um, with long M8 and M9 edges at
least 1 um apart, which sets the M8 and M9 widths and spacings. Vias from M6 up stand 78 nm apart on
V6 and V7 and 114 nm on V8. Memory power is taken as 1.2 mW per 128x64 register file and 2.0 mW per
64x256 memory.

10.2 Drop budget
----------------

The static drop of 3% of 0.7 V is split as 2% (14 mV) at the top and 1% (7 mV) in each partition,
because the drops add. Sign-off feeds each partition's current, its own run's power (54.2 mW for a
slice, 14.4 mW for the drain engine), into the centre of each of its supply pin shapes, so each of a
slice's 27 pin pairs takes about 2.9 mA per rail at the partition's centre line. The first tile fed
the pins from M7 straps up to 10 um from that line, and the M6 run from the via to the centre alone
lost 21.3 mV of the 36.3 mV measured at slice 2 (``runs/route_gab_tile.rst`` section 15). The grid
above therefore brings each pin pair's current down beside the centre: the M8 pair stands over the
pin pair, and the feed straps stand 0.372 um from the centre line. The thin M8 and M9 (0.401 ohm a
square in sign-off) carry the current sideways from the bumps, so both are dense.

On the tile built with this grid in the release run, sign-off's IR check measured 1.166%
(8.16 mV at ``u_slice3``) on VDD and 1.279% (8.96 mV at ``u_slice2``) on VSS, against 5.18% and
5.48% with the first grid (``runs/release.rst`` section 2.17; the first grid in
``runs/route_gab_tile.rst`` section 15). Along the worst VSS path the drop splits as 1.79 mV in M9,
1.99 mV in M8, 1.26 mV in M7, 0.86 mV in the vias from M7 to M6 and 1.44 mV in the slice's M6 pins,
with 1.53 mV that the split does not resolve (``make ir-report``, ``runs/release.rst`` section 2.18),
so no layer takes more than a sixth of the top's 14 mV. With each partition's own drop the targets
script gives 1.811% on VDD and 2.102% on VSS for a slice and the tile together, and 1.388% and
1.511% for the drain engine and the tile, against 3%.

10.3 Bumps
----------

The bump sites form a grid of columns 40 um apart, with sites 20 um apart along each column,
alternating VDD and VSS along a column and between columns: 72 VDD and 71 VSS bumps. A bump's 16 um
pad lands on every M9 strap of its net beneath it, at three points 6 um apart, which gives 552 VDD
and 504 VSS feed points. ``flow/3_pdn_top.tcl`` writes the map, and ``signoff/gab_tile.bumps.toml``
is its committed copy.

11. Clocking and budgets
========================

11.1 Clocks
-----------

``core_clk`` and ``axi_clk`` come from one source and are in phase, so every crossing between them is
timed as synchronous with the shorter period. Each partition builds its own clock tree from its
``clk`` pin. Its memories' clock pins hang on one buffer each, which the tree builder balances with
the register branches, so that the memories are clocked with the registers and not ahead of them.

The tile's clock has two parts below the ``core_clk`` port. The partitions' clock pins are fed by a
trunk of their own, a BUFx12f every 60 um in the north band just above the partition row and one
BUFx12f at each pin. The top registers hang on a second trunk in each band. Each band's registers
without a clock gate are split into groups of at most 96 clock pins and 40 um a side, by halving the
longer side at the median, and each group gets a BUFx12f at its centre, from which the tree builder
builds the group's own tree. The clock gates' registers get their trees from the gates. With the
whole band given to it, the tree builder hung the commit registers, a row 175 um long under the
partitions, on leaf buffers up to 115 um away, and the first tile's sign-off found one of them
115.8 ps after the port registers' mean. The registers inside a partition are clocked at its pin's
arrival plus its own insertion, which its timing model gives as the minimum and maximum clock tree
path.

The branches (each partition, each register group and each clock gate) are then balanced in rounds.
In each round every branch whose registers' mean arrival at SS is 10 ps or more before the latest
branch gets delay buffers at its entry, as many as close three quarters of its gap at the delay a
buffer that its own chain showed in the round before. Every crossing path between the levels
therefore starts and ends on registers with nearly the same mean arrival, and the port budgets of
the partitions hold as derived. The figures of each build are printed by the clock tree stage and
recorded in the run records.

In the release run, the tile's sign-off measured a mean ``core_clk`` arrival of 562.7 ps at SS,
424.0 ps at TT and 344.3 ps at FF over its registers, and the farthest of the ``core_clk`` port
registers 52.5, 42.3 and 36.7 ps from their mean at SS, TT and FF, against 62.5 ps allowed and
115.8 ps with the first tree. The ``axi_clk`` registers were clocked 74.8 ps before the ``core_clk``
registers at SS and 36.2 ps before them at FF. The worst clock pin slew at TT was 42.0 ps, against
60 ps (``runs/release.rst`` section 2.17).

11.2 Partition port budgets
---------------------------

The partitions' port budgets are derived from the tile's paths for the farthest of the four slice
placements and stand in the partitions' own constraints and sign-off configurations. They are given
in the following table as input and output delays against the mean clock arrival, out of 1,210 ps
(the period less the setup uncertainty).

=============================== ========== ========== ==========================================
Ports                           Tile part  Budget     Basis
=============================== ========== ========== ==========================================
slice ``in_valid``, ``in_op``,  680 ps     780 ps     grant logic and wire to slice 0, 180 um
``in_addr``
slice ``in_data``               680 ps     980 ps     AND-OR select and wire
slice ``ready``, ``ret_*``,     230 ps     600 ps     wire to the return and commit registers
``cmt_*``
drain inputs and outputs to     under      600 ps     registered at the tile on both sides
tile registers                  600 ps
drain ``drn_ready``             60 ps      580 ps,    the tile's 500 ps port budget with its
                                           min -50 ps port buffer and wire
drain ``drn_valid``,            60 ps      600 ps     the tile's 500 ps port budget with its
``drn_header``, ``drn_data``                          port buffer and wire
``rst_n``                       260 ps     625 ps     registered reset
=============================== ========== ========== ==========================================

The minimum input delay of the slice's operation inputs is 50 ps, the nearest path at FF. The slice
placement leaves 12 ps of setup slack on ``in_addr`` after its clock tree, because the address reaches
eight memories spread over 137 um, so this budget has the least margin of all.

Flat timing of the routed tile checks these budgets in all four slice placements
(``make flat-budget``, ``runs/flat_budget.rst`` section 4, on the session-6 databases). The tile's
worst operation path took 666.0 ps (slice 0) and the slice needed 311.0 ps at most (slice 1), so any
budget from 666 to 899 ps holds both sides, and 900 ps left slice 1 short by 1.0 ps. The budget of
the operation inputs was therefore moved from 900 to 780 ps, which leaves 114 ps to the tile and
119 ps to the slice, in the slice's constraints and its sign-off port entry (inputs 0.05 to
0.78 ns). No data budget holds both sides on slice 0 (the tile took 1,041.5 ps
and the slice accepts at most 1,039.9 ps on another pin), so the data budget stays at 950 ps and the
tile's grant to data select path to slice 0 must become 91.5 ps faster.

The test ports' budgets moved to what the rebuilt tile takes and each partition needs in the flat
run of 23 December 2026 (``runs/flat_budget.rst`` section 6): the slice's scan inputs from 825 to
940 ps and its scan outputs from 825 to 960 ps, the drain engine's scan inputs from 850 to 1,050 ps
with a minimum of 100 ps (which spares its hold buffers) and its scan outputs from 850 to 1,000 ps.
The scan inputs' minimum of 100 ps holds in the shift mode too, whose budgets are otherwise 3,000 ps
with a minimum of 0: with 0 there, the drain engine's release sign-off of 24 December 2026 missed
hold in the shift mode alone, by up to 34.6 ps at SS from ``scan_in[0]`` to ``scan_in[3]`` into the
chains' first flops (``runs/release.rst`` section 2.16).
The drain engine's scan output is 2 ps over the cycle between the two sides, so its flow must find
them. On the data inputs the rebuilt tile takes 1,081 ps on slice 0 and the slice accepts at most
1,042.7 ps, which no budget reconciles; flat timing passes there (worst setup +3.3 ps at SS)
because the worst pins of the two sides differ.

The tile's own flow therefore repairs against the budgets as well as against the partitions' views.
Its clock tree, global route and ECO stages read copies of the partitions' slow views in which each
input's setup check asks at least that the tile's arrival come no later than the partition's mean
clock arrival plus the input's budget and the budget's driving-cell delay (``flow/budget_view.py``).
On a trial from the development tile's placement the routed tile's worst data input of slice 0 came
to 21.9 ps over that budget, against 103.3 ps over on the final database without the copies, and the
drain engine's ``drn_ready`` from 32.8 ps over to 5.3 ps within (``runs/route_gab_tile.rst``
section 16). The copies also raise each output's clock to output delay to the end of the
partition's share, the partition's mean clock arrival plus the period less the partition's setup
uncertainty and the output's budget, so that the tile's repair keeps what it takes after an output
within that output's budget; on a trial the flat table's worst output, slice 0's ``ret_valid`` at
53.0 ps over its 600 ps budget, read 8.6 ps over at the tile's global route (section 16.5 of the same
record). The release run built the tile with these copies, which then left the hold side out: the fast
views kept their earliest arrivals, so the tile's hold repair worked against the partitions' real
outputs, not against their minimum budgets. Its budget table (``runs/release.rst`` section 3)
leaves slice 0's data inputs 14.8 ps over their budget at SS and the drain engine's ``drn_*``
outputs 16.8 ps over, and on hold the partitions' outputs into the tile's registers up to 97.4 ps
short of their minimum budget of 0 ps at SS and 75.6 ps at FF, while flat timing passes and every
partition keeps its own side. The worst hold rows end at the south band's registers that capture
partition outputs, the return merge's behind its clock gate and the AXI4-Lite bridge's, which the
tile clocks 129 to 155 ps after the partitions' registers at SS, with no clock path shared but the
port; the partitions' clock to output delay covers that in flat timing (hold +85.3 ps at SS on
slice 3's ``ret_data[44]``), but the outputs' minimum budget of 0 ps promises none of it. The
balancing rounds of section 11.1 align the branches' means and the port registers, not these
registers with the partitions'.

After the release the copies carry the minimum budgets as well: each input's hold check is raised
to the partition's mean clock arrival plus the input's minimum budget and the driving cell's
smaller delay, and a copy of the fast view lowers each output's clock to output delay to the mean
clock arrival plus the partition's hold uncertainty, less the output's minimum budget. The drain
engine's ``drn_ready`` keeps its own check, since the tile's port budget (500 ps, minimum 0 ps) and
the drain engine's (560 ps, minimum 0 ps) leave the wire between them no window at SS. The tile's
clock tree stage puts delay cells on a partition output's own net, in front of all its loads, where
hold after it is short, since the repair's own buffers at the return registers' D pins took the
setup of the return select that shares them. Rebuilt so from its clock tree stage on the release
partitions, the tile's budget table (``runs/flat_budget.rst`` section 8) leaves 5 outside figures
below zero, against 22: ``drn_ready``'s hold (-41.7 ps at SS), slice 0's data inputs (setup
-19.1 ps at SS) and the drain engine's ``drn_*`` outputs (setup -20.3 ps at SS, -13.5 ps at FF). The
three needed budget moves. The slice's data inputs moved from 950 to 980 ps, the drain engine's
``drn_*`` outputs from 560 to 600 ps and its ``drn_ready`` input from 560 to 580 ps with a minimum
of -50 ps (the table above), in both partitions' constraints and sign-off configurations. The
minimum of ``drn_ready`` is below zero because each level's budgets count from its own mean clock
arrival and the drain engine's registers are clocked later than the tile's port registers. In the
second release run (``runs/release_2.rst`` section 2.5) both partitions pass their sign-off against
the moved budgets, and the budget table leaves 3 outside figures below zero. All three are the
slices' data inputs at SS: -8.1, -19.9 and -7.1 ps on slices 0, 1 and 3, on the tile's grant to
data select path. The ``drn_ready`` and ``drn_*`` rows and every hold row are positive. The budget
set therefore does not yet hold in every placement; this is open in ``signoff/pending``
(``flat-budget``).

The tile is built up to its detailed route on the partitions' early views, written from their clock
tree databases with estimated parasitics, so that it is routed while the drain engine is; its
clock tree and global route stages read the early views' budget copies, and its ECO stage the final
views' copies, where it repairs what the partitions' extraction moved. The early abstract of each
partition is the same as the final one line for line, which the flow checks before the tile's ECO
stage (``flow/same_abstract.py``), so the tile is laid out on the abstract that sign-off reads.

12. Verification
================

12.1 Model checking
-------------------

Two Murphi models, run by ``make model``, check the drain protocol and the crossbar with the slice
pipeline at the smallest sizes at which requests collide. Their scope, checks, bounds, decisions and
counterexamples are given in the protocol model check document. Its findings that shaped this
specification are the following.

- The round robin first planned for rule 1 let a beat wait until its 9th cycle in P with four ports,
  so rule 1 grants the oldest beat (section 3.3).
- Draining must end only when every return of the bucket has been written, not at the return of its
  address-last word, or a next-step value leaves with this step unflagged (section 5.2).
- The sources must not start step s+1 of a bucket until step s has been written (section 5.3).
- An overrun can span three steps, so the sticky bit marks every drain up to the one that takes the
  overrun notice's count (section 5.3).
- Rule 4 also serves one port streaming the DR's own word (section 3.3).

The models leave out several buckets, the register bus, counter saturation, staging banks, the flit
output and resets (scoreboard model), and more than one slice, commit timing, FP32 arithmetic and the
memory clear (pipeline model). The pipeline model runs three ports in ``make model`` and four ports
outside it, because the four-port run takes about seven minutes.

12.2 Testbenches
----------------

The top testbench is written from this specification and the interface document and compares every
flit and register response against the Python reference model's rules. Its twelve runs cover the
sustained workload, random traffic, four ports on one word, the same-word rate, drain backpressure,
AXI4-Lite accesses and errors, each reset alone, overruns, FP32 special values, the drain path's corner
cases and the model checker's counterexamples. Two more tests share runs with older ones: every
bucket's range compares at their edges, and every bucket's counts and status through a drain,
an overrun, a clear and a disable. The slice and the crossbar have benches of their own
for the stage timing, the forwarding distances, the grant bound and the starving sequences.

12.3 RTL freeze
---------------

The RTL is frozen at commit 1d29912. The clock tree, routing and sign-off runs of the partitions
called for no change to the logic. The drain engine's gate-level runs stopped at their first edge
on assertions of the slice and the return merge, whose reset guards a random or all-ones start can
leave set before reset has acted. The top testbench therefore turns the design's assertions off
until the end of the first core reset, and the RTL stays as frozen. A guard in the RTL itself, a
flag that only the assertions read, was tried first and withdrawn: it changed the synthesized
netlists of the slice and the tile, whose layouts were built from the frozen RTL. A later change
to the RTL needs a reason from a report, a review or a failing test, and the outline derived in
section 9.3 becomes a limit at this freeze.

After the freeze the RTL changed for three tests of the top testbench that failed on it
(``axi_registered_outputs``, ``walk_deep`` and ``reset_one_cycle``) and for the budget table's
``in_data`` figures (section 11.2). The slave's readys are formed from registers (section 3.5), the
flit headers are held in the staging buffer (section 5.4), the flit output's hold assertion leaves out
a cycle sampled in reset, and the crossbar's data select to each slice leaves out the drain choice,
because the slice ignores the data of a drain. The slice's synthesized netlist is the same as before
these changes. The drain engine's header flops widen it, and the tile with it, to the outline of
section 9.3.
