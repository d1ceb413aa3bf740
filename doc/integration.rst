Rambutan-SCL integration notes
==============================

Rambutan-SCL is hardened once and placed 96 times on the die, once in each
core. Each instance is a flat ASAP7 block of 154.548 x 98.280 um with a
``clk_core`` tree, a small ``pclk`` tree and ten register-file macros. Its
behaviour at the ports is given in the Rambutan-SCL interface. These notes
cover what the core's top must provide and what it can expect.

The link repair (RTL 0b1d16f, record "Link repair") changed
``cdc_handshake``, and both grades were laid out again from empty build
folders with the flow of the handshake repair (ec58d0e), in runs link-900
(900 MHz) and link-1ghz (1.0 GHz). Figures that name one of these runs were
taken on the new layout. Sign-off gave SIGNOFF PASS in both, with 30 checks
passed and four not applicable, and every own check of ``make signoff``
passed in both (``views``, ``scan_shift``, ``scan_shift_reset_fault``,
``four_state``, ``handshake``, ``backend_reports``, ``record``,
``views_power`` and ``model_test``). Figures that name run close-320
(recorded in "Closure pass at BIAS_DEPTH 320") were taken on a database
before release 1.0, with another clock tree, and have not been measured
again.

Outline and pins
----------------

The die is 154.548 x 98.280 um with a 2.16 um margin around a core of
150.228 x 93.960 um, fixed at RTL freeze. Signal pins sit on the die edge,
0.192 um deep, on the layers below. Power pins are the M9 straps (see Power).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
     - span along the edge (um)
     - pitch, least step (um)
   * - west
     - ``fetch_in_*``
     - M4, M6
     - 144 + 144
     - 70.908 to 95.568 (y)
     - 0.192 on each layer, 0.128
   * - east
     - ``fetch_out_*``
     - M4, M6
     - 144 + 144
     - 70.908 to 95.568 (y)
     - 0.192 on each layer, 0.128
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]`` (west end) and
       ``scan_out[7:0]`` (east end)
     - M5
     - 18
     - 37.020 to 117.516 (x)
     - 0.336, 0.288
   * - south
     - ``retire0_*``, ``retire1_*``, ``retire_ready``
     - M5
     - 235
     - 40.188 to 114.972 (x)
     - 0.336, 0.288
   * - south
     - ``clk_core``, ``rst_core_n``
     - M5
     - 2
     - 77.292 and 77.580 (x)
     -
   * - north
     - ``pclk``, ``presetn``
     - M5
     - 2
     - 9.852 and 10.380 (x)
     -
   * - north
     - ``apb_*``
     - M5
     - 81
     - 10.956 to 55.356 (x)
     - 0.576, 0.528
   * - north
     - ``update_valid``, ``update_record``
     - M5
     - 161
     - 55.884 to 144.732 (x)
     - 0.576, 0.528

- The fetch pins fill the band above the macro columns. Bit ``i`` of the
  input and of the output bus sit at the same height on the two edges, and
  the two layers alternate from one pin to the next. No fetch pin lies beside a macro, so
  none is on M6 for that reason.
- On the south edge the retire pins are ordered by bit, with ``clk_core``
  and ``rst_core_n`` in the middle. On the north edge the APB pins take the
  west part, where the ``pclk`` logic sits, and the record the rest.
- The top should bring the instruction cache in from the west, decode out to
  the east, commit from the south and the fetch partition's lookup copies
  from the north, to match these sides.

