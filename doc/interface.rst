.. -----------------------------------------------------------------------------
.. interface.rst : ports, registers and port timing of the tile
.. -----------------------------------------------------------------------------

=======================
Mordenite-GAB interface
=======================

1. Ports
========

The tile ``gab_tile`` takes 256-bit beats of eight FP32 values on four accumulate ports and adds each
beat into one of 1,024 stored words. Software programs 64 buckets through an AXI4-Lite slave. A bucket
is a range of word addresses with a microbatch count. When every word of a bucket has received its
contributions, the tile reads and clears the bucket's words and sends them as flits on the drain port.

Cycle numbers count ``core_clk`` cycles, and edge n is the rising edge of ``core_clk`` that ends cycle
n. Every second rising edge of ``core_clk`` is also a rising edge of ``axi_clk``. These shared edges
are called AXI edges, and AXI edge n + k is the k-th AXI edge after AXI edge n. A channel transfers at
an edge at which its valid and its ready are both high.

1.1 Accumulate ports
--------------------

The four accumulate ports sit on the north edge in quadrant order, port 0 at the west end. Their
signals are given in the following table, in which q is the port number (``acc0_valid`` to
``acc3_valid``).

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 10 7 49

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``accq_valid``
     - in
     - 1
     - core_clk
     - north
     - A beat is offered.
   * - ``accq_ready``
     - out
     - 1
     - core_clk
     - north
     - The port takes the offered beat at the end of this cycle.
   * - ``accq_addr``
     - in
     - 10
     - core_clk
     - north
     - Word address. Bits [1:0] select the slice and bits [9:2] the word in the slice.
   * - ``accq_data``
     - in
     - 256
     - core_clk
     - north
     - Eight FP32 values, lane k in bits [32k+31:32k].

1.2 Drain port
--------------

The drain port sits on the east edge. Its signals are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 10 7 49

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``drn_valid``
     - out
     - 1
     - core_clk
     - east
     - A flit is offered.
   * - ``drn_ready``
     - in
     - 1
     - core_clk
     - east
     - The receiver takes the offered flit at the end of this cycle.
   * - ``drn_header``
     - out
     - 16
     - core_clk
     - east
     - Bucket and word address of the flit (section 4.1).
   * - ``drn_data``
     - out
     - 256
     - core_clk
     - east
     - Drained sum of the word, eight FP32 values.

1.3 AXI4-Lite port
------------------

