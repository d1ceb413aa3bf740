Rambutan-SCL release notes
==========================

After release 1.1: handshake repairs (not released)
---------------------------------------------------

The RTL after release 1.1 repairs the handshake between ``pclk`` and
``clk_core`` twice (179cb72 and 0b1d16f). No release carries it yet, and
releases 1.0 and 1.1 keep the RTL of 2ef398c. Both grades of 0b1d16f were
built from empty build folders and signed off (runs link-900 and
link-1ghz), and their views are committed in ``views`` and ``views/1ghz``.
``signoff run --release`` passed on both builds, with 31 checks and 7 of 7
faults caught.
Behaviour at the ports changes as follows, and the Rambutan-SCL interface
gives the bounds in ``pclk`` cycles.

- A ``CONTROL`` write during the sweep, after a ``COMMAND`` that the core
  has taken, reaches the core at once instead of after the sweep, so every
  branch after the sweep trains with it. The command's invalidate record
  follows the last sweep record, and a further ``COMMAND`` write with bit 0
  set during the same sweep waits until it has gone.
- ``STATUS`` and ``TRAIN_COUNT`` reads after ``presetn`` end with
  ``apb_pslverr`` until the first status word after the release has
  arrived, as after a core reset, instead of returning the snapshot from
  before the reset. ``COMMAND`` writes after ``presetn`` are accepted as
  before.
- A ``presetn`` pulse shorter than a ``pclk`` period during a ``COMMAND``
  handshake no longer lets the core take the word twice, which gave a
  second invalidate.
- After two core resets close together, a second ``COMMAND`` write during
  the sweep no longer completes without being executed. The first status
  word after a core reset that falls less than 11 ``pclk`` cycles after the
  rise of an earlier one comes at most 15 ``pclk`` cycles after the rise,
  and at most 12 otherwise, as before.

The flow changed as follows, and runs at seven threads.

- Placement at density 0.65 instead of 0.70, and a legalization fallback
  after the tree.
- A clock slew ECO after the slew ECO moves the leaf buffer of any register
  clock pin over 60 ps at SS to the centre of its sinks, and routes again.
- A port clock ECO after it moves any port register further than 90% of
  the port skew bound from the mean to a nearer leaf, and routes again.
- The threshold swap also takes paths within 5 ps of failing.
- Each ECO stage that finds nothing to mend passes the routed block on
  unchanged, without a whole route.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 900 MHz, 0b1d16f
     - 900 MHz, release 1.0
     - 1.0 GHz, 0b1d16f
     - 1.0 GHz, release 1.1
   * - setup at SS, func / shift
     - +6.5 / +119.7 ps
     - +17.4 / +43.9 ps
     - +9.5 / +174.1 ps
     - +17.3 / +145.3 ps
   * - hold at SS / TT / FF
     - +27.9 / +17.2 / +8.7 ps
     - +30.0 / +19.8 / +8.4 ps
     - +26.8 / +16.6 / +8.8 ps
     - +26.7 / +16.7 / +8.3 ps
   * - clock slew at TT
     - 32.3 ps
     - 30.6 ps
     - 29.0 ps
     - 30.6 ps
   * - port register skew, SS / TT / FF
     - 48.9 / 52.6 / 53.3 ps (limit 55.55)
     - 34.9 / 37.9 / 38.6 ps
     - 19.5 / 27.0 / 31.5 ps (limit 50)
     - 25.0 / 19.4 / 20.1 ps
   * - slew, worst
     - 270.4 ps
     - 275.3 ps
     - 293.5 ps
     - 259.8 ps
   * - cells as placed, utilization
     - 47,485, 68.6%
     - 47,821, 69.0%
     - 48,119, 68.9%
     - 48,053, 68.8%
   * - power at TT, IR drop
     - 59.0 mW, 1.26%
     - 59.5 mW, 1.26%
     - 67.6 mW, 1.40%
     - 67.2 mW, 1.40%

The runs are in "Handshake repair" and "Link repair" in ``runs/``.

Release 1.1
-----------

Release 1.1 adds a 1.0 GHz speed grade of the block. It is commit 50ad915,
built with ``make signoff GRADE=1ghz`` from the frozen RTL (2ef398c,
``BIAS_DEPTH`` 320) on the released outline, with the same macro positions
and pin sides, so that it drops into the same slot of the core. The 900 MHz
block of release 1.0 is unchanged: built again from a clean clone of afb9880
(run grades-900), it gave every view checksum of release 1.0, netlists, GDS,
DEF and SPEF among them. Sign-off passed again on that build at af6242e.