The layers and sides come from ``flow/config.mk`` (``PIN_LAYERS_*``,
``PIN_DEPTH``) and the PINS section of ``flow/floorplan.tcl``. The table
was taken with ``flow/pin_map.tcl`` (``PIN_MAP_DEF=... make tcl
TCL=flow/pin_map.tcl``) from the final DEF of run link-900, and agrees
with those settings. Pins are placed only by the floorplan stage, so routing
does not move them. The final DEF of link-1ghz gave the same table, as did
the routed DEF of signoff-320e.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers
(see Clock), with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on
each output. A weaker driver or a heavier load needs the budgets derived
again. The minimum delays are 0 ps, so new data must not reach an input pin
before the mean arrival of the launching edge, and an output pin changes no
earlier than that arrival.
``flow/rambutan_scl.sdc`` reads its mode from ``SIGNOFF_MODE`` (``func`` or
``shift``).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max delay outside
     - ``shift``, max delay outside
     - ``func`` slack, setup SS / hold FF (ps)
   * - ``fetch_in_*``
     - ``clk_core``
     - 450 ps input
     - 4,000 ps
     - 114.0 / 23.7
   * - ``fetch_out_*``
     - ``clk_core``
     - 500 ps output
     - 4,000 ps
     - 138.7 / 55.2
   * - ``retire0_*``, ``retire1_*``
     - ``clk_core``
     - 560 ps input
     - 4,000 ps
     - 35.4 / 20.1
   * - ``retire_ready``
     - ``clk_core``
     - 500 ps output
     - 4,000 ps
     - 167.2 / 126.9
   * - ``update_valid``, ``update_record``
     - ``clk_core``
     - 600 ps output
     - 4,000 ps
     - 52.0 / 52.5
   * - ``apb_*``
     - ``pclk``
     - 2,000 ps (40% of 5 ns)
     - 4,000 ps (40% of 10 ns)
     - 378.7 / 22.6
   * - ``scan_in``
     - ``clk_core``
     - 444 ps (40% of 1,111 ps)
     - 4,000 ps
     - 233.9 / 19.3
   * - ``scan_out``
     - ``clk_core``
     - 444 ps
     - 4,000 ps
     - 282.4 / 90.2
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     - 444 ps, held at 0
     - 4,000 ps, held at 1
     - constant in both modes
   * - ``rst_core_n``, ``presetn``
     - none
     - asynchronous, see Resets
     - asynchronous
     -

The slacks are the worst over each group's paths in run link-900, from
the timing record (``make record``, ``ports_func_SS.rpt`` and
``ports_func_FF.rpt``) on sign-off's own extraction. The APB group holds
flow-through paths from the inputs to ``apb_pslverr`` and ``apb_prdata``,
because the response is decoded from the inputs in the access cycle, so 40%
outside on each side leaves the block 20% of the ``pclk`` period. In
``shift`` the worst of them (``apb_pwrite`` to ``apb_prdata[26]``) kept
1,379 ps at SS (sign-off), and the hold slacks are those of ``func``.

Clock
-----

``clk_core`` enters on the south edge and feeds one tree from a root at
the die centre. ``pclk`` enters on the north edge and has a small tree in
the north-west corner. The SRAM clock pins hang on an early branch of the
``clk_core`` tree, so that their read paths gain time.