The AXI4-Lite slave sits on the south edge and runs on ``axi_clk``. It has no protection signals. Its
signals are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 10 7 49

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``s_axi_awvalid``
     - in
     - 1
     - axi_clk
     - south
     - Write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - axi_clk
     - south
     - Write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - south
     - Byte address of the write. Bits [1:0] are ignored.
   * - ``s_axi_wvalid``
     - in
     - 1
     - axi_clk
     - south
     - Write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - axi_clk
     - south
     - Write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - south
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - south
     - Byte strobes. Every write needs all four set.
   * - ``s_axi_bvalid``
     - out
     - 1
     - axi_clk
     - south
     - Write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - axi_clk
     - south
     - Write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - south
     - Write response, OKAY (2'b00) or SLVERR (2'b10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - axi_clk
     - south
     - Read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - axi_clk
     - south
     - Read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - south
     - Byte address of the read. Bits [1:0] are ignored.
   * - ``s_axi_rvalid``
     - out
     - 1
     - axi_clk
     - south
     - Read response valid
   * - ``s_axi_rready``
     - in
     - 1
     - axi_clk
     - south
     - Read response ready
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - south
     - Read data, zero with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - south
     - Read response, OKAY (2'b00) or SLVERR (2'b10)

1.4 Clocks, resets and test
---------------------------

The clock, reset and scan ports sit on the west edge. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 10 7 49

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - Core clock, 800 MHz
   * - ``axi_clk``
     - in
     - 1
     - 
     - west
     - AXI4-Lite clock, 400 MHz, divided from the core source and in phase with it
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - west
     - Core reset, active low, synchronous
   * - ``axi_rst_n``
     - in
     - 1
     - axi_clk
     - west
     - AXI reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - west
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 24
     - core_clk
     - west
     - Scan chain inputs. Chain 3 runs on axi_clk.
   * - ``scan_out``
     - out
     - 24
     - core_clk
     - west
     - Scan chain outputs. Chain 3 runs on axi_clk.

Chains 0 to 3 hold the flops of the top level, chains 4 to 7 those of the drain engine, and chains
8 + 4s to 11 + 4s those of slice s. In the shift mode both clock ports carry the 100 MHz shift clock.

After power-up both resets must be low together for at least two ``axi_clk`` cycles. Afterwards either
reset can be asserted alone, for one cycle of its clock or longer (sections 5.8 and 5.9).

1.5 Transfer rules
------------------

A beat transfers at an edge at which ``accq_valid`` and ``accq_ready`` are high, and the tile samples
``accq_addr`` and ``accq_data`` at that edge. Each port has one port register. ``accq_ready`` is high
exactly when all of the following hold:

- the core is out of reset and every slice has finished its memory clear,
- no drain request has waited 16 cycles or more for its slice,
- the port register is empty or its beat is granted to a slice in this cycle.

Ready is formed from registered state and the grants of this cycle only. It never depends on the
valid, address or data offered on any port. A sender may raise, drop or change its beat in any cycle,
and nothing is taken without a transfer. A port whose beats are granted in their first cycle takes a
beat in every cycle.

``drn_valid``, ``drn_header`` and ``drn_data`` come straight from registers. Once ``drn_valid`` is
high, it stays high with the header and data unchanged until the flit transfers. The receiver may hold
``drn_ready`` low for any number of cycles, and it may wait for ``drn_valid`` before it raises
``drn_ready``, because an empty output register loads whatever the state of ``drn_ready``.

2. Timing at the ports
======================

2.1 Accumulate latency and rate
-------------------------------

A beat transferred at edge 0 is in its port register from cycle 1. The beat is granted to its slice
in cycle 1 when nothing contends for the slice, and by cycle 8 in every case. The word is written at
the end of the second cycle after the grant. These bounds are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Grant in cycle
     - Word written at edge
   * - No contention
     - 1
     - 3
   * - Worst case
     - 8
     - 10

Each slice takes one operation per cycle, an accumulate or a drain read. No operation is granted to a
word in the cycle after an accumulate to that word, so beats to one word run at one beat in two
cycles. The peak is four beats per cycle, when the four ports address four different slices and no
slice sees one word in consecutive cycles. The grant rules are given in Mordenite-GAB gradient
accumulation buffer, section 3.3.

2.2 Drain rate
--------------

The drain engine walks one bucket at a time and issues at most one word read per cycle. With
``drn_ready`` high and no accumulate traffic, the flits of a bucket leave at one per cycle. The walker
spends a bucket's word count plus two cycles on it, and at least four. Under full accumulate load
each slice serves about one drain read in six cycles, so a bucket drains at about four words in six
cycles. The staging buffer holds 128 flits. While ``drn_ready`` is low, the walk stops once all 128
staging entries are reserved, and accumulation goes on. The output register and the read outputs of the
two staging banks hold up to three more flits, so up to 131 flits can wait.

2.3 AXI4-Lite handshakes
------------------------

The slave performs one access at a time. A write is one AW and one W transfer, in either order or at
one edge. A read is one AR transfer. The slave is free while it is out of reset, the core is not held
in reset, no complete access waits for its response, and no response waits to be transferred. The
handshake rules are as follows.

- The slave gives the next cycle to a read after each AXI edge at which ``s_axi_arvalid`` is high
  and AR does not transfer, ``s_axi_awvalid`` and ``s_axi_wvalid`` are low, and neither AW nor W has
  been taken.
- ``s_axi_awready`` is high while the slave is free, the AW of the current access has not been
  taken, and the cycle is not given to a read. ``s_axi_wready`` follows the same rule for W.
- ``s_axi_arready`` is high only while the slave is free, neither AW nor W has been taken, and the
  cycle is given to a read. A write presented together with a read therefore goes first, and a read
  presented alone transfers one AXI edge after ``s_axi_arvalid`` is first sampled high, at the
  earliest.
- Every output of the slave changes only after a rising edge of ``axi_clk``. No output depends on an
  input in the same cycle.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until the response transfers. The next access can
  transfer from the AXI edge after that.
- The responses are OKAY (2'b00) and SLVERR (2'b10). Read data is zero with SLVERR.

The time from an access to its response is given in section 3.4.

2.4 Port budgets
----------------

The part of the clock period that the logic outside the tile takes at each port in functional mode is
given in the following table. The tile's own paths must close in the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Ports
     - Clock
     - Outside the tile
   * - ``accq_valid``, ``accq_addr``, ``accq_data``, ``accq_ready``
     - core_clk
     - 650 ps
   * - ``drn_valid``, ``drn_header``, ``drn_data``, ``drn_ready``
     - core_clk
     - 500 ps
   * - every ``s_axi_*`` port
     - axi_clk
     - 1,100 ps
   * - ``core_rst_n``, ``scan_en``, scan chains other than 3
     - core_clk
     - 625 ps
   * - ``axi_rst_n``, scan chain 3
     - axi_clk
     - 625 ps

3. Registers
============

3.1 Register map
----------------

The registers are 32 bits wide and sit at byte addresses in a 4 KiB space. Bucket b (0 to 63) has four
registers at 0x10 x b plus an offset, and five global registers follow at 0x400. A core reset returns
every register to its reset value, and an AXI reset alone changes none. The map is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 14 38

   * - Byte address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x10 x b + 0x0
     - BOUNDS
     - RW
     - 0x00000000
     - Word range of bucket b
   * - 0x10 x b + 0x4
     - BATCHES
     - RW
     - 0x00000000
     - Microbatch count of bucket b
   * - 0x10 x b + 0x8
     - CTRL
     - RW
     - 0x00000000
     - Enable of bucket b
   * - 0x10 x b + 0xC
     - STATUS
     - RO
     - 0x00000000
     - Counter and flags of bucket b
   * - 0x400
     - OVERRUN_LO
     - RW1C
     - 0x00000000
     - Overrun bits of buckets 31 to 0
   * - 0x404
     - OVERRUN_HI
     - RW1C
     - 0x00000000
     - Overrun bits of buckets 63 to 32
   * - 0x408
     - ENABLED_LO
     - RO
     - 0x00000000
     - Enable bits of buckets 31 to 0
   * - 0x40C
     - ENABLED_HI
     - RO
     - 0x00000000
     - Enable bits of buckets 63 to 32
   * - 0x410
     - ID
     - RO
     - 0x6A420001
     - Constant identifier

3.2 Fields
----------

The fields are given in the following table. Bits not listed read as zero and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 60

   * - Register
     - Bits
     - Field
     - Meaning
   * - BOUNDS
     - 9:0
     - FIRST
     - First word address of the bucket
   * - BOUNDS
     - 25:16
     - LAST
     - Last word address of the bucket
   * - BATCHES
     - 7:0
     - BATCHES
     - Contributions that each word receives in one step, 1 to 255
   * - CTRL
     - 0
     - ENABLE
     - Writing 1 enables the bucket, writing 0 disables it. Reads give the enable.
   * - STATUS
     - 19:0
     - COUNTER
     - Commit notices counted toward the current step, zero while disabled
   * - STATUS
     - 29
     - OVERRUN
     - The bucket's sticky overrun bit, the same bit as in OVERRUN_LO or OVERRUN_HI
   * - STATUS
     - 30
     - DRAINING
     - The bucket is being drained.
   * - STATUS
     - 31
     - PENDING
     - The bucket is enabled, not draining and its counter has reached the target.
   * - OVERRUN_LO, OVERRUN_HI
     - 31:0
     - OVERRUN
     - Bit i is the overrun bit of bucket i or 32 + i. Writing 1 clears a bit.
   * - ENABLED_LO, ENABLED_HI
     - 31:0
     - ENABLED
     - Bit i is the enable of bucket i or 32 + i.
   * - ID
     - 31:0
     - ID
     - 0x6A420001

3.3 Bucket operation
--------------------

The target of a bucket is (LAST - FIRST + 1) x BATCHES, at most 261,120. Every accumulate sends a
commit notice once its word is written. The notice adds one to the counter of the enabled bucket whose
range holds the word. Enabling a bucket sets its counter to zero. Counting stops once the counter
is more than 131,072 above the target at the start of a cycle, so it ends at most 131,076 above it.

A bucket is pending when PENDING is set. Whenever the drain engine is free to start a bucket, it takes
the lowest-numbered pending bucket and sets DRAINING. The target is subtracted from the counter at the
end of the fourth cycle in which DRAINING is set, or later while a register access holds the bucket
registers (section 3.4), so a STATUS read in those cycles shows the old count with DRAINING set. The
drain engine then reads and clears the bucket's words and sends them as flits. DRAINING falls once the
returns of all the bucket's words, and of every bucket taken before it, are in the staging buffer. The
bucket stays enabled, and the notices of the next step keep counting.

A STATUS read gives the bucket's state in one cycle of the access. OVERRUN is set as described in
section 5.3 and cleared only by writing 1 to its bit in OVERRUN_LO or OVERRUN_HI, or by a core reset.

3.4 Responses and access times
------------------------------

The accesses answered with SLVERR are given in the following table. A refused access changes nothing.
Every other access is answered with OKAY. A CTRL write of 1 to an enabled bucket changes nothing, and
its counter keeps counting.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Condition for SLVERR
   * - Any write
     - ``s_axi_wstrb`` is not 4'hF.
   * - Any read or write
     - The address is outside the map of section 3.1.
   * - Write to STATUS, ENABLED_LO, ENABLED_HI or ID
     - Always
   * - Write to BOUNDS or BATCHES
     - The bucket is enabled.
   * - CTRL write of 1 to a disabled bucket
     - BATCHES is zero, LAST is below FIRST, or the range overlaps the range of a bucket that is
       enabled or still draining (section 5.4).
   * - Any access during a core reset
     - See section 5.8.

Each access becomes one request on the drain engine's register bus. Its duration there, in core
cycles from ``reg_req`` to ``reg_ack``, is given in the following table, with the AXI edge after which
the response is valid. The access is complete at AXI edge n, when its last channel transfers. The
figures hold when the core side of the bridge is idle, which it is unless an AXI reset alone has just
left an earlier request running (section 5.9). A write to a free slave can be complete at the edge
that first samples its last valid. A read waits one edge more (section 2.3), so a read whose
``s_axi_arvalid`` is first sampled at AXI edge m by a free slave is complete at AXI edge m + 1.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Register bus (core cycles)
     - Response valid after AXI edge
   * - CTRL write of 1 with all strobes to a disabled bucket, accepted or refused
     - 66
     - n + 36
   * - STATUS read
     - 11
     - n + 8
   * - Every other access, refused ones included
     - 2
     - n + 4

A CTRL enable checks one bucket per cycle for an overlapping range. The register access holds the
bucket registers for 65 of its 66 cycles, and every other access holds them for one cycle. The drain
engine can take a pending bucket and set DRAINING meanwhile, but it reads the bucket's registers, and
so starts the walk, only once the access has released them. A bucket taken during an enable therefore
starts its walk up to 65 cycles later.

4. Flits
========

4.1 Format
----------

Each flit carries one word. Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - ``drn_header[15:10]``
     - Bucket number
   * - ``drn_header[9:0]``
     - Word address
   * - ``drn_data[255:0]``
     - The word's sum, lane k in bits [32k+31:32k]

The drain read returns the sum of every beat granted to the word before the read and writes +0 to the
word. The word then holds only the beats granted after the read.

4.2 Drain order
---------------

The flits of a bucket leave together, from FIRST to LAST in increasing address order. Buckets leave in
the order in which the drain engine took them, and their flits are never interleaved. The drain engine
takes the lowest-numbered pending bucket each time it starts one, so a lower-numbered bucket that
becomes pending during another bucket's walk follows that bucket.

5. Outcomes where requests meet
===============================

5.1 One word from several ports
-------------------------------

Beats to one word are added one at a time, because a slice takes one operation per cycle and no
operation follows an accumulate to the same word in the next cycle. Every beat is added exactly once.
Beats from one port are added in the order of their transfer. Beats from different ports, whether
transferred in one cycle or not, are added in grant order, which rules 1 to 4 of Mordenite-GAB
gradient accumulation buffer, section 3.3, fix. FP32 addition is not associative, so the stored sum is
independent of that order only where every order gives exact sums, for example with small integer
values.

5.2 Accumulate and drain on one word
------------------------------------

The slice performs the operations on one word in grant order. A beat granted before the drain read of
its word leaves with that drain. A beat granted after it stays in the word for the next drain. The
grant order between a beat and a drain read follows the arbitration rules and is free as seen from
the ports. A beat counted after its bucket has reached the target is an overrun (section 5.3), on
whichever side of the read it falls.

5.3 Overrun
-----------

A bucket's overrun window opens in the cycle in which its counter reaches the target. It closes when
DRAINING falls, after every return of the drain has been written to the staging buffer. A commit
notice counted in the window sets the bucket's OVERRUN bit and still counts toward the next step. A
group of notices in one cycle that carries the counter past the target also sets the bit. The beat's
value leaves with this drain if the beat was granted before the read of its word, and stays for the
next step otherwise.

The sources must offer a beat of step s+1 of a bucket only after every beat of step s to it has been
written, which is 10 cycles after the last of them transferred (section 2.1). A beat of step s+1
offered earlier can be counted ahead of a late beat of step s, and the two steps then mix with OVERRUN
clear. With this rule the window covers every beat whose value and count can fall into different
steps. When OVERRUN is clear, the bucket's words held +0 when it was enabled, and every beat to them
since was transferred while it was enabled, each drained value therefore holds exactly the beats
counted in its step.

When OVERRUN is set, every drain of the bucket up to the one that takes the overrun notice's count is
unreliable. While the drain engine is busy with other buckets the counter can collect more than one
further step, and the first drain then carries all of them while the next ones carry zeros. Software
must treat the bucket's drains as unreliable until one has completed after it cleared the bit.

5.4 Bucket set-up
-----------------

The drain engine performs register accesses one at a time, so an enable always sees every bucket
enabled before it. Of two overlapping ranges the second enable is refused, and the refused bucket
stays disabled with its registers unchanged. A bucket that is still draining after a disable counts as
enabled here, so an enable that overlaps it, its own included, is refused until DRAINING falls. BOUNDS
and BATCHES can't change while a bucket is enabled. A write to them is refused, and the bucket must be
disabled first.

BOUNDS can be written once a bucket is disabled, even while it still drains. Its walk keeps the range
that it started with, but the overlap check compares against BOUNDS as they stand. While its LAST is
below FIRST, whether an enable overlaps such a bucket is free. An enable that overlaps the walked
range but not the new BOUNDS is then accepted, and the walk can still read and clear words of the
newly enabled bucket, whose beats then leave in flits under the old bucket's number.
To avoid this, BOUNDS of a disabled bucket are written only after its DRAINING has fallen.

A beat counts toward a bucket when its commit notice arrives while the bucket is enabled. Every beat
transferred at or after the AXI edge at which the write response of an accepted enable becomes valid
counts. A beat transferred before the enable's last channel transfers does not count. A beat
transferred between these two points may or may not count. Beats that do not count still add into
their words. They leave with the next drain of a bucket that covers the word, or stay in the word
while no bucket covers it.

5.5 Disable while pending or draining
-------------------------------------

A disable takes effect before its write response. A bucket disabled before the drain engine takes it is
not drained, and its words keep their sums. Whether a pending bucket is taken before the disable takes
effect depends on timing and is free. When a draining bucket is disabled, its walk completes. Every
word from FIRST to LAST is read and cleared and leaves as a flit with the bucket's number, in address
order. DRAINING stays set until the returns of all its words are in the staging buffer, and until then
no enable that overlaps the bucket's BOUNDS is accepted (section 5.4). The counter reads zero from the
disable on.

5.6 Staging buffer
------------------

Each return from a slice is written into its reserved staging entry in the cycle after it arrives,
whatever the flit output is doing. When the flit output needs to read the same staging bank in that
cycle, the read waits one cycle. No return is ever stalled or dropped, and flits still leave in the
order of section 4.2.

5.7 Register accesses
---------------------

A write and a read presented in one cycle are performed write first. A read transfers only in a
cycle that section 2.3 gives to it, so a master that keeps presenting writes holds its reads back.
When a notice sets an OVERRUN bit in the cycle in which a write clears it, the bit stays set.

5.8 Core reset alone
--------------------

Let F be the first ``core_clk`` edge that samples ``core_rst_n`` low and R the first edge that samples
it high again. Let H be the first AXI edge at or after edge F + 2, so H is F + 2 or F + 3. A core
reset clears every stored sum, every register of section 3, the staging buffer and the drain requests.
The behaviour of each port is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Port
     - During the reset
     - After the reset
   * - Accumulate
     - A beat transferred at edge F is discarded, because the reset is registered before use.
       ``accq_ready`` is low from cycle F + 1.
     - The first cycle in which ``accq_ready`` can be high is R + 131, so the first beat transfers at
       edge R + 131 at the earliest.
   * - Drain
     - ``drn_valid`` can stay high in cycles F + 1 and F + 2, and flits transferred at edges F + 1 and
       F + 2 are valid. ``drn_valid`` is low from cycle F + 3. Flits not transferred by then are lost.
     - ``drn_valid`` stays low until a bucket enabled after the reset drains.
   * - AXI4-Lite
     - The readys are high up to AXI edge H as usual, so a channel can still transfer at H. They are
       low from the cycle after H.
     - The readys are high again after the first AXI edge at or after R + 4, which is R + 4 or R + 5.
       The first transfer is at R + 6 or R + 7.

The 131 cycles are one cycle in the top's reset register, one in each slice's own reset register, 128
cycles of memory clear that end in the slice's ready register, and one cycle in the top's accept
register.

Every access that has transferred at least one channel by AXI edge H, at H included, and has no
response yet, is answered with SLVERR and is not performed. A complete access gets its response after
H or after the next AXI edge. An access that holds only AW or only W gets its response after its other
channel has transferred, once the readys are high again. A response that was already valid before H
is kept as it was, but the reset clears any effect of its access. The drain engine runs again from
cycle R + 2, so the first access after the reset is performed normally.

5.9 AXI reset alone
-------------------

Let A be the first AXI edge that samples ``axi_rst_n`` low and B the first AXI edge that samples it
high again. The slave returns to idle, and the accumulate ports, the drain port, the buckets and the
counters are not affected. The behaviour of the AXI4-Lite port is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Outcome
   * - Readys
     - Low from the cycle after A until B, high again from the cycle after B
   * - ``s_axi_bvalid`` and ``s_axi_rvalid``
     - Low from the cycle after A, and low after B until the next access is answered
   * - Channel transfer at edge A
     - Discarded without a response
   * - Response not transferred by edge A
     - Dropped
   * - Access complete before A and not yet answered
     - May or may not be performed, and gets no response. An access already handed to the core side
       is always performed. An access is handed over at the first AXI edge after it is complete at
       which the core side is idle, edge A included.
   * - First transfer after the reset
     - At the AXI edge after B for AW and W, and at the second AXI edge after B for AR (section 2.3)
   * - First access after the reset
     - Performed once the core side has finished any earlier request, so its response can come later
       than section 3.4 gives, by up to the duration of that request

6. Partition ports
==================

6.1 Accumulation slice
----------------------

``gab_slice`` is placed four times, as ``u_slice0`` to ``u_slice3``. Its ports are given in the
following table. All run on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 9 7 8 60

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Reset, active low, registered inside the slice before use
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - Scan chains
   * - ``in_valid``
     - in
     - 1
     - north
     - An operation is granted in this cycle.
   * - ``in_op``
     - in
     - 1
     - north
     - 0 for an accumulate, 1 for a drain read
   * - ``in_addr``
     - in
     - 8
     - north
     - Slice word. Bit 7 selects the memory bank and bits [6:0] the row. It drives the memory read
       address directly.
   * - ``in_data``
     - in
     - 256
     - north
     - Beat of an accumulate, registered at the slice input. Don't care for a drain.
   * - ``ready``
     - out
     - 1
     - north
     - Registered. The slice is out of reset and has cleared all 256 words.
   * - ``ret_valid``
     - out
     - 1
     - south
     - Registered. A drained word is returned.
   * - ``ret_data``
     - out
     - 256
     - south
     - Registered. The drained sum.
   * - ``cmt_valid``
     - out
     - 1
     - south
     - Registered. An accumulate has been written.
   * - ``cmt_addr``
     - out
     - 8
     - south
     - Registered. Slice word of the written accumulate.

The timing of an operation granted in cycle t is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ``in_valid``, ``in_op``, ``in_addr`` and ``in_data`` sampled
     - edge t
   * - ``ret_valid`` and ``ret_data`` of a drain
     - t + 2
   * - Word written
     - edge t + 2
   * - ``cmt_valid`` and ``cmt_addr`` of an accumulate
     - t + 3

The top keeps two rules at this port. It asserts ``in_valid`` only while ``ready`` is high, and it
grants no operation to a word in the cycle after an accumulate to that word. A drain returns the
value written by every operation granted before it.

When ``rst_n`` is first sampled low at edge f, ``ready``, ``ret_valid`` and ``cmt_valid`` are low from
cycle f + 2. When it is first sampled high at edge r, the slice clears one row of both banks per cycle
in cycles r + 1 to r + 128, and ``ready`` is high from cycle r + 129.

6.2 Drain engine
----------------

``gab_drain`` is placed once, as ``u_drain``. Its ports are given in the following table. All run on
``clk``, and N is the slice number 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 16 9 7 8 60

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Reset, active low, registered inside the drain engine before use
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - Scan chains
   * - ``drqN_valid``
     - out
     - 1
     - north
     - Registered. A drain read of slice N is requested.
   * - ``drqN_ready``
     - in
     - 1
     - north
     - Registered at the top. The drain request register of slice N is empty. Low in the cycle
       after each cycle in which the top's core reset register holds the reset.
   * - ``drqN_addr``
     - out
     - 8
     - north
     - Registered. Slice word to read and clear.
   * - ``ret_valid``
     - in
     - 1
     - south
     - Registered at the top. A drained word is returned.
   * - ``ret_slice``
     - in
     - 2
     - south
     - Slice of the returned word
   * - ``ret_data``
     - in
     - 256
     - south
     - The drained sum
   * - ``cmtN_valid``
     - in
     - 1
     - south
     - Registered at the top. Commit notice of slice N.
   * - ``cmtN_addr``
     - in
     - 8
     - south
     - Slice word w of the notice, which stands for word address {w, N}
   * - ``reg_req``
     - in
     - 1
     - south
     - One-cycle register access request
   * - ``reg_write``
     - in
     - 1
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - south
     - Bits [11:2] of the byte address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - Write data
   * - ``reg_wstrb``
     - in
     - 4
     - south
     - Write strobes
   * - ``reg_ack``
     - out
     - 1
     - south
     - Registered. One-cycle end of the access.
   * - ``reg_err``
     - out
     - 1
     - south
     - Registered. The access is refused, valid with ``reg_ack``.
   * - ``reg_rdata``
     - out
     - 32
     - south
     - Registered. Read data, valid with ``reg_ack``, zero for writes and refused accesses.
   * - ``drn_valid``, ``drn_ready``, ``drn_header``, ``drn_data``
     - out, in, out, out
     - 1, 1, 16, 256
     - east
     - The tile's drain port, passed straight through

The timing rules at these ports are as follows.

- A drain request transfers at an edge at which ``drqN_valid`` and ``drqN_ready`` are high. The drain
  engine holds ``drqN_valid`` and ``drqN_addr`` until the transfer, and issues the next request to the
  same slice only after ``drqN_valid`` has fallen, so each channel transfers at most once in two
  cycles.
- A request granted at the top in cycle t returns in cycle t + 3, so no return comes earlier than
  four cycles after its request transferred. At most one word returns per cycle, and the returns of
  each slice come in the order of its requests. Returns can't be stalled.
- The commit notice of an accumulate granted in cycle t arrives in cycle t + 4. Up to four notices
  arrive per cycle, one per slice.
- ``reg_req`` is high for one cycle, with ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``reg_wstrb``
  valid in that cycle. ``reg_ack`` follows 2, 11 or 66 cycles later, as in section 3.4. The next
  ``reg_req`` comes only after ``reg_ack``.

When ``rst_n`` is first sampled low at edge f, ``drqN_valid``, ``drn_valid`` and ``reg_ack`` are low
from cycle f + 2. When it is first sampled high at edge r, the drain engine takes requests from cycle
r + 1.