- ``clk_core`` at 1,000 ps at SS, with the port budgets of the
  specification's 1.0 GHz limits (fetch in 405 ps, fetch out 450 ps, retire
  in 504 ps, ``retire_ready`` 450 ps, update record 540 ps) and a 1,000 ps
  bound on crossings and the reset pins. ``pclk`` and scan shift are as in
  1.0.
- Views in ``views/1ghz``: abstract LEF, Liberty at SS, TT and FF, SDC by
  mode, scan description, Vt mix by cell count, and the manifest with the
  checksums of the netlists, GDS, DEF and SPEF. The SS, TT and FF SPEF are
  one extraction, since the kit has one set of RC rules.
- The Vt mix report by cell count is now a committed view of both grades.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 1.0 GHz, release 1.1
     - 900 MHz, release 1.0
   * - setup at SS, func / shift
     - +17.3 / +145.3 ps
     - +17.4 / +43.9 ps
   * - hold at SS / TT / FF
     - +26.7 / +16.7 / +8.3 ps
     - +30.0 / +19.8 / +8.4 ps
   * - slew, worst
     - 259.8 ps
     - 275.3 ps
   * - clock slew at TT
     - 30.6 ps
     - 30.6 ps
   * - port register skew, SS / TT / FF
     - 25.0 / 19.4 / 20.1 ps (limit 50)
     - 34.9 / 37.9 / 38.6 ps (limit 55.55)
   * - utilization
     - 68.8%
     - 69.0%
   * - cells as placed
     - 48,053
     - 47,821
   * - Vt mix, RVT / LVT / SLVT
     - 80.3 / 8.7 / 10.9%
     - 83.1 / 15.6 / 1.4%
   * - power at TT, workload
     - 67.2 mW at TT (sign-off), against 59.5 mW at 900 MHz; leakage 0.21 mW, of which SLVT 0.20 mW, LVT 0.007 mW, RVT 0.005 mW
     - 59.5 mW
   * - static IR drop, VDD
     - 1.40% (9.8 mV, sign-off)
     - 1.26%

From a clean clone of 50ad915 and an empty build folder, ``make signoff
GRADE=1ghz SIGNOFF_ARGS=--record`` ended SIGNOFF PASS with every own check
passing, and ``signoff run signoff/rambutan_scl_1ghz.toml --release`` then
passed on the same build with its 7 faults caught (run grade-1ghz-2). That
build gave the same 15 view checksums and the same recorded figures as the
grade's first build (grade-1ghz-1, from 9c46ea2), from which the views were
committed. The commits after 50ad915 add the records and this note and
change the CI target, and no build stage reads them.

The grade's runs are recorded in "1.0 GHz grade" in ``runs/``. Open for the
grade: setup at SS keeps 17.3 ps and hold at FF 8.3 ps against the +5 ps
goal, and the SRAM figures are estimates on the macros' typical-only
models.

Release 1.0
-----------

Release 1.0 is commit 9dfb281 (tag ``v1.0`` where the tags were fetched; a
clone holds no tag). From a clean clone of that
commit and an empty build folder, ``make signoff`` ended with SIGNOFF PASS
and every own check passing, and ``signoff run signoff/rambutan_scl.toml
--release`` then passed on the same build (run release-1.0, recorded in
"Release 1.0"). The commits after the tag add this note and the run's
records, and change no file that the build or sign-off reads.

The block
~~~~~~~~~

Rambutan-SCL is the retire-side trainer of the statistical corrector and the
loop predictor of a wide out-of-order server core, placed 96 times on the
die, once in each core. It takes up to two retired conditional branches a
cycle from commit, queues them, trains one a cycle through a seven-stage
pipeline, and sends every table write north as a 160-bit update record to the
lookup copies in the fetch partition. A 288-bit fetch bus crosses it west to
east in exactly two cycles. APB in ``pclk`` gives its identity, enables, a loop
invalidate command, status and a training counter
(ID, CONTROL, COMMAND, STATUS, TRAIN_COUNT).

- One flat ASAP7 block, ``rambutan_scl``, 154.548 x 98.280 um (15,189 um2),
  core 150.228 x 93.960 um.
- 900 MHz (1,111 ps) at SS on ``clk_core``; ``pclk`` for APB.
- Ten register-file macros: six 128x64 corrector banks, four 32x46 loop
  predictor ways. The kit ships no layout for them: they stay black boxes
  under their LEF names in the GDS.
