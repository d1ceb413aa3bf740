Rambutan-SCL interface
======================

Rambutan-SCL takes retired conditional branches from commit, trains the
statistical corrector and the loop predictor with them, and sends every table
write north as an update record to the lookup copies in the fetch partition.
A 288-bit fetch bus passes through the block with a latency of two cycles.
This note gives everything that is visible at the ports and registers, and is
the reference for the testbench and the reference model in ``model/``.

All numbers are decimal unless written as ``0x``. A counter is a 6-bit two's
complement value from -32 to 31. ``ghist[0]`` and ``lhist[0]`` are the most
recent outcomes, 1 for taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1,111 ps
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``retire0_valid``, ``retire1_valid``
     - in
     - 1
     - clk_core
     - slot valid; slot 1 counts only with slot 0
   * - ``retireN_pc``
     - in
     - 48
     - clk_core
     - branch address
   * - ``retireN_taken``
     - in
     - 1
     - clk_core
     - resolved direction
   * - ``retireN_pred_taken``
     - in
     - 1
     - clk_core
     - main predictor's direction
   * - ``retireN_pred_conf``
     - in
     - 2
     - clk_core
     - main predictor's confidence
   * - ``retireN_ghist``
     - in
     - 64
     - clk_core
     - global history seen by the branch
   * - ``retire_ready``
     - out
     - 1
     - clk_core
     - room for two branches
   * - ``update_valid``
     - out
     - 1
     - clk_core
     - qualifies ``update_record``
   * - ``update_record``
     - out
     - 160
     - clk_core
     - one table update, layout below
   * - ``fetch_in_valid``, ``fetch_in_predecode``, ``fetch_in_line``
     - in
     - 1, 31, 256
     - clk_core
     - fetch bus from the instruction cache
   * - ``fetch_out_valid``, ``fetch_out_predecode``, ``fetch_out_line``
     - out
     - 1, 31, 256
     - clk_core
     - fetch bus to decode
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - pclk
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk_core
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - clk_core
     - scan chains; ``scan_out`` is driven low in the RTL and stitched in the flow

In functional operation ``scan_en`` and ``test_mode`` are low.

Retire port
-----------

A transfer happens at a rising edge of ``clk_core`` with ``retire0_valid`` and
``retire_ready`` high. It carries slot 0, and slot 1 as well when
``retire1_valid`` is high. Slot 0 is older. ``retire1_valid`` without
``retire0_valid`` is ignored. Branches are trained in the order in which they
are accepted.

``retire_ready`` is a register output. It is high in a cycle exactly when the
entries held in the queue plus the branches held in the input register, both
as they stand in that cycle, number 14 or fewer, and the block is neither in
reset nor sweeping. The queue holds 16 branches, so no accepted branch is ever
dropped. The queue pops one branch a cycle whenever it is not empty.

Fetch bus
---------

A line presented with ``fetch_in_valid`` high before edge ``n`` appears on the
outputs with ``fetch_out_valid`` high in the cycle after edge ``n+1``, exactly
once. ``fetch_out_valid`` is low in every other cycle. While
``fetch_out_valid`` is low, ``fetch_out_line`` and ``fetch_out_predecode``
hold the last line sent, except that from an assertion of ``rst_core_n`` until
the next line their value is not defined. Lines presented while the core reset
term is active are dropped.

Table indices
-------------

``fold(x, n)`` is the XOR of the n-bit pieces of ``x``, taken from bit 0
upward, with the last piece padded with zeros. ``rotl(v, r)`` rotates an
11-bit value left by ``r`` places. Let ``pc`` be the 48-bit address.

.. list-table::
   :header-rows: 1

   * - table
     - index
   * - local history, 64 entries
     - ``fold(pc, 6)``
   * - threshold, 32 entries
     - ``fold(pc, 5)``
   * - bias table 0, ``BIAS_DEPTH`` entries
     - ``reduce(fold({pc, pred_taken}, w))``
   * - bias table 1, ``BIAS_DEPTH`` entries
     - ``reduce(fold({pc, pred_taken, pred_conf}, w))``
   * - corrector bank ``i``, 128 rows of 10 counters
     - ``h = fold(pc, 11) ^ rotl(fold(hist_i, 11), i)``, row ``h[10:4]``,
       column ``h[3:0]``, less 10 when it is 10 or more
   * - loop predictor, 32 sets of 4 ways
     - set ``fold(pc, 5)``, tag ``fold(pc[47:5], 12)``

``w`` is ``$clog2(BIAS_DEPTH)``, and ``reduce(v)`` is ``v - BIAS_DEPTH`` when
``v`` is ``BIAS_DEPTH`` or more, else ``v``. In the concatenations the
prediction bits are the least significant. The banks and their histories are:

