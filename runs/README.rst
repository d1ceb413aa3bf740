Runs
====

Each row is one run that decided something. The records beside this table
give the tool's own lines, the diagnosis and the fix that followed. WNS, TNS
and hold are at SS in ps, from the flow's own timing with estimated
parasitics (ideal clocks before the tree), not sign-off figures. Every figure
that rests on the SRAMs' typical-only Liberty is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `bench <bench.rst>`_
     - b4c4876
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-256 <place_256.rst>`_
     - working tree after e6506d9, BIAS_DEPTH 256
     - timing repair after placement
     - -244
     - -64,889
     - not read
     - n/a
     - n/a
     - 7,955
   * - `place-320 <place_320.rst>`_
     - 2ef398c, BIAS_DEPTH 320
     - timing repair after placement
     - +2.8
     - 0
     - -6.1
     - n/a
     - n/a
     - 8,410
   * - `cts-256 <cts_256.rst>`_
     - 24ba0b1 scripts, RTL before 2ef398c, BIAS_DEPTH 256
     - clock tree and repair; global route failed
     - -16.4
     - -497
     - +35.3 (SS), +7.2 (FF)
     - yes (1 track in several gcells)
     - not reached
     - 9,186
   * - `route-256 <route_256.rst>`_
     - working tree after 6a41e98, BIAS_DEPTH 256
     - detailed route
     - +142.3
     - 0
     - -10.0 (SS), -14.8 (FF), 24 endpoints
     - none left
     - router report not read
     - 9,195
   * - `gr-320-channels <gr_320_channels.rst>`_
     - 57fa1df, then trials toward 7386a03, BIAS_DEPTH 320
     - global route did not converge
     - -7.5 after the tree
     - -147
     - +28.4 (SS), +5.4 (FF) after the tree
     - 4,895 in a five-round trial
     - not reached
     - 9,996
   * - `pass-320 <pass_320.rst>`_
     - 099af03 (RTL 2ef398c), BIAS_DEPTH 320
     - GDS and a whole sign-off run, without the ECO; SIGNOFF FAIL
     - -371.6
     - -51,470
     - -34.5 (FF), -21.0 (TT)
     - 0
     - 0 router markers; 2 deck markers (M8.S.5)
     - 9,790
   * - `close-320 <close_320.rst>`_
     - a245772 to b6678a9 (RTL 2ef398c), BIAS_DEPTH 320
     - GDS, ``make signoff`` recorded; SIGNOFF OPEN (clocks, electrical pending)
     - +36.5 (sign-off)
     - 0
     - +3.3 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 10,031
   * - `signoff-320 <signoff_320.rst>`_
     - 7e45c23 (RTL 2ef398c), BIAS_DEPTH 320, 14 threads, empty build folder
     - GDS, ``make signoff`` recorded; every sign-off check passed, verdict
       FAIL on the stale pending rows only, which were then removed
     - +7.9 (sign-off)
     - 0
     - +7.9 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 9,763
   * - `signoff-320b <signoff_320.rst>`_
     - a633106 from an empty build folder, then 954da6e from the func ECO on
       (RTL 2ef398c), BIAS_DEPTH 320, 14 threads
     - GDS, ``make signoff`` recorded; SIGNOFF PASS, every own check passing
     - +6.1 (sign-off)
     - 0
     - +9.2 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 9,734
   * - `signoff-320c <signoff_320.rst>`_
     - 954da6e (RTL 2ef398c), BIAS_DEPTH 320, 14 threads, empty build folder,
       one ``make signoff``
     - GDS, ``make signoff`` recorded; SIGNOFF PASS, every own check passing
     - +7.9 (sign-off)
     - 0
     - +8.0 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 9,733
   * - `signoff-320d <signoff_320e.rst>`_
     - a078f6f from the signoff-320c placement inputs (new mirroring from
       detail placement on), views at 815c2bb (RTL 2ef398c), 14 threads;
       a twin build side by side
     - GDS, views, ``make signoff`` recorded; SIGNOFF FAIL (electrical: 37
       pins over the slew limit at FF); the twin byte-identical
     - +15.3 (sign-off)
     - 0
     - +9.3 (FF) (sign-off)
     - 0
     - 0 router markers
     - 9,739
   * - `signoff-320e <signoff_320e.rst>`_
     - signoff-320d's build from the slew ECO on at 217296a, signed off at
       6a8644e (RTL 2ef398c), 14 threads
     - GDS, views committed (d99807a), ``make signoff`` recorded; SIGNOFF
       PASS, every own check passing
     - +17.4 (sign-off)
     - 0
     - +8.4 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 9,740
   * - `release-1.0 <release_1_0.rst>`_
     - 9dfb281, tag ``v1.0`` (RTL 2ef398c), BIAS_DEPTH 320, 14 threads,
       clean clone and empty build folder
     - GDS, views, ``make signoff`` (exit 0) and ``signoff run --release``;
       SIGNOFF PASS in both, 7 of 7 faults caught, every own check passing,
       every committed view equal to the rebuilt one
     - +17.4 (sign-off)
     - 0
     - +8.4 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 9,740
   * - `place-1ghz-a <grade_1ghz.rst>`_
     - 76e8930 with the SDC at 1,000 ps, 14 threads
     - placement, LVT tree and repair, first global route round; stopped
     - -11.6 after the tree
     - -115 after the tree
     - +28.0 (SS), +10.0 (FF) after the tree
     - none seen
     - not reached
     - 9,787
   * - `place-1ghz-b <grade_1ghz.rst>`_
     - afb9880 and the reset bypass pass, from place-1ghz-a's legalized
       database
     - placement repair; SLVT tree built, stopped before its repair
     - -4.8
     - -108
     - not read
     - n/a
     - n/a
     - 8,607
   * - `grade-1ghz-1 <grade_1ghz.rst>`_
     - 9c46ea2 (RTL 2ef398c), 1.0 GHz grade, 14 threads, clean clone and
       empty build folder; sign-off again at d393c4f
     - GDS, views, ``make signoff GRADE=1ghz``; first sign-off FAIL on power and IR only (workload period); again at 5d506e1, SIGNOFF PASS with 30 checks and every own check passing across the two runs; ``--release`` at d393c4f: SIGNOFF PASS, 31 checks, 7 of 7 faults
     - +17.3 (sign-off)
     - 0
     - +8.3 (FF) (sign-off)
     - 0
     - 0 router markers; no deck marker beyond the stock classes
     - 9,713
   * - `grade-1ghz-2 <grade_1ghz.rst>`_
     - 50ad915 (RTL 2ef398c), 1.0 GHz grade, 14 threads, clean clone and
       empty build folder
     - GDS, views, ``make signoff GRADE=1ghz SIGNOFF_ARGS=--record`` (exit 0), SIGNOFF PASS with 30 checks, every own check passing, recorded rows unchanged; 15 view checksums equal to grade-1ghz-1's; ``--release``: SIGNOFF PASS, 31 checks, 7 of 7 faults
     - +17.3 (sign-off)
     - 0
     - +8.3 (FF) (sign-off)
     - 0
     - 0 router markers
     - 9,713
   * - `grades-900 <grade_1ghz.rst>`_
     - afb9880 (RTL 2ef398c), 900 MHz, 14 threads, clean clone and empty
       build folder; views and sign-off at af6242e
     - GDS, views, ``make signoff``; SIGNOFF PASS, 30 checks, recorded figures unchanged
     - +17.4 (sign-off)
     - 0
     - +8.4 (FF) (sign-off)
     - 0
     - 0 router markers
     - 9,740
   * - `repair-900 <handshake_repair.rst>`_
     - 179cb72 RTL, flow to ab3bde2, 900 MHz, 7 threads, clean clone and
       empty build folder; stages from the shift-mode hold on again as the
       flow changed
     - detailed route, stopped after eight optimization iterations
     - +39.9 (global route)
     - 0
     - +30.5 (SS), +10.0 (FF) (global route)
     - 0 at 10% held back (502 at 25%, 22 at 15%)
     - 7,831 router violations when stopped
     - 9,728 (global route)
   * - `repair-1ghz <handshake_repair.rst>`_
     - 179cb72 RTL, flow to ab3bde2, 1.0 GHz grade, 7 threads, clean clone
       and empty build folder
     - global route repair, stopped in its second round
     - -712.1 (global route, round 1)
     - -13,406
     - +31.7 (SS), +0.5 (FF)
     - 94 after round 1 (0 before repair at 10% held back)
     - not reached
     - 9,847
   * - `repair-900b <handshake_repair.rst>`_
     - clean clone of ab3bde2 (RTL 179cb72) with ``PLACE_DENSITY=0.65`` and
       ``ROUTING_ADJUSTMENT=0.25`` on make's command line, empty build
       folder, 900 MHz, 7 threads; from detailed route on at 3c5d1c5, which
       holds those values; from the shift ECO on at the commits of its
       record, last 5e5641b
     - GDS, views, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS
       (the first round failed clock slew at TT, 68.6 ps)
     - +29.5 (sign-off, func)
     - 0
     - +27.8 (SS), +8.9 (FF) (sign-off)
     - 0 at 25% held back
     - 0 router violations, 0 antenna nets (four routes); sign-off DRC 0
     - 9,798 (final database)
   * - `repair-1ghz-b <handshake_repair.rst>`_
     - 3c5d1c5 (RTL 179cb72), 1.0 GHz grade, placement at density 0.65,
       7 threads, empty build folder
     - GDS, views, ``make signoff GRADE=1ghz SIGNOFF_ARGS=--record``
       (the first round failed port skew, 54.8 ps at SS against 50)
     - +10.8 (final database, flow's own)
     - 0
     - +28.5 (SS), +8.1 (FF) (final database, flow's own)
     - 0 at 25% held back
     - 0 router violations, 0 antenna nets (four routes)
     - 9,847 (final database)
   * - `link-900 <link_repair.rst>`_
     - RTL 0b1d16f with the flow of ec58d0e, 900 MHz, 7 threads, empty
       build folder, beside link-1ghz; sign-off at 44ce57a
     - GDS, views, ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS
       at the first round
     - +6.5 (sign-off, func)
     - 0
     - +27.9 (SS), +8.7 (FF) (sign-off)
     - 0 at 25% held back
     - 0 router violations, 0 antenna nets (four routes); sign-off DRC passes
     - 9,681 (final database)
   * - `link-1ghz <link_repair.rst>`_
     - RTL 0b1d16f with the flow of ec58d0e, 1.0 GHz grade, 7 threads,
       empty build folder, beside link-900; sign-off at 4060081
     - GDS, views, ``make signoff GRADE=1ghz SIGNOFF_ARGS=--record``:
       SIGNOFF PASS at the first round
     - +9.5 (sign-off, func)
     - 0
     - +26.8 (SS), +8.8 (FF) (sign-off)
     - 0 at 25% held back
     - 0 router violations, 0 antenna nets (three routes); sign-off DRC passes
     - 9,729 (final database)