- ``BIAS_DEPTH`` = 320, RTL frozen at 2ef398c.
- Eight scan chains with lockup latches, ``scan_en`` and ``test_mode``.

Figures
~~~~~~~

From sign-off's report of run release-1.0, against the figures recorded in
``runs/signoff.csv`` (run signoff-320e). Sign-off's record check, which
allows 2%, passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.0
     - limit
   * - setup at SS (5% OCV, 33 ps uncertainty), func / shift
     - +17.4 / +43.9 ps
     - at least 0
   * - hold at SS / TT / FF, both modes
     - +30.0 / +19.8 / +8.4 ps
     - at least 0; 5 ps at FF kept for the top
   * - slew, worst
     - 275.3 ps at FF
     - at most 320 ps
   * - clock slew at TT
     - 30.6 ps
     - at most 60 ps
   * - port register skew, ``clk_core``, SS / TT / FF
     - 34.9 / 37.9 / 38.6 ps
     - at most 55.55 ps
   * - static IR drop, VDD / VSS
     - 1.26% / 0.95%
     - at most 2% a rail
   * - power at TT, workload
     - 59.5 mW, 40.1 mW of it the macros' assumed 4 mW each
     - none set
   * - cells, fill, tap and decap aside
     - 47,821 (SLVT 1.4%, LVT 15.6%, RVT 83.1%)
     - about 47,000; SLVT at most 28%, RVT at least 30%
   * - core utilization
     - 69.0%
     - at most 70%
   * - wire length
     - 471,786 um
     -
   * - throughput, fetch latency, retire to update record
     - 1,000 branches per 1,000 cycles, 2 cycles, 7 cycles
     - at least 999.5, exactly 2, at most 9
   * - coverage, mutants
     - 100% lines and branches; 30 of 30, control 18 of 20
     - 90%; 85% and 70%
   * - routing
     - 0 overflow, 0 router markers, 0 opens, 0 shorts
     - none
   * - scan shift through the final netlist
     - 8 of 8 chains, 0 resets active in 1,255 cycles
     - every chain

The faults that sign-off planted, 7 of 7, were each caught by the
project's own checks: a LEF pin moved, utilization over its bound, a
damaged floorplan, and, at the release only, Vt mix all SLVT, a broken scan
chain, a model at the wrong corner and a model written with input drivers.

Views
~~~~~

``make views`` writes every view from the final database into
``build/views``; ``make signoff`` runs it before the sign-off command, which
compares the committed views with the ones just built. In run release-1.0
all eight committed views were equal to the rebuilt ones, and the manifest's
checksums of the netlists, GDS, DEF and SPEF matched.

.. list-table::
   :header-rows: 1

   * - view
     - where
   * - abstract LEF, ``rambutan_scl.lef``
     - ``views/``
   * - Liberty timing models at SS, TT and FF, ``rambutan_scl_{ss,tt,ff}.lib``
     - ``views/``
   * - SDC for the func and shift modes, ``rambutan_scl_{func,shift}.sdc``
     - ``views/``
   * - scan description, ``rambutan_scl_scan.txt``
     - ``views/``
   * - manifest of checksums, ``rambutan_scl.sha256``
     - ``views/``
   * - GDS, DEF, netlists with and without physical-only cells, SPEF at SS,
       TT and FF
     - ``build/views`` only; their checksums are in the manifest
   * - Vt mix, clock, power and IR reports
     - ``build/views/reports``

How the top uses them, with pins, budgets, clock, resets, test, power and
exceptions, is in the Rambutan-SCL integration notes.

Open items
~~~~~~~~~~

- Setup at SS has 17.4 ps and hold at FF 8.4 ps inside the block. Hold at
  the block's ports must be judged at the top by flat timing, which may read
  a few ps worse than the block alone.
- The models carry no OCV derate. In run release-1.0, flat timing with the
  sign-off derates put input setup 5.5 to 35.0 ps, input hold 5.1 to
  27.8 ps and clock-to-output 12.7 to 37.6 ps above the models (FF to SS),
  for the ports that ``make model_test`` measures.
- Each output has one, late, clock-to-output arc; the earliest change can
  come up to 326 ps sooner at SS (``apb_prdata[31]``).
- The register-file macros have typical-only Liberty and no layout, so
  figures through them are estimates; power and IR drop assume 4 mW a macro.
- Capture in test mode is not timed; the top's grid drop is not analysed.
- Two control mutants survive, reasoned equivalent, not proved by a tool.
- Builds were compared at 14 threads only.

The README's Open items list each with its reason.