.. list-table::
   :header-rows: 1

   * - bank ``i``
     - name
     - ``hist_i``
   * - 0
     - G0
     - ``ghist[7:0]``
   * - 1
     - G1
     - ``ghist[15:0]``
   * - 2
     - G2
     - ``ghist[31:0]``
   * - 3
     - G3
     - ``ghist[63:0]``
   * - 4
     - L0
     - ``lhist[7:0]``
   * - 5
     - L1
     - ``lhist[15:0]``

``lhist`` is the local history entry of the branch as it stood before the
branch's own outcome was shifted in. Counter ``c`` of a bank word occupies
bits ``6c+5`` to ``6c``, and bits 63 to 60 are always 0.

Corrector
---------

Each branch reads eight counters: one from each bank and one from each bias
table. Its sum is

``sum = (2*c_G0 + 1) + ... + (2*c_L1 + 1) + (2*b0 + 1) + (2*b1 + 1) + conf``

where ``conf`` is ``16*(pred_conf + 1)`` when ``pred_taken`` is 1 and
``-16*(pred_conf + 1)`` otherwise. The sum lies between -568 and 568. The
corrector predicts taken when ``sum >= 0``.

With ``t`` the threshold that the branch sees (below), the branch is
*mispredicted* when the corrector's direction differs from ``taken``, and
*low* when it is not mispredicted and ``|sum| < t``. It trains when it is
mispredicted or low and ``CONTROL.sc_enable`` is 1. Training moves each of the
eight counters one step toward the outcome: ``min(c + 1, 31)`` when taken,
``max(c - 1, -32)`` when not taken.

Every counter value that a branch reads includes the writes of every earlier
branch. The read-before-write timing of the pipeline is hidden by forwarding,
and the spacing between branches changes nothing.

Threshold table
---------------

Each of the 32 entries has an 8-bit threshold and a 6-bit two's complement
step counter. After a sweep the threshold is 35 and the step is 0.

Branch ``k`` compares its sum against the threshold as it stands after the
updates of branches up to ``k-2``. That is, a step is seen one branch later,
by branch order, whatever the spacing of the branches. The update of branch
``k`` itself starts from the entry after every earlier update, and applies
only when ``CONTROL.sc_enable`` is 1. ``T`` below is that entry's threshold:

.. list-table::
   :header-rows: 1

   * - branch
     - step 31 or -32 reached
     - otherwise
   * - mispredicted, step 31
     - step 0, threshold ``min(T + 1, 255)``
     -
   * - mispredicted, step below 31
     -
     - step + 1
   * - low, step -32
     - step 0, threshold ``T - 1``
     -
   * - low, step above -32
     -
     - step - 1

A step of -32 means that the branch one ahead did not change the threshold,
so ``T`` equals ``t``, which is 1 or more for a low branch. The threshold
therefore never goes below 0.

Local history
-------------

Every branch, trained or not, shifts its outcome into its local history
entry: ``lhist = {lhist[14:0], taken}``. The next branch reads the updated
entry.

Loop predictor
--------------

The loop predictor has 32 sets of four ways. Each entry has a valid bit and
46 bits of data:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 45:34
     - tag
   * - 33:20
     - trip count
   * - 19:6
     - current iteration
   * - 5:3
     - confidence
   * - 2:0
     - age

A branch hits the lowest-numbered way of its set that is valid and holds its
tag. ``sat(x)`` below is ``min(x, 16383)``. With ``CONTROL.loop_enable`` at 1:

* Hit, taken: iteration ``sat(iter + 1)``. When confidence is above 0 and the
  new iteration exceeds the trip count, confidence becomes 0.
* Hit, not taken: with ``n = sat(iter + 1)``, when ``n`` equals the trip
  count, confidence and age go up by one, saturating at 7. Otherwise the trip
  count becomes ``n`` and confidence 0, and age is unchanged. In both cases
  the iteration becomes 0.
* Miss, with ``pred_taken`` different from ``taken``: the lowest invalid way
  is allocated, else the lowest way whose age is 0. The new entry holds the
  tag, trip count 0, iteration 0, confidence 0 and age 3, and becomes valid.
  When no way qualifies, way ``tag[1:0]`` is written back with its age less
  one.
* Miss otherwise: nothing is written.

Each of these writes is one loop write, and the whole entry is sent.
With ``CONTROL.loop_enable`` at 0 no loop write is made.

Loop invalidate
---------------

