Rambutan-SCL plan
=================

Rambutan-SCL trains the statistical corrector and the loop predictor of the
core from retired conditional branches. Commit hands over one or two branches
a cycle. They wait in a 16-entry queue and enter a training pipeline at one a
cycle, and the pipeline never stalls. Each table write that a branch makes is
sent north as a 160-bit update record, from which the lookup copies in the
fetch partition follow the trainer. A 288-bit fetch bus crosses the block from
west to east through two register stages. The block is one flat ASAP7 level,
``rambutan_scl``, with ten register-file macros, closed at 1,111 ps at SS.

Ports, registers, formats and the outcome of requests that meet are specified
in the Rambutan-SCL interface and are not repeated here.

Function
--------

- A retire transfer carries slot 0, and slot 1 only together with slot 0. This
  is the same chain as a two-wide commit (FIFO Series, Part 38, the reorder
  buffer, "Micro-architecture"). ``retire_ready`` is a flop and promises room
  for two branches.
- The queue holds 16 entries of 116 bits in flops, takes two pushes a cycle
  and pops one whenever it holds a branch.
- Each popped branch updates its local history entry, hashes its table
  indices, reads six bank counters and two bias counters, forms the sum with
  the main predictor's confidence term, decides whether to train, and steps
  its counters, its threshold entry and its loop entry.
- Each write goes out as one update record with ``update_valid``. The record
  is a command (train, direction, indices), so the copies apply the same
  saturating step and no counter value is sent.
- Configuration and status pass through APB in ``pclk`` and reach the core
  through a four-phase handshake.

One branch is trained a cycle while the queue holds work. Two-wide retire
bursts fill the queue, and ``retire_ready`` then falls to hold the rate at one
a cycle.

Names
~~~~~

The locked limits use these names.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level, top module, sign-off configuration
     - ``rambutan_scl``, ``signoff/rambutan_scl.toml``
   * - clocks
     - ``clk_core`` (1.111 ns), ``pclk`` (5.0 ns, asynchronous)
   * - resets
     - ``rst_core_n``, ``presetn``, active low, asserted asynchronously
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns in phase
   * - size parameter
     - ``BIAS_DEPTH``, planned 256, accepted 128 to 320

Pipeline
--------

Edges are counted from the edge that completes the retire transfer, which is
edge 1. A branch popped at edge 3 is the empty-queue case.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
     - work in the cycle before the edge
   * - IN
     - 1
     - retire slots captured next to the south pins
   * - Q
     - 2
     - written into the queue
   * - P
     - 3
     - head popped; local history entry read, shifted with the outcome and
       written back; bias and threshold indices hashed
   * - H
     - 4
     - bank rows and columns hashed and captured by the SRAMs; loop set and
       tag hashed; bias tables read; index matches against the three
       branches ahead computed
   * - R
     - 5
     - SRAM words arrive; one counter extracted per bank; loop tags compared;
       forwarding from the D and W registers; sum of the eight ``2c+1`` terms
       and the confidence term
   * - D
     - 6
     - sum corrected for the branch one ahead; magnitude against the
       threshold; training decided; new counters formed; loop entry
       corrected for the branch one ahead, incremented and compared with
       the trip count
   * - W
     - 7
     - masked SRAM writes and loop writes from the D register; bias,
       threshold and local state written; update record registered

The W register keeps the branch's writes for one more cycle, for forwarding.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

A branch reads the banks at its H edge. The three branches ahead of it write
at that edge and the two after, so their writes are missing from what it
reads. We recover them by stage position, which makes the result independent
of bubbles.

- In the R cycle the D register holds the branch two ahead and the W register
  the branch three ahead. R takes their counters by bank, row and column, with
  the match flags registered in H.
- In the D cycle the D register holds the branch one ahead. When that branch
  trained, D moves the sum by 2 toward its direction for each counter the two
  branches share that did not saturate, and takes the shared counters' new
  values from it before forming new ones. This is the corrector's one-cycle
  loop.
- The bias tables are read in H and miss the same three writes, so they are
  forwarded in the same way.
