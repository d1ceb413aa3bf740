Rambutan-SCL release 1.0
========================

Release 1.0 is tag ``v1.0`` on commit 9dfb281. From a clean clone of that
commit and an empty build folder, ``make signoff`` ended with SIGNOFF PASS
and every own check passing, and ``signoff run signoff/rambutan_scl.toml
--release`` then passed on the same build (run release-1.0, recorded in
"Release 1.0"). The commits after the tag add this note and the run's
records, and change no file that the build or sign-off reads.

The block
---------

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
-------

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
-----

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
----------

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