A loop invalidate clears all 128 valid bits at one edge ``E`` and flips the
epoch. It is ordered after every branch whose update record is registered at
or before edge ``E+2``, and before every later branch. Branches whose record
is registered at edge ``E+1`` or ``E+2`` have already looked up the table, so
their loop writes are dropped and not sent. Their corrector and threshold
parts are sent as usual. The record registered at edge ``E`` carries the
invalidate bit, beside any write of that edge, and the copies apply the write
first, so the invalidate wins.

The lookup copies therefore see every loop write that the trainer makes, in
the trainer's own order.

Sweep
-----

After ``rst_core_n`` is released, the block writes every table to its reset
value over ``max(128, BIAS_DEPTH)`` cycles, one index ``i`` a cycle in
ascending order, with ``retire_ready`` low. The first sweep record is
registered at the fourth ``clk_core`` edge after the release (the first with
``test_mode`` high). Index ``i`` clears row ``i`` of all six banks (for
``i < 128``), entry ``i`` of both bias tables (for ``i < BIAS_DEPTH``), and
resets threshold entry ``i`` (for ``i < 32``) and local history entry ``i``
to 0 (for ``i < 64``). The loop valid bits and the epoch are reset with the
core. Each sweep cycle sends one sweep record, and the first also carries a
loop invalidate, which does not flip the epoch, so the epoch is 0 after the
reset. ``retire_ready`` rises at the edge after the one that registers the
last sweep record.

Update record
-------------