- Branch ``k`` compares against the threshold as it stands after branch
  ``k-2``. D reads the threshold flops. When the write of branch ``k-1`` has
  already landed (a bubble between the two), W still holds the value that
  write replaced, and D uses that value instead. The threshold and step
  update is a read-modify-write in W on the flops, which hold all earlier
  update by then, so no step is lost.
- Loop entries are read like the banks. R forwards whole entries and their
  valid bits by set and way from the D and W registers. H registers a flag
  for the same set and tag as the branch one ahead. D patches the valid bits
  and ages of the whole set with the write of the branch one ahead before it
  picks a way, so a hit, an allocation or an age decrement one branch ahead
  is seen. D then spends the cycle on the 14-bit increment and the trip-count
  compare, which is the second one-cycle loop.
- The local history read-modify-write completes in P within one cycle, so
  consecutive branches on one entry see each other's outcome.
- On a read and write of one SRAM row at one edge, the design depends only on
  the unwritten bits reading old. The project's macro models return X for the
  written bits in that case, so the testbench shows that forwarding covers
  them.

Loop invalidate and epoch
~~~~~~~~~~~~~~~~~~~~~~~~~

An invalidate clears the 128 loop valid bits at one edge and flips the epoch
bit (FIFO Series, Part 38, the reorder buffer, "Corner cases" and "Timing,
area and power"). Each branch carries the epoch that it saw when its R
register was loaded, beside the valid bits it read.

- A loop write whose branch carries the old epoch is dropped and not sent.
- A loop entry is forwarded in R (from the D and W registers) and in D (from
  the D register) only when its branch carries the current epoch. Without this
  rule a branch that hit just before the invalidate is forwarded from D into
  the next branch, and the old trip count comes back as a valid entry.
- The invalidate also clears the valid field of the entries in the D and W
  registers, and a clear wins over a set at the same edge.

One epoch bit is enough. A stale lookup stays in flight for at most three
cycles. Outside the sweep two invalidates are at least one handshake round
trip apart, which is two ``pclk`` periods and four ``clk_core`` cycles (about
13 cycles). A command taken during the sweep and a further command waiting
behind it give invalidates two edges apart after the sweep, but the first
branch after the sweep loads its R register after the second of them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organization
   * - corrector banks G0 to G3, L0, L1
     - ``fakeregfile_128x64``, 1R1W, write mask, 8.36 x 33.6 um
     - 6
     - 128 rows of ten 6-bit counters, bits 63:60 written 0
   * - loop predictor ways
     - ``fakeregfile_32x46``, 1R1W, 6.08 x 16.8 um
     - 4
     - one way each, 32 sets of 46 bits

The wrappers ``sram_128x64`` and ``sram_32x46`` tie both clock pins to
``clk_core``, enable a read only for a valid branch and use the write mask for
single-counter writes. The kit has no usable model for these macros, so the
project writes models for them. Their Liberty is typical only. Sign-off derates
them by 10%, and the figures that rest on their timing are estimates.

.. list-table::
   :header-rows: 1

   * - flop table
     - size
     - reset
   * - bias tables (two)
     - ``BIAS_DEPTH`` x 6 bits each
     - sweep
   * - threshold table
     - 32 x (8-bit threshold, 6-bit step)
     - sweep
   * - local history
     - 64 x 16 bits
     - sweep
   * - loop valid bits, epoch
     - 128 + 1
     - ``rst_core_n``

After ``rst_core_n`` is released, a sweep writes one index a cycle for
``max(128, BIAS_DEPTH)`` cycles with ``retire_ready`` low. Each sweep cycle
sends a clear record, and the first also carries a loop invalidate, so the
copies start equal to the trainer.

Floorplan
---------

Core size
~~~~~~~~~

The outline is set from the synthesized netlist at 54% starting utilization,
counting the standard-cell area and the macros over the core.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (estimate, see Sizes)
     - about 5,400 um2
   * - macros, 6 x 280.9 + 4 x 102.1 um2
     - 2,094 um2
   * - core at 54%, (5,400 + 2,094) / 0.54
     - about 13,900 um2
   * - core at 1.6:1
     - about 149 x 93 um

Synthesis of the RTL at 2ef398c gave 7,502 um2 with the macros at
``BIAS_DEPTH`` 320, and the floorplan at 54.0% gave a core of 150.23 x 93.96
um (1.599:1), run place-320. At RTL freeze (see RTL freeze below) that outline
is fixed in ``flow/config.mk`` (``CORE_SIZE``): a core of 150.228 x 93.960 um
at (2.16, 2.16), and a die of 154.548 x 98.280 um with a 2.16 um margin.

Scan flops (0.36 um2 against 0.29) bring the netlist to about 6,000 um2. From
there to routing we expect the cell area to grow by 10 to 25% with the clock
tree, hold and timing repair. With about 100 um2 of tap cells, the placed
utilization then comes to about 64 to 70%. The floorplan check in CI holds
the placed figure to 70% at most.

Placement
~~~~~~~~~

- Data flows from south to north. IN and the queue sit along the south edge
  under the retire pins, with P, H and the local history table above them.
  The sum, decision and bias tables sit in the centre. The record register
  sits under the north pins, and APB with the ``pclk`` domain in the
  north-west corner.
- The macros stand in two columns flush with the west and east core edges.
  Each pair faces across a channel of at least 16 um (one macro MY, one R0),
  since all their pins are on one edge. The channel holds the counter
  extraction and the write data and mask of both macros. Every net from a
  channel to the core crosses the inner macro on M6, the only horizontal
  layer over a macro (the macros block M1 to M4 and M8 carries supply
  straps), so the global router holds no capacity back on M5 to M7 over the
  macros. The placer is not bound to put only the extraction there: in run
  gr-320-channels it also put corrector and update queue logic into the west
  channels, and their nets overflowed over the inner west macros. The west
  column holds two bank pairs. The east column holds the third bank pair above the
  two loop pairs. No macro is rotated by 90 degrees.
- Each column is 32.7 um wide (8.36 + 16 + 8.36) and 67.2 um tall, which
  leaves a centre 84 um wide and a band of about 26 um along the north edge.
  From a channel to the sum logic is up to 60 um.
- Gaps under 14 um next to macros are blocked, so that no row lacks a tap.
- The fetch bus runs in the north band. Stage 1 is fenced next to the west
  pins and stage 2 next to the east pins, so each bit has one long wire on M4
  or M6 that stays out of the centre.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - fetch in
     - 288
   * - east
     - fetch out
     - 288
   * - south
     - retire (234 in, 1 out), scan and test (18), ``clk_core``, ``rst_core_n``
     - 255
   * - north
     - update record (161), APB (81), ``pclk``, ``presetn``
     - 244

The fetch pins are on M4 and M6 in the north band, and on M6 alone where they
pass over a macro. 288 pins in a band of 26 um need M4 at every third track
and M6 at every second, or some pins lower down on M6 over the macros.

Routing and power
~~~~~~~~~~~~~~~~~

- Signals are routed on M2 to M7.
- Power uses the M1 and M2 rails and straps on M8 and M9, with the M9 straps
  as block pins. Via stacks run down to the rails and to the macros' M4
  supply pins, with the cut pitches that the ASAP7 deck needs. No supply
  strap is placed on M3 to M7, except over the loop ways: a way is 6 um wide,
  so only one M9 strap of each net crosses it, and nine stacks a net gave
  3.6% of drop (run pass-320). There M7 and M8 straps 1.08 um apart join
  every supply bar of the way to the M9 straps.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - source
   * - ``clk_core``
     - 1,111 ps (``func``), 10 ns (``shift``)
     - 33 ps, 8 ps
     - south pin
   * - ``pclk``
     - 5 ns (``func``), 10 ns (``shift``)
     - 33 ps, 8 ps
     - north pin

- ``clk_core`` has one tree from a root at the centre of the die, with the
  trunk on M5 and M6 at double width and spacing.
- The SRAM clock pins are disconnected before the tree is built and then hung
  on an early branch, about 40 ps ahead of the registers. This gives the read
  paths 40 ps, costs it on address and write paths that have slack to spare,
  and covers most of the 55 ps hold at the SRAM inputs.
- ``pclk`` has a small tree of its own in the north-west corner.
- A script of ours measures skew and insertion delay at the port registers and
  the SRAMs at each corner.

Resets
------

Each reset goes through ``reset_sync``, which gives two terms. ``rst_async_n``
is asserted asynchronously and released after two edges. ``rst_sync_n`` is one
more flop stage. All other registers take ``rst_sync_n`` as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The asynchronous
fall of ``rst_async_n`` reaches the ``rst_sync_n`` flop and, through the port
masks and the handshake, some flop inputs and clock-gate enables of its own
domain. In ``clk_core`` these are the retire input register and the
``retire_ready`` flop (through ``retire_ready``), fetch stage 2 (through its
enable), the training counter (through ``update_valid``), the acknowledge,
the pending invalidate and the status word (through ``capture``), and the
core copy of ``CONTROL`` (through the term that loads it from a waiting
word). In ``pclk`` they are the command state and
the ``CONTROL`` write enable (through the port-open term). Each of those
flops takes the synchronous reset one edge later, and the ports are already
masked by ``rst_async_n``. The data registers behind those clock gates are
read only under a valid or handshake flop that the reset clears.

- Control and valid flops take the reset. Tables and datapath registers take
  none and are cleared by the sweep.
- Each handshake output (``retire_ready``, ``update_valid``,
  ``fetch_out_valid``, ``apb_pready``) is ANDed with both terms. The first
  term stops a transfer at the edge at which the reset arrives. The second
  holds the output low until the registers behind the port have left reset.
  With ``rst_async_n`` alone, ``apb_pready`` would rise one edge early and a
  zero-wait write would land while the registers are still in reset.
- After a release, ``rst_sync_n`` rises after the third edge, and the fourth
  edge is the first at which the registers can take a transfer.
- With ``test_mode`` high, the raw reset pins drive both terms.
- Each side receives the other's reset through a synchronizer and holds its
  half of the handshake idle while the other side is in reset. A reset of one
  side therefore cannot raise a false command. What each reset alone does at
  the ports is given in the Rambutan-SCL interface, "Resets".
- ``core_up``, which tells the ``pclk`` side that the core is out of reset,
  changes only after the ``pclk`` side has seen its last change. A core
  reset that arrives before a rise has come back holds ``core_up`` high
  until it has, and ``core_linked``, which rises with ``core_up`` and falls
  at the reset, stops the core taking words meanwhile. The ``pclk`` side
  therefore sees each rise and fall once, and a word that it drops because
  the core went down was never taken after the reset. After the fall has
  come back, the core reads the request one edge after the link, because
  the ``pclk`` side can raise it at the edge at which it sees the core go
  down.
- Holding costs one more trip of ``core_up`` to the ``pclk`` side and back.
  With every crossing wire at its 1.111 ns bound, the first status word
  after such a reset comes at most 73.3 ns (15 ``pclk`` cycles) after the
  rise, against 59.4 ns (12 cycles) otherwise. Only a reset that falls less
  than 55 ns after the rise of an earlier one can meet a rise that has not
  come back.
- A word cut off by ``presetn`` can have been taken just before the core saw
  the reset. The core clears its acknowledge within four ``clk_core`` edges
  of the assertion (two synchronizer stages, one edge for a first stage that
  resolves late, and the acknowledge flop). The next word starts at the
  fourth ``pclk`` edge after the assertion at the earliest, and it finishes
  on the acknowledge as sampled at the third edge or later, at least 10 ns
  after the assertion, so it never finishes on the cut word's.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - handshake request
     - ``pclk``
     - ``clk_core``
     - ``sync_cell``
   * - handshake acknowledge
     - ``clk_core``
     - ``pclk``
     - ``sync_cell``
   * - configuration and command word (3 bits)
     - ``pclk``
     - ``clk_core``
     - held while the request is up
   * - status word (sweep busy, epoch, occupancy, ``TRAIN_COUNT``)
     - ``clk_core``
     - ``pclk``
     - held while the acknowledge is up
   * - reset state of the other side (core up, APB up)
     - each
     - each
     - ``sync_cell``
   * - ``rst_core_n``, ``presetn``
     - pin
     - own domain
     - ``reset_sync``

Each crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of 1.111 ns with a hold false path. That bound is the
specification's. It keeps the held words settled before the synchronized
request or acknowledge can sample them. A command is executed once per
handshake.

In shift mode ``test_mode`` takes the reset synchronizers out of the path.
The resets keep the same bound and hold cut: every scan flop loads SI while
shifting, and the tester holds the resets inactive. Their flow-through to the
masked functional outputs is not timed in shift, since only ``scan_out`` is
compared there. Paths between the two clocks are timed as synchronous in
shift; the flow repairs their hold after the tree (``flow/shift_hold.tcl``)
and repeats the ECO on the routed block in shift mode.

Scan
----

- All flops except the reset synchronizers (six flops) are scan flops
  (``SDFHx*``, QN only, so chains invert).
- Eight chains, balanced to one flop, of about 1,080 flops each. One load
  takes about 11 us at 100 MHz.
- In ``shift`` both clocks run at 10 ns in phase. A lockup latch (``DLLx1``)
  sits where a chain passes from ``clk_core`` to ``pclk`` flops.
- No chain ends on a first synchronizer stage.
- The stock flow cannot scan-replace on ASAP7, so our odb script swaps the
  flops and stitches the chains by location.
- ``scan_en`` reaches the SE pin of every scan flop and clock gate. The SDC
  holds it at 0 in ``func`` and at 1 in ``shift``, so it starts no timed
  path in either mode. Its buffer tree is built before the clock tree with
  the case analysis lifted, for slew and capacitance. The change between
  shift and capture is not timed, since capture has no SDC mode.

Clock gating
------------

Each enabled register group has a ``clock_gate`` (``ICGx*``, SE on
``scan_en``). Registers behind a gate have no other enable.

.. list-table::
   :header-rows: 1

   * - group
     - enable
   * - each queue entry
     - push into that entry
   * - each local history entry
     - write of that entry (branch or sweep)
   * - each bias and threshold entry
     - write of that entry (branch or sweep)
   * - each stage's data register (IN to W)
     - valid of the data arriving
   * - fetch stage 1 data
     - ``fetch_in_valid``
   * - fetch stage 2 data
     - stage 1 valid
   * - record data
     - record valid
   * - APB status snapshot
     - new status word from the handshake

Valid flops and flops that carry a reset, such as ``CONTROL``, are not gated.

Threshold voltage
-----------------

Synthesis maps to RVT. Timing repair may use LVT and SLVT, and after routing a
recovery step swaps cells with slack to spare back toward RVT. A script of
ours counts all standard cells of the routed database by threshold, with
fill, tap and decap cells left out.

- The queue and IN, the bias tables, the local history table, the feedthrough,
  the APB registers and the record register stay RVT. At 256 bias entries they
  are about 16,500 cells, 35% of 47,000, against the specification's 30%.
- At 128 bias entries the same units fall to about 12,800 cells (27%). The
  hold buffers and the slack-rich logic would then have to stay RVT as well.
- SLVT is allowed in R and in the two D loops. The corrector datapath and the
  loop predictor are about 8,000 cells (17%) even if all were SLVT, against
  the specification's 28%.

Timing budget
-------------

Flop stage
~~~~~~~~~~

We take the scan flop ``SDFHx1`` in RVT at SS with a 40 ps clock slew: about
115 ps from clock to QN at 4 fF, and about 40 ps of setup. Sign-off derates
cells and nets by 5%, late on the launch clock and the data, early on the
capture clock. We allow about 100 ps of clock path on each side that launch
and capture do not share.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - period
     - 1,111
   * - less setup uncertainty (33)
     - 1,078
   * - less setup (40)
     - 1,038
   * - less 5% on the unshared clock paths (10)
     - 1,028
   * - over 1.05 for the late data derate
     - 979
   * - less clock to QN (115)
     - 864

A flop stage has about 865 ps of logic and wire at library delays, or 905 ps
as derated.

Stages around the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget at library delays
     - need
     - margin
   * - R: SRAM read to the sum register
     - 789 ps
     - about 610 ps
     - about 180 ps
   * - H: P register to SRAM address
     - 812 ps
     - hash and wire, well under half
     - large
   * - W: D register to SRAM write data and mask
     - 812 ps
     - wire and buffers
     - large
   * - H: bias read from the P register
     - 864 ps
     - about 475 ps
     - about 390 ps

- R starts at the SRAM clock, 40 ps early. The period plus 40 ps, less 33 ps
  of uncertainty, 40 ps of setup and 10 ps of clock derate, leaves 1,068 ps.
  Less 240 ps of derated read this gives 828 ps, or 789 ps at library
  delays. R needs about 100 ps of extraction, 40 ps of forwarding, 430 ps for
  four carry-save levels and an 11-bit adder, and about 40 ps for up to 60 um
  of wire from the banks.
- Without the early SRAM clock the R margin falls to about 140 ps.
- The SRAM inputs see the early clock. The period less 40 ps of offset, 33
  ps of uncertainty, 55 ps of derated setup and 10 ps of clock derate leaves
  973 ps, or 927 ps at library delays, from which the launching flop takes
  115 ps.
- Reading the bias tables in R from an index registered at edge 4 would need
  475 + 40 + 430 = 945 ps, over the 864 ps of a stage. This is why they are
  read in H.
- Hold at the SRAM inputs is 55 ps (50 ps derated). At SS the early clock
  and 8 ps of hold uncertainty leave 23 ps to hold, far under the clock to
  QN. At FF the tree and its offset shrink (we expect by about half) while
  the SRAM figure does not, because its view is typical only. A flop then
  needs about 43 ps against about 38 ps of clock to QN, so some address and
  data bits will take a hold buffer between the channel and the core.
- The two D loops run from the D register back to itself. Their match flags
  arrive registered from H and R, so the corrector loop holds only the
  correction for the branch one ahead, the threshold compare and the counter
  select, and the loop-predictor loop only the entry select, the increment
  and the trip-count compare. They are the first candidates for SLVT.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, with a
``BUFx4_ASAP7_75t_R`` driver and 10 fF loads. Inside the block an input path
has the period less the input delay, 33 ps of uncertainty, 40 ps of setup and
10 ps of clock derate. An output path has the period less the output delay,
33 ps, 10 ps of clock derate and 121 ps of derated clock to QN. The port
registers are placed against their pins.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - delay outside
     - left inside, derated
   * - ``fetch_in_*``
     - west
     - 450 ps input
     - 578 ps, pin to stage 1
   * - ``retire0_*``, ``retire1_*`` inputs
     - south
     - 560 ps input
     - 468 ps, pin to IN
   * - ``retire_ready``
     - south
     - 500 ps output
     - 447 ps, reset mask and wire to pin
   * - ``fetch_out_*``
     - east
     - 500 ps output
     - 447 ps, stage 2 to pin
   * - ``update_valid``, ``update_record``
     - north
     - 600 ps output
     - 347 ps, record register to pin
   * - ``apb_*``
     - north
     - 2,000 ps (40% of 5 ns)
     - 2,917 ps in, 2,836 ps out
   * - ``scan_en``, ``test_mode``
     - south
     - held at 0 in ``func``, at 1 in ``shift``
     - none, constant in both modes
   * - scan ports in ``shift``
     - south
     - 4,000 ps (40% of 10 ns)
     - over 5,800 ps

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

- With an empty queue, the record of slot 0 is registered at edge 7, seven
  cycles from the transfer, against the specification's nine. Slot 1 of the
  same transfer is popped one edge later, and its record is registered at
  edge 8.
- The two spare cycles may pay for one more stage only if forwarding is
  extended by one register to match.
- The fetch bus has two register stages, so a line is on the east pins two
  cycles after it is on the west pins.
- The pipeline pops one branch a cycle and never stalls, so the sustained
  rate is 1,000 branches in 1,000 cycles against the goal of 999.5. A
  measurement that counts the 6 cycles of fill and drain must span at least
  12,000 branches to stay above the goal.
- From an empty queue, 13 two-wide transfers back to back (26 branches) are
  taken before ``retire_ready`` first falls. After that it is high every
  other cycle.

IR drop
~~~~~~~

- The limit is 2% of 0.70 V at TT, 14 mV per rail.
- The macros have no power model. We use 4 mW each, 40 mW for ten, which is
  57 mA at 0.70 V, 5.7 mA a macro.
- The kit's fakeregfile Liberty carries about 5 mW a macro of placeholder
  clock and leakage power, which sign-off would add to the 4 mW. The flow
  therefore makes run-time copies of both views without their power groups,
  names them under ``[[macro]]`` and keeps their timing as it is.
- Cell power comes from the workload run at TT and is not known before the
  first netlist.
- The drop is measured from the block's M9 pins. The chip grid's drop to those
  pins comes on top of it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells after synthesis
   * - retire input and queue
     - 2,100
     - 5,500
   * - bias tables, 256 entries
     - 3,072
     - 7,500
   * - local history
     - 1,024
     - 2,800
   * - corrector datapath and threshold table
     - 1,190
     - 4,500
   * - loop predictor (valid bits, epoch, stage data)
     - 330
     - 3,500
   * - APB, crossings, status, sweep
     - 200
     - 2,500
   * - fetch feedthrough
     - 576
     - 700
   * - update record and the rest
     - 157
     - 2,500
   * - total
     - about 8,650
     - about 29,500

- The flop count follows from the widths. The IN register is 2 x 117, the
  queue 16 x 116, the threshold table 32 x 14 with the 14 bits that W keeps,
  and the P to W stage registers about 930 in all. We plan 9,200 flops, about
  6% over this count.
- At synthesis the flops are ``DFFHQNx1`` (0.29 um2), about 2,500 um2. The
  other 21,000 cells average about 0.14 um2, which gives the 5,400 um2.
- Clock gates are in the synthesized netlist. The tree, scan and hold repair
  should bring the block to 40,000 to 47,000 cells as placed.

``BIAS_DEPTH`` costs about 29 cells an entry for both tables: 12 flops, about
12 cells of read multiplexer, the entries' clock gates and a share of the
write decode.

.. list-table::
   :header-rows: 1

   * - ``BIAS_DEPTH``
     - index bits
     - bias flops
     - cells after synthesis
     - sweep cycles
   * - 128
     - 7
     - 1,536
     - about 25,800
     - 128
   * - 256
     - 8
     - 3,072
     - about 29,500
     - 256
   * - 320
     - 9
     - 3,840
     - about 31,400
     - 320

The first synthesis counts the cells and sets ``BIAS_DEPTH`` within this range
to come nearest 47,000 cells as placed.

The measured counts came out higher than these estimates but below the
target: 36,983 cells after synthesis at 256 entries and 39,768 at 320, about
43 cells an entry for both tables, and 42,158 placed instances at 320 with
2,380 tap cells and the 10 macros, before the clock tree and hold repair
(runs place-256 and place-320). Even 320 stays short of 47,000, so we set
``BIAS_DEPTH`` to 320, the largest accepted depth.

Targets and where they are judged
---------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - judged by
   * - setup at SS with 5% OCV, hold at SS and FF
     - no negative slack
     - ``signoff`` timing
   * - static IR drop
     - 2% per rail
     - ``signoff`` power and ir
   * - SLVT share, RVT share
     - at most 28%, at least 30% of cells
     - our Vt count on the routed database
   * - fetch latency
     - 2 cycles
     - bench figure ``bench_fetch_latency_cycles``
   * - retire to record, empty queue
     - at most 9 cycles
     - bench figure ``bench_retire_to_update_cycles``
   * - sustained rate
     - at least 999.5 branches per 1,000 cycles
     - bench figure ``bench_branches_per_kcycle``
   * - placed utilization
     - at most 70%
     - our floorplan check in CI
   * - scan
     - 8 chains, balanced to one flop
     - our floorplan and scan check, and the shift simulation
   * - control outputs after reset
     - none unknown
     - our four-state Icarus run

RTL freeze
----------

The RTL is frozen at commit 2ef398c, the last change to ``rtl/``, with
``BIAS_DEPTH`` = 320. The outline that 54% starting utilization gave that RTL
is fixed from the same point: a core of 150.228 x 93.960 um and a die of
154.548 x 98.280 um (see Core size). From here an RTL change needs a reason
from a report, a review or a failing test, and its commit names that reason.

1.0 GHz grade
-------------

The 1.0 GHz grade is the frozen RTL closed at 1,000 ps at SS on the released
outline, with the same macro positions and pin sides, so that it drops into
the same slot of the core. The 900 MHz block stays as released. The grade is
built with ``make GRADE=1ghz`` in a build folder of its own, and its limits
are the specification's for the grade.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz
     - 1.0 GHz
   * - ``clk_core`` period (``func``)
     - 1,111 ps
     - 1,000 ps
   * - fetch input, fetch output budget
     - 450 ps, 500 ps
     - 405 ps, 450 ps
   * - retire input, ``retire_ready`` budget
     - 560 ps, 500 ps
     - 504 ps, 450 ps
   * - update record budget
     - 600 ps
     - 540 ps
   * - crossing and reset bound
     - 1,111 ps
     - 1,000 ps
   * - port register skew
     - 55.55 ps
     - 50 ps
   * - macro power for IR
     - 4 mW
     - 4.44 mW
   * - hold at FF
     - at least 0
     - at least +5 ps, the margin of the top's flat timing

The SDC holds one table of periods and budgets by grade, and the flow reads
the grade's settings after its own. ``pclk``, scan shift and the uncertainty
stay as they are.

Reset bypass
~~~~~~~~~~~~

The reset structure is unchanged. In shift mode ``test_mode`` makes the raw
reset pins drive both reset terms, and the SDC bounds every path from
``rst_core_n`` and ``presetn`` by one period in both modes. In func mode the
same SDC holds ``test_mode`` at 0, so the flow's func repairs never see the
path from a reset pin through the bypass.

- On the grade's first placed database the worst bypass path took 1,025.7 ps
  to ``u_train_counter.count[18]``. The pin's buffer, a buffer over about
  100 um and the bypass gate took 276 ps to the first reset gate, which the
  last synchronizer stage reaches in 130 ps in func mode.
- The flow therefore repairs the placed database once more with
  ``test_mode`` held at 1 and the pins bounded at 930 ps, 70 ps inside the
  bound, for the tree and routing that follow. On the same database the
  worst bypass path then took 815 ps.
- The routed block's shift-mode ECO repairs the bypass paths against the
  bound itself.
- In func mode the reset fan-out starts at ``u_core_reset.stage3``. Its worst
  path on that database went to ``update_valid`` with +29.2 ps against the
  540 ps budget.

Clock tree
~~~~~~~~~~

The tree keeps its structure (register and SRAM trees, clock-gate copies,
leaf splits, the ungated-tree fix). Its buffers are SLVT in place of LVT. On
the first placed database the register mean arrival fell from 307.6 ps to
269.1 ps, which shortens the part of every path that the 5% derates act on,
and the lead of each clock gate over its registers. That lead cost the
worst paths of the first tree, which end on local history clock gates
(-154.6 ps before repair, the gate's clock 136 ps ahead of the launching
queue head). The tree's roughly 3,000 buffers are about 6% of the cells,
well inside the SLVT limit.

Threshold voltage and area
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every repair tries a threshold swap before it sizes up or buffers, and the
last threshold swap after routing gets six rounds. The release used 69.0% of
the core against the 70% bound, which leaves about 140 um2 for the grade, so
a swap, which costs no area, comes first. Utilization is read after the tree
stage and after routing.

Hold
~~~~

The routed block's hold repair keeps 10 ps over zero, as in the release,
which left +8.4 ps at FF there. The grade's goal is +5 ps at FF.
