Release 1.0
===========

Run release-1.0 built release 1.0 of Rambutan-SCL from a clean clone of
commit 9dfb281 (tag ``v1.0``), RTL 2ef398c, ``BIAS_DEPTH`` 320, 14 threads,
with an empty build folder. Two commands ran, one after the other on the
same build:

- ``make signoff``: every stage to GDS, ``make views``, the sign-off command
  on every check, and the project's own checks;
- ``signoff run signoff/rambutan_scl.toml --release``, into a folder of its
  own, started once ``make signoff`` had written the sign-off verdict, so it
  ran beside the own checks of ``make signoff``.

Both passed. The commits after ``v1.0`` add this record, the release notes
and the README's release status, and change no file that the build or
sign-off reads.

Verdicts
--------

``build/signoff/verdicts.txt`` of ``make signoff``, which exited 0::

    PASS views
    SIGNOFF PASS rambutan_scl: 31 passed; not applicable: frozen, antenna, levels (see build/signoff/signoff.log)
    PASS scan_shift
    PASS scan_shift_reset_fault
    PASS four_state
    PASS backend_reports
    PASS record
    PASS views_power
    PASS model_test

``signoff run signoff/rambutan_scl.toml --release``, which exited 0, the last
lines of its log::

    PASS  faults       7 of 7 items passed, 554 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rambutan_scl: 31 passed; not applicable: frozen, antenna, levels

Its report lists nothing as not run. The seven faults, each planted in a
copy of the build, and what the project's check printed on it:

.. list-table::
   :header-rows: 1

   * - fault
     - release only
     - caught by
   * - ``lef_pin_moved``
     - no
     - exit 1, ``LEF PINS FAIL``
   * - ``utilization_over_bound``
     - no
     - exit 2, ``UTILIZATION FAIL``
   * - ``floorplan_damaged``
     - no
     - exit 2, ``FLOORPLAN CHECK FAIL``
   * - ``vt_mix_all_slvt``
     - yes
     - exit 1, ``VT MIX FAIL``
   * - ``scan_chain_broken``
     - yes
     - exit 1, ``SCAN SHIFT FAIL``
   * - ``model_wrong_corner``
     - yes
     - exit 2, ``MODEL TEST FAIL: FF``
   * - ``model_with_drivers``
     - yes
     - exit 2, ``MODEL TEST FAIL: FF``

The three checks not applicable: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules) and ``levels`` (no macro is a
hardened block with a GDS and no netlist).

Before this run, ``--release`` was run once on the signoff-320e build (at
40c5767, whose build inputs equal 9dfb281's) and passed the same way, 7 of 7
faults; that run overlapped the first 26 minutes of release-1.0.

Figures
-------

Sign-off's record check compared every figure with ``runs/signoff.csv``
(run signoff-320e) and passed, 21 of 21. Every figure equalled the recorded
one: setup 0.017429 ns, hold 0.008435 ns, power 59.529 mW, wire length
4.7179e+05 um as printed (471,786 recorded), cell area 7,576.5 um2, 39,758 cells after synthesis.
The item texts of the slack, electrical, clocks, IR, power, size, placement,
rebuilt and corners checks were compared line by line with those of
signoff-320e and were the same.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - release-1.0
     - limit
   * - setup at SS, func / shift
     - +17.4 / +43.9 ps
     - at least 0
   * - hold at SS / TT / FF, both modes
     - +30.0 / +19.8 / +8.4 ps
     - at least 0 (5 ps at FF kept for the top)
   * - slew, worst
     - 275.3 ps (FF)
     - at most 320 ps
   * - clock slew at TT
     - 30.6 ps
     - at most 60 ps
   * - port register skew, ``clk_core``, SS / TT / FF
     - 34.9 / 37.9 / 38.6 ps
     - at most 55.55 ps
   * - static IR drop, VDD / VSS
     - 1.26% / 0.95%
     - at most 2%
   * - power at TT, workload
     - 59.53 mW (macros 40.1 mW, clock 6.5 mW)
     - none set
   * - core utilization (``make backend_reports``)
     - 69.0%
     - at most 70%
   * - Vt mix (``make backend_reports``)
     - SLVT 1.4%, LVT 15.6%, RVT 83.1% of 47,821 cells
     - SLVT at most 28%, RVT at least 30%
   * - die
     - 154.548 x 98.280 um, 15,189 um2
     - at most 15,190 um2

Repeat of the views and the databases
-------------------------------------

All eight committed views (``views/``) were byte-identical to the ones that
this build wrote, and so was the manifest, which carries the checksums of
the two netlists, GDS, DEF and three SPEF files. The build therefore
repeated signoff-320e's netlist, GDS, DEF and SPEF, although signoff-320e
was made of two builds (signoff-320d up to the shift ECO, then the slew ECO
on). The databases of the two builds were byte-identical from
``2_1_floorplan.odb`` to ``4_2_shift_hold.odb``; ``5_1_global_route.odb``,
``5_2_detail_route.odb`` and ``5_3_eco.odb`` differed in their bytes,
while DEF written from the two ``5_2_detail_route.odb`` files was
byte-identical and the stage logs differed only in times and memory.

Wall times
----------

From the file times of each stage's output, ``make signoff`` at 14 threads.
The first 26 minutes overlapped the ``--release`` run on signoff-320e (at the
lowest priority), and the own checks overlapped this run's ``--release``.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, grid, scan swap
     - 1.2
   * - global placement
     - 4.8
   * - scan stitch, detail placement, placement repair
     - 2.6
   * - clock tree and its repair
     - 13.5
   * - shift-mode hold
     - 1.0
   * - global route and repair
     - 6.4
   * - detailed route
     - 21.4
   * - func ECO
     - 4.4
   * - shift ECO and whole route
     - 26.4
   * - slew ECO and whole route
     - 27.4
   * - threshold swap, fill, final database, GDS
     - 6.0
   * - views
     - 5.4
   * - sign-off command
     - 10.1
   * - own checks after sign-off
     - 14.0
   * - ``make signoff`` in all
     - 144.5
   * - ``signoff run --release``, beside the own checks
     - 19.4

The slew ECO's route took 27.4 minutes here against 18.5 in signoff-320e,
and the shift ECO's 26.4 against about 20; no cause was looked for.

The routed block is the one pictured in the record of signoff-320e
(``signoff_320e_routed.png``): the GDS's checksum is the same.