The top balances its tree to the mean arrival at the block's registers,
the first row below. The port budgets count from that arrival, so the
top's registers that talk to the block must be clocked at the block's
``clk_core`` pin arrival plus this figure, at each corner. The other rows
show how the port registers spread around it.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` arrival (ps), run link-900
     - SS
     - TT
     - FF
   * - mean over the registers (sign-off, midway between early and late)
     - 295.9
     - 217.1
     - 173.7
   * - ``pclk``, mean over the registers (sign-off)
     - 156.5
     - 112.0
     - 87.5
   * - input port registers, min / mean / max
     - 290.6 / 308.5 / 363.9
     - 213.0 / 226.9 / 284.6
     - 170.4 / 181.8 / 239.5
   * - output port registers, min / mean / max
     - 299.5 / 309.8 / 368.2
     - 219.3 / 227.1 / 287.8
     - 175.1 / 181.6 / 242.0
   * - scan port registers, min / mean / max
     - 302.8 / 318.7 / 327.7
     - 222.0 / 233.2 / 239.8
     - 176.7 / 186.0 / 191.4
   * - SRAM clock pins, mean
     - 277.8
     - 203.7
     - 163.1
   * - SRAM lead on the mean of all registers
     - 43.0
     - 31.0
     - 24.1
   * - all ``clk_core`` registers, mean and spread
     - 320.8, 108.4
     - 234.7, 102.8
     - 187.3, 98.4
   * - port register skew (sign-off, limit 55.55)
     - 48.9
     - 52.6
     - 53.3

Only the first two rows are sign-off's. The rest come from the project's
clock report on the final database with its extracted parasitics, which
takes late arrivals with the 5% derate, so its means sit above sign-off's.
The SRAM lead is set to 40 ps in the flow (``SRAM_CLOCK_LEAD``) and shrinks
with the tree at the faster corners.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - active
     - what the top must provide
   * - ``rst_core_n``
     - ``clk_core``
     - low
     - assertion at any time, and ``clk_core`` running after the release
   * - ``presetn``
     - ``pclk``
     - low
     - the same, with ``pclk``

- Both resets are asserted asynchronously and released through
  synchronizers in the block, so the top treats them as asynchronous
  inputs. Inside the block their wires are bounded by one ``clk_core``
  period (1,111 ps) and have no hold check.
- After ``rst_core_n`` rises, ``retire_ready`` stays low for the sweep,
  320 cycles at ``BIAS_DEPTH`` 320 plus the synchronizer, while the block
  sends one clear record a cycle.
- ``rst_core_n`` also clears the fetch stages. Lines presented while the
  core reset is active are dropped, so a reset of this block interrupts the
  fetch path to decode.
- With ``presetn`` alone the core keeps training with the configuration it
  last received, until the first handshake after the release delivers
  ``CONTROL`` at 0x3. ``apb_pready`` stays low until the APB side has left
  reset.
- What each reset alone does at every port is in the Rambutan-SCL
  interface, "Resets".

Test
----

- ``scan_en`` and ``test_mode`` must be held low in functional operation.
- The tester shifts with ``test_mode`` and ``scan_en`` high and both clocks
  at 10 ns in phase. It must hold ``rst_core_n`` and ``presetn`` inactive
  (high) while it shifts. With ``test_mode`` high the raw reset pins drive
  the synchronized resets directly, so a reset during shift reaches the
  registers at once.
- Scan inputs must arrive within 4,000 ps of the mean clock arrival, and
  ``scan_out`` leaves 4,000 ps outside.
- Only the shift itself is constrained and simulated. Capture, with
  ``test_mode`` high and ``scan_en`` low, has no SDC mode and is not timed.
- Through the bypass, the reset paths used all but 119.7 ps of their
  1,111 ps bound at SS in link-900, the least setup slack of ``shift``
  there.

The chains are stitched in the flow, so the RTL drives ``scan_out`` low and
only the netlist carries them. The link repair added two ``clk_core``
flops (``core_linked`` and ``link_settled``), so chains 5 and 6 now hold
1,191 flops each and invert, like chains 0 to 4. The table is that of the
scan description (``rambutan_scl_scan.txt``) that ``make views`` wrote from
the final database of run link-900. The chain list of the scan stitch
(``reports/scan_chains.txt`` in the flow folder) of runs link-900 and
link-1ghz gave the same chains:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - inverting
     - lockup latches
   * - 0 to 6
     - 1,191
     - yes
     - 1 on chain 0
   * - 7
     - 1,190
     - no
     - none

One load takes 1,191 shift cycles, 11.9 us at 100 MHz. The scan shift
simulation (``tests/scan/run_scan_shift.sh``) shifts a pattern through every
chain of the final netlist with both resets held high, and fails when a
reset port goes low, when an asynchronous reset pin of a reset synchronizer
flop is active, or when one of those flops changes state. The chains alone
cannot show a reset during shift, because every scan flop takes its scan
input. The fault case ``tests/cases/scan_reset_pulse.txt`` pulses each
reset once in mid-shift.

.. list-table::
   :header-rows: 1

   * - run on the link-900 netlist
     - result
   * - normal shift
     - 8 of 8 chains return their pattern, no reset seen, PASS
   * - ``--reset-fault tests/cases/scan_reset_pulse.txt``
     - 8 of 8 chains still pass, 10 of 14 reset probes seen active, FAIL
       as it must
   * - ``--fault`` (one chain broken in a copy of the database), run on the
       close-320 netlist
     - chain 3 alone fails, as it must

APB registers
-------------

The port is APB3 in ``pclk``, with byte addresses of 32-bit words. The
Rambutan-SCL interface, "APB registers", is the reference for the fields
and the access rules.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - read
     - 0x5343_4C01
     - constant
   * - 0x004
     - ``CONTROL``
     - read, write
     - 0x0000_0003
     - ``sc_enable`` (bit 0), ``loop_enable`` (bit 1)
   * - 0x008
     - ``COMMAND``
     - write
     -
     - ``loop_invalidate`` (bit 0)
   * - 0x00C
     - ``STATUS``
     - read
     -
     - ``sweep_busy`` (bit 0), ``epoch`` (bit 1), queue occupancy (bits 8:4)
   * - 0x010
     - ``TRAIN_COUNT``
     - read
     -
     - corrector training records since the core reset

- Local registers complete in their first access cycle. A ``COMMAND``
  write holds ``apb_pready`` low until the core has taken the command.
- Any other address completes at once with ``apb_pslverr`` high.
- A ``COMMAND`` write during the sweep completes once the core has taken
  it, and its invalidate follows the last sweep record. ``CONTROL`` writes
  still reach the core while it waits, and a further command with bit 0
  set is held until that invalidate. The bounds are in the Rambutan-SCL interface, "APB
  registers".
- From shortly after ``rst_core_n`` falls until the first status word after
  its release, ``STATUS`` and ``TRAIN_COUNT`` reads and ``COMMAND`` writes
  end at once with ``apb_pslverr`` high. After ``presetn`` the reads alone
  do so, until the first status word after its release. The bounds in
  ``pclk`` cycles are in the Rambutan-SCL interface, "Resets".

Update record
-------------

The consumers are the lookup copies of the corrector, bias, threshold and
loop tables in the fetch partition of the same core.

- A record is valid for one cycle with ``update_valid``, at most one a
  cycle, with no back-pressure. The copies must take one every cycle and
  apply them in order.
- The rules for applying a record are in the Rambutan-SCL interface,
  "Update record". Within one record, a loop write is applied before a loop
  invalidate.
- The copies are brought equal to the trainer by the sweep records that
  follow a core reset. A copy that is reset alone is not brought back, so
  the copies must be reset with ``rst_core_n``.
- Bits 159 to 156 are constant 0.
- Register stages between the block and the copies only delay the copies,
  and must keep the records in order.

Fetch feedthrough
-----------------

The 288-bit fetch bus from the instruction cache enters on the west edge
and leaves on the east edge toward decode, exactly two cycles later. It has
no back-pressure. A line appears once with ``fetch_out_valid``, and the data
outputs hold the last line while the valid is low.

- Stage 1 flops are fenced against the west pins and stage 2 against the
  east pins. Each bit then crosses the block on one long wire, in the north
  band, between two registers of the block, so that wire is timed inside.
- At the boundary the top has 450 ps from its clock to the west pins and
  500 ps from the east pins to its register, both against the mean arrival.
  In link-900 the block kept 114.0 ps of setup slack behind the west pins
  and 138.7 ps in front of the east pins at SS, and 23.7 ps and 55.2 ps of
  hold at FF (timing record on sign-off's extraction).
- The top's path from the instruction cache and the path on to decode each
  end or start at a register of the top, so the block adds no logic to them.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure, run link-900 (sign-off, typical corner, bench workload at
       900 MHz)
     - value
   * - total power of one instance
     - 59.0 mW
   * - of which macros (4 mW each, no power model)
     - 40.1 mW
   * - clock, sequential, combinational
     - 6.2, 4.6, 8.1 mW
   * - leakage
     - 0.04 mW
   * - 96 instances
     - about 5.66 W
   * - static IR drop, ``VDD``
     - 8.83 mV (1.26%), worst at loop way 2, south-east
   * - static IR drop, ``VSS``
     - 6.67 mV (0.95%), worst at loop way 3
   * - limit, each rail
     - 2% (14 mV at 0.70 V)

The macro power is 4 mW a macro from the limits (``[power]`` in
``signoff/rambutan_scl.limits.toml``). The kit's Liberty for the macros
carries placeholder power, so the flow strips it from the copies that
sign-off reads (the ``[[macro]]`` entries of ``signoff/rambutan_scl.toml``).
The macro figures are therefore an assumption, not a measurement.

The supply pins are the M9 straps, which run north to south over the whole
core.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width
     - centre of the first and last (x, um)
     - pitch
     - extent (y, um)
   * - ``VSS``
     - 28
     - 0.24 um
     - 3.020 to 148.820
     - 5.4 um
     - 2.120 to 96.160
   * - ``VDD``
     - 28
     - 0.24 um
     - 5.720 to 151.520
     - 5.4 um
     - 2.151 to 96.129

These match ``PDN_M9_WIDTH``, ``PDN_M9_PITCH`` and ``PDN_M9_OFFSET`` in
``flow/config.mk`` (0.86 um from the core edge), and are those of the pin
map of the final DEF of run link-900. Inside, M8 straps of 0.1 um at
4.32 um join the M9 straps to the rails, and M7 and M8 straps at 1.08 um
feed the loop ways.

Sign-off's IR analysis takes every M9 strap of a net as a source at the
supply along its whole length. The 2% is therefore the block's own drop,
from its M9 straps down, and the top's drop to those straps comes on top of
it. The two levels share the chip's limit, so the top must budget its own
part against what is left.

The top must connect to every strap of both nets, and feed each one along
its length. We have not analysed how closely. As an estimate, with sign-off's
M9 sheet resistance (0.401 ohm a square) a strap is about 157 ohm end to
end and carries about 3 mA (84 mA over 28 straps at the power of
link-900). Fed from one end only it would drop about 240 mV, far over
the limit. With even load and feeds every
``p`` um along it, the drop between feeds is about 6.7 uV times ``p``
squared, so 2.7 mV at 20 um. This ignores the M8 mesh and the current
concentrated at the loop ways.

Timing exceptions
-----------------

Every exception in ``flow/rambutan_scl.sdc`` has its reason above it. The
reset exceptions start at the block's pins, and the shift-mode one ends at
its outputs. The others lie inside the block.

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and on ``test_mode``
     - ``func``
     - scan shift and the reset bypass are off in functional operation
   * - ``set_case_analysis 1`` on ``scan_en``
     - ``shift``
     - every scan flop takes its scan input and every clock gate is forced
       open
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``
     - the raw resets drive the synchronized resets, so the tester decides
       when the registers are in reset
   * - ``set_max_delay 1111 -ignore_clock_latency`` from ``rst_core_n`` and
       ``presetn``
     - both
     - asynchronous resets, bounded by one ``clk_core`` period, the
       specification's limit for asynchronous inputs
   * - ``set_false_path -hold`` from the resets
     - both
     - the release is resynchronized, so no hold relation exists at the
       synchronizer inputs. In shift every scan flop loads its scan input
       and the tester holds the resets inactive
   * - ``set_false_path`` from the resets to every output
     - ``shift``
     - the tester compares only ``scan_out``, so the flow-through from the
       bypassed resets to the masked functional outputs is not timed
   * - ``set_max_delay 1111 -ignore_clock_latency`` between ``clk_core``
       and ``pclk``, both ways
     - ``func``
     - the clocks are asynchronous, and every path between them ends on a
       synchronizer first stage or on a word held by the handshake
   * - ``set_false_path -hold`` between ``clk_core`` and ``pclk``, both
       ways
     - ``func``
     - the synchronizers and the held words make the capture time free

In ``shift`` the two clocks come in phase from the tester, and the paths
between them are timed as synchronous. The SRAM views are typical only, so
their cells are derated by 10% in place of 5%. Sign-off counted 11
exceptions in link-900.

Hand-off views
--------------

``make views`` writes every view from the final database into ``build/views``
and checks them; ``make signoff`` runs it before the sign-off command. The
abstract, the timing models, the SDC by mode, the scan description and the
manifest are committed under ``views/``, and sign-off compares each with the
one just built (``[[rebuilt]]`` in ``signoff/rambutan_scl.toml``). The
netlists, GDS, DEF and SPEF stay in the build folder, since the repository
holds none; their checksums are in the committed manifest, so sign-off
compares them too. Each text view opens with a comment that names its
generator.

The views in ``views/`` and ``views/1ghz`` are those of runs link-900 and
link-1ghz, which sign-off compared with the views it rebuilt from the same
databases.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - GDS
     - ``rambutan_scl.gds``
     - routed block; the ten macros are empty cells under their LEF names
   * - abstract LEF
     - ``rambutan_scl.lef``
     - signal pins by side as above, supplies on the M9 straps, obstructions
       on M1 to M9; checked against the port table of the interface
   * - netlist
     - ``rambutan_scl.v``, ``rambutan_scl_physical.v``
     - final, with scan chains; the second keeps fill, tap and decap cells
   * - DEF
     - ``rambutan_scl.def``
     - final placement and routing
   * - SPEF
     - ``rambutan_scl_ss.spef``, ``_tt``, ``_ff``
     - one extraction, since the kit has one set of rules; the three files
       are equal and only the cell corner differs
   * - SDC
     - ``rambutan_scl_func.sdc``, ``rambutan_scl_shift.sdc``
     - the block's constraints with every object named, port budgets against
       a register at the mean clock arrival
   * - Liberty
     - ``rambutan_scl_ss.lib``, ``_tt``, ``_ff``
     - one corner per session, without input drivers or output loads, so
       that the top's drivers and loads count once
   * - scan description
     - ``rambutan_scl_scan.txt``
     - each chain's ports, length, inversion and order with its lockup
       latch, and the settings for shift
   * - reports
     - ``reports/``
     - Vt mix by cell count, clock arrivals at SS, TT and FF; power and IR
       drop of the sign-off run on the same database, written after it by
       ``make views_power``
   * - manifest
     - ``rambutan_scl.sha256``
     - checksums of every view, the SPEF's without its date line

The models are written by OpenSTA's ``write_timing_model``, which has two
limits that the top must allow for:

- The models carry no OCV derate. In the model test of run link-900, flat
  timing with the 5% derates put input setup 5.7 to 29.4 ps and input hold
  5.2 to 27.6 ps above the models, and clock-to-output 13.6 to 49.6 ps
  above them (FF to SS). The top must add these margins, or judge
  the block's ports by flat timing.
- Each output has one clock-to-output arc, the late one. In the same test
  the earliest output change came up to 586 ps sooner without derates
  (``apb_prdata[31]`` at SS), so hold at the top's registers behind the
  block's outputs must be judged by flat timing.

``make model_test`` compares the SS and FF models with flat timing of the
final netlist and its SPEF, without derates, at 10 fF loads, for a few ports
of each interface. Setup and hold must agree within 1 ps, because the block
keeps only 5 ps of hold at FF for the top. Clock-to-output must agree within
8 ps, since each arc lumps the port's net into a pin capacitance.

For RTL simulation at the chip level, ``rambutan_scl`` is instantiated
without overriding ``BIAS_DEPTH`` (320), and the project's models of the two
register-file macros (``tb/models/``) are needed with the RTL.

1.0 GHz grade
-------------

Release 1.1 adds the block at 1.0 GHz (1,000 ps at SS on ``clk_core``). It
has the same outline, pins, supplies and macro positions as the 900 MHz
block, so either drops into the same slot. The final DEFs of runs
link-900 and link-1ghz agree in all four. Its views are in
``views/1ghz``, and the netlists, GDS, DEF and SPEF come from ``make
signoff GRADE=1ghz`` in ``build/1ghz``, with their checksums in
``views/1ghz/rambutan_scl.sha256``. The SS, TT and FF SPEF files of both
grades are one extraction, since the kit has one set of RC rules, so their
checksums are equal. The top may take one of them for every corner.

The budgets are the specification's for the grade, the 900 MHz ones scaled
by 1000/1111, and count from the mean clock arrival as above. The slacks are
the worst of each group in run link-1ghz, from the timing record on
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``, max delay outside
     - ``func`` slack, setup SS / hold FF (ps)
   * - ``fetch_in_*``
     - 405 ps input
     - 75.4 / 15.7
   * - ``fetch_out_*``
     - 450 ps output
     - 139.4 / 57.6
   * - ``retire0_*``, ``retire1_*``
     - 504 ps input
     - 106.8 / 13.0
   * - ``retire_ready``
     - 450 ps output
     - 190.9 / 87.9
   * - ``update_valid``, ``update_record``
     - 540 ps output
     - 89.3 / 55.2
   * - ``apb_*``
     - 2,000 ps (40% of 5 ns)
     - 470.1 / 24.6
   * - ``scan_in``, ``scan_out``
     - 400 ps (40% of 1,000 ps)
     - 176.1 / 18.7, 205.6 / 74.0
   * - ``rst_core_n``, ``presetn``
     - asynchronous, bounded at 1,000 ps in both modes
     -

The mean clock arrivals at the registers in run link-1ghz (sign-off) were
278.1, 210.3 and 174.9 ps for ``clk_core`` and 141.5, 104.2 and 84.9 ps for
``pclk``, at SS, TT and FF. The grade's tree uses SLVT buffers. Its
``clk_core`` arrivals are 18 and 7 ps earlier than the 900 MHz block's (run
link-900) at SS and TT, and 1 ps later at FF, so a top that balances its
tree to the block must take the grade's figures. Hold at FF keeps +8.8 ps
inside the block, above the 5 ps that flat timing at the top needs.

The grade's Liberty views carry the same two limits as the 900 MHz views.
In the model test of run link-1ghz, flat timing with the 5% derates put
input setup 9.2 to 27.1 ps and input hold 8.0 to 25.2 ps above the models,
and clock-to-output 13.6 to 38.5 ps above them (FF to SS). The earliest
output change came up to 443 ps sooner than the model's one arc
(``apb_prdata[31]`` at SS), so hold behind the outputs must again be judged
by flat timing.

Known limits
------------

``signoff/pending`` is empty. For the top, run link-900 leaves at 900 MHz:

- Setup at SS of 6.5 ps inside the block.
- Hold at FF of +8.7 ps in both modes, against the 5 ps that flat timing at
  the top needs.
- Slew of 270.4 ps at worst (SS) against 320 ps.
- Port register skew of 48.9, 52.6 and 53.3 ps at SS, TT and FF against
  55.55 ps, and clock slew of 32.3 ps at TT against 60 ps.
- At 1.0 GHz, run link-1ghz leaves setup of 9.5 ps at SS, hold of +8.8 ps
  at FF, slew of 293.5 ps at worst (SS) against 320 ps, port register skew
  of 19.5, 27.0 and 31.5 ps against 50 ps, and clock slew of 29.0 ps at
  TT.
- The SRAM Liberty is typical only, so every figure that rests on SRAM
  timing is an estimate, and the 4 mW a macro is an assumption.
- Capture in test mode is not timed, and the drop of the top's grid is not
  analysed.
- The two control mutants that survive sign-off's draw (a sweep offset bit
  of a bias table inverted) are reasoned equivalent in the bench record;
  no tool proved them so. The same two survived in the sign-off of runs
  link-900 and link-1ghz.