``update_valid`` is high for one cycle per record, at most one record a cycle.
While it is low, ``update_record`` holds its last value, except that from an
assertion of ``rst_core_n`` until the next record its value is not defined. A branch sends a
record when it trains, makes a loop write, or changes a threshold value.
A branch whose only update is a loop write dropped by an invalidate sends no
record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - corrector train
   * - 1
     - direction (the branch's outcome)
   * - 2 + 11i to 12 + 11i
     - bank ``i`` index, row in the upper 7 bits, column in the lower 4
   * - 76:68
     - bias table 0 index; the sweep index in a sweep record
   * - 85:77
     - bias table 1 index
   * - 86
     - loop write
   * - 88:87
     - loop way
   * - 93:89
     - loop set
   * - 139:94
     - loop entry, laid out as in the SRAM
   * - 140
     - threshold write
   * - 145:141
     - threshold index
   * - 153:146
     - new threshold value
   * - 154
     - sweep clear
   * - 155
     - loop invalidate
   * - 159:156
     - always 0

In a record sent by a branch, bits 85 to 2 carry the branch's indices, train
or not. The loop part is all zeros unless bit 86 is set, and the threshold
part unless bit 140 is set. A threshold write is sent when the step
counter's wrap changes the threshold value. A record with only the loop
invalidate bit has all other bits 0.

A sweep record has bit 154 set, the sweep index ``i`` in bits 76 to 68, a
threshold write of 35 to entry ``i`` for ``i < 32``, and zeros elsewhere,
apart from the loop invalidate bit of the first one.

A lookup copy applies each record as follows:

* Corrector train: the same saturating step toward the direction, on the
  counter named in each bank and bias table.
* Loop write: the entry is written to the way and set given, and made valid.
* Threshold write: the value is written to the index given.
* Sweep clear: row ``i`` of every bank (``i < 128``) and bias entry ``i`` of
  both tables (``i < BIAS_DEPTH``) are cleared.
* Loop invalidate: every loop valid bit is cleared, after the loop write of
  the same record.

Latency
-------

A branch accepted at edge 1 is written into the queue at edge 2. The queue
pops its oldest branch into the pipeline at every edge at which it holds one,
so a branch written at edge ``q`` is popped at edge ``max(q + 1, p + 1)``,
where ``p`` is the edge at which the branch ahead of it was popped. Slot 0 of
a transfer is ahead of slot 1. A branch popped at edge ``p`` has its update
record registered at edge ``p + 4``, and ``update_valid`` is high in the cycle
after that edge.

With the queue empty, the record of a branch accepted at edge 1 is therefore
registered at edge 7, seven cycles from the transfer.

APB registers
-------------

The APB port is APB3 in ``pclk``. ``apb_pready`` and ``apb_pslverr`` are
meaningful in the access phase. A write or read of a local register
completes in its first access cycle. Addresses are byte addresses of 32-bit
words, and ``apb_paddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x5343_4C01
     - constant
   * - 0x004
     - ``CONTROL``
     - read, write
     - 0x0000_0003
     - bit 0 ``sc_enable``, bit 1 ``loop_enable``; other bits read 0
   * - 0x008
     - ``COMMAND``
     - write
     -
     - bit 0 ``loop_invalidate``; reads return 0
   * - 0x00C
     - ``STATUS``
     - read
     -
     - bit 0 ``sweep_busy``, bit 1 ``epoch``, bits 8:4 branches held in the
       16-entry queue, the input register not counted; other bits read 0
   * - 0x010
     - ``TRAIN_COUNT``
     - read
     -
     - corrector training records since the core reset, modulo 2^32

Any other address completes at once with ``apb_pslverr`` high, changes
nothing, and reads 0. A write to ``ID``, ``STATUS`` or ``TRAIN_COUNT``
completes without error and changes nothing.

``CONTROL`` lives in ``pclk`` and reaches the core through the handshake.
Every branch popped from the queue more than 9 ``pclk`` cycles after a write
completes is trained with the written value. ``STATUS`` and ``TRAIN_COUNT``
are snapshots that the core returns on each handshake. A read returns the
latest snapshot, which the core took at most 12 ``pclk`` cycles before the
read completes.

A ``COMMAND`` write holds ``apb_pready`` low until the core has taken the
command, then completes without error. Unless an earlier command is waiting
for the sweep to end, ``apb_pready`` is low for at most 13 cycles. A command
with bit 0 set executes one loop invalidate. Outside the sweep its record is
registered before the write completes. A command taken during the sweep
completes as soon as the core has taken it, and its invalidate record is
registered at the second ``clk_core`` edge after the last sweep record.
``CONTROL`` and the snapshots keep passing while it waits, but a further
command with bit 0 set is not taken before the edge that registers that
record. A command write is taken once and executed once.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - core side
     - pclk side
   * - ``rst_core_n`` alone
     - queue, pipeline, loop valid bits, epoch, record and fetch valid bits
       cleared; core copy of ``CONTROL`` back to 0x3 until the next handshake
       delivers the register; sweep after release
     - ``CONTROL`` kept; from at most 3 ``pclk`` cycles after the fall until
       the first status word after the release, ``STATUS`` and
       ``TRAIN_COUNT`` reads and ``COMMAND`` writes end at once with
       ``apb_pslverr`` high and change nothing; that word comes at most 12
       ``pclk`` cycles after the rise, or at most 15 when the reset falls less
       than 11 ``pclk`` cycles after the rise of an earlier core reset; a
       waiting ``COMMAND`` write ends with ``apb_pslverr``
   * - ``presetn`` alone
     - keeps training with the configuration last received, and takes 0x3
       with the first handshake after the release, at most 6 ``pclk`` cycles
       after it
     - ``apb_pready`` low until the reset has been released through its
       synchronizer and the registers have left reset; ``CONTROL`` back to
       0x3; ``STATUS`` and ``TRAIN_COUNT`` reads end at once with
       ``apb_pslverr`` high until the first status word after the release, at
       most 9 ``pclk`` cycles after it; ``COMMAND`` writes follow
       ``rst_core_n`` alone

Each reset is asserted asynchronously and released through a two-stage
synchronizer. The registers behind a port take their synchronous reset from
one more stage. Every handshake output (``retire_ready``, ``update_valid``,
``fetch_out_valid``, ``apb_pready``) is masked by both terms, so no port
completes a transfer at an edge at which its logic is in reset, and none
completes one before that logic has left reset. After ``rst_core_n`` rises,
``retire_ready`` stays low until the sweep has ended. After ``presetn`` rises,
``apb_pready`` can first be high after the third ``pclk`` edge.

With ``test_mode`` high, each raw reset port drives both reset terms of its
domain directly, so the logic leaves reset at the first edge after the
release. This is the scan-test arrangement, and functional operation always
has ``test_mode`` low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two branches of one transfer with one local history index
     - slot 1 reads slot 0's updated entry
   * - branches one, two or three apart on one counter
     - each reads the value after the earlier writes (forwarding)
   * - read and write of one SRAM row at one edge
     - the unwritten bits read old; the written bits are forwarded and never
       used from the array
   * - branches on one threshold entry
     - branch ``k`` sees the threshold after branch ``k-2``; no step is lost
   * - loop invalidate against loop writes in flight
     - as under Loop invalidate; the clear wins over a write at the same edge
   * - invalidate command against the sweep
     - the write completes once the core has taken the command, and the
       invalidate follows the last sweep record, as under APB registers
   * - invalidate command against ``rst_core_n``
     - a command not yet taken ends with ``apb_pslverr`` and never executes;
       a command that the core has taken but not yet executed may complete
       without error and send no record of its own, and one taken just
       before the reset may end with ``apb_pslverr``; the reset clears the
       loop table, and the first sweep record carries the invalidate
   * - APB access against ``presetn``
     - no transfer completes while ``presetn`` is low or before its release
       has passed the synchronizer; a ``COMMAND`` write cut off by
       ``presetn`` executes once or not at all
