1.0 GHz grade
=============

The frozen RTL (2ef398c, ``BIAS_DEPTH`` 320) closed at 1,000 ps at SS on the
released outline, built with ``make GRADE=1ghz``. All runs at 14 threads.
Flow figures are the flow's own timing at SS in ps, with placement or global
route estimates; sign-off figures are marked.

First placed database (place-1ghz-a)
------------------------------------

A clone of 76e8930 with the SDC's period and budgets edited to the grade's
and synthesis at 1,000 ps (``SYNTH_PERIOD_PS=1000``), before the grade had
settings of its own. Synthesis gave the same 7,502 um2 as at 1,111 ps.
Placement repair started from 1,214 failing endpoints:

::

    0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -282.194 | ... | 1214
    [INFO RSZ-0051] Resized 543 instances: 80 up, 0 up match, 0 down, 463 VT

After legalization the placed database had WNS -4.8 ps and 8,606 um2.

Timed in shift mode, the reset pins through the ``test_mode`` bypass missed
the 1,000 ps bound at four train counter bits:

::

    Startpoint: rst_core_n (input port)
    Endpoint: u_train_counter.count[18]$_SDFFE_PN0P_
      54.3 ^ input765/Y (BUFx2_ASAP7_75t_R)
     124.1 ^ place11009/Y (BUFx3_ASAP7_75t_L)       29.7 fF
     223.5 v _37802_/Y (NAND2x1_ASAP7_75t_R)
     276.2 v _41578_/Y (OA21x2_ASAP7_75t_R)
    1025.7 ^ u_train_counter.count[18]$_SDFFE_PN0P_/D
     -68.0   slack (VIOLATED)

In func mode the last synchronizer stage reaches the same OA21 at 129.8 ps,
and its worst path ends at ``update_valid`` with +29.2 ps. The 146 ps between
the two is the pin's buffer, a buffer over about 100 um and the bypass
NAND2, which no func repair times because the SDC holds ``test_mode`` at 0
there. The threshold table's entries were reached at 920.9 ps against
930.7 ps required.

The LVT tree of the release then gave -154.6 ps before repair, at the local
history clock gates. The gate's clock arrived at 177.8 ps and the launching
queue head at 314.1 ps, and the path was 22 cells with a 77.7 ps gating
setup. Two repair rounds left -11.6 ps and 9,707 um2 (68.8%), against
9,667 um2 at the same point of the 900 MHz rebuild. Global route read
-97.3 ps before repair, and its first round took the area to 9,787 um2.
The run was stopped in the second round to free the cores for
grade-1ghz-1.

A trial of ``repair_timing -recover_power 100`` on its tree database took
the area from 9,711 to 9,682 um2 (1,926 cells resized) in 17 minutes, left
WNS at -9.0 ps and took TNS from -40 to -366 ps. It is not used.

Reset bypass repair and SLVT tree (place-1ghz-b)
------------------------------------------------

From place-1ghz-a's legalized database, the placement repair ran again with
``flow/grade_1ghz/place_repair.tcl``: one more repair pass with
``test_mode`` at 1 and the reset pins bounded at 930 ps. The worst bypass
path fell from 1,025.7 to 815.1 ps. This first version also bounded the
paths from the reset pins to the outputs, which shift mode does not time,
and spent 68 resizes and 3 buffers on them; the false path to the outputs
was added before grade-1ghz-1.

The tree was then built with SLVT buffers. The register mean arrival fell
from 307.6 ps (LVT) to 269.1 ps. That run was stopped by mistake after the
tree was built, so its repair is seen only in grade-1ghz-1.

First grade build (grade-1ghz-1)
--------------------------------

A clean clone of 9c46ea2 with an empty build folder, ``make signoff
GRADE=1ghz SIGNOFF_ARGS=--record``. It shared the machine with the 900 MHz
rebuild (grades-900) and with trials, so its wall times are longer than an
idle machine's: 4 h 5 min from the clone to the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold SS / FF
     - area (um2)
   * - placement repair
     - -4.8
     - -108
     - n/a
     - 8,607
   * - tree, before repair
     - -125.3
     - -20,231
     - -42.8 / -30.3
     - 9,456
   * - tree, after two repair rounds
     - -10.5
     - -196
     - +27.5 / +10.0
     - 9,637
   * - global route, before repair
     - -106.6
     - -20,768
     - -13.4 / -43.1
     - 9,641
   * - global route, after two rounds
     - +21.1
     - 0
     - +27.7 / +10.0
     - 9,696
   * - detailed route (extracted)
     - -10.9
     - -11
     - +4.3 / -4.2
     - 9,696
   * - func ECO
     - +13.5
     - 0
     - +26.1 / +10.0
     - 9,712
   * - after the shift ECO's whole route
     - +13.9
     - 0
     - +26.3 / +7.7
     - 9,712
   * - threshold swap (8 cells)
     - +17.3
     - 0
     - +26.7 / +8.3
     - 9,713

The placed repair pass of the reset bypass left the worst bypass path at
884.2 ps (``u_train_counter.count[18]``), against 1,025.7 ps before it. With
SLVT buffers the first tree's worst paths were again the local history
clock gates, at -125.3 ps with the gate's clock 97.6 ps ahead of the queue
head (136 ps with LVT), and the tree stage ended with 70 um2 less than
place-1ghz-a's LVT tree. Global route had no overflow and no antenna net,
and each detailed route (first route, shift ECO, slew ECO) ended with no
router violation and no antenna net. The slew ECO split the loads of the
nets that the shift ECO's route left within 10% of the slew limit (22 pins
over at SS with that margin), and the threshold swap then found 17 cells on
failing paths at its own extraction and swapped 8.

Sign-off's timing of the final database (its own extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - grade-1ghz-1
     - limit
   * - setup at SS, func / shift
     - +17.3 / +145.3 ps
     - at least 0
   * - hold at SS / TT / FF, both modes
     - +26.7 / +16.7 / +8.3 ps
     - at least 0, goal +5 ps
   * - slew, worst
     - 259.8 ps at SS
     - at most 320 ps
   * - clock slew at TT
     - 30.6 ps
     - at most 60 ps
   * - port register skew, ``clk_core``, SS / TT / FF
     - 25.0 / 19.4 / 20.1 ps
     - at most 50 ps
   * - utilization
     - 68.8%
     - at most 70%
   * - cells as placed
     - 48,053
     - ceiling 94,000
   * - Vt mix
     - RVT 80.3%, LVT 8.7%, SLVT 10.9%
     - RVT at least 30%, SLVT at most 28%

Its first sign-off run failed power and IR only, with 28 checks passing:

::

    FAIL  power        3 of 4 items passed
        fail period/clk_core: the workload test=workload runs clk_core at 1.111 ns, and the mode
        func signs it off at 1 ns; pass the bench that period in power.workload

The bench's workload takes its ``clk_core`` period from ``+period_ns``, and
the grade's configuration now names ``test=workload +period_ns=1.0`` as the
power workload (5d506e1). That run's power at the 900 MHz activity was
64.85 mW at TT. The views written inside the same ``make signoff`` were
committed as the grade's views.

At 5d506e1, with the workload at 1,000 ps, ``make signoff GRADE=1ghz
SIGNOFF_ARGS=--record`` ran again in the same clone. Every stage was
current, ``make views`` rebuilt the nine committed views with the same
checksums, and sign-off ended:

::

    SIGNOFF PASS rambutan_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

Power at TT on the workload at 1,000 ps was 67.2 mW (59.5 mW at 900 MHz),
of which 44.5 mW is the ten macros at 4.44 mW and 8.0 mW the clock, and IR
drop 1.40% (9.8 mV). Leakage was 0.21 mW at TT: SLVT 0.202 mW, LVT
0.0065 mW, RVT 0.0054 mW, summed by threshold from sign-off's per-instance
power (0.038 mW in all at 900 MHz). The own checks of the first run on this
build (scan shift through 8 chains and its reset case, four-state, backend
reports, record, model test) had passed, and the power report passed after
the second; the second run's own checks were stopped after the power report
to free the cores. The grade's recorded rows were then committed
(d393c4f, with the Vt mix fault's command pointed at the grade's database,
which the first ``--release`` run had found reading the 900 MHz path).
``signoff run signoff/rambutan_scl_1ghz.toml --release`` at d393c4f then
ran on the same build, niced beside the grade's second build, and passed in
79 minutes:

::

    PASS  faults       7 of 7 items passed, 968 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rambutan_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

The faults were the Vt mix at all SLVT, a moved LEF pin, utilization over
its bound, a damaged floorplan, a broken scan chain, and a timing model of
the wrong corner or with drivers; each own check failed on its fault.

.. image:: grade_1ghz_routed.png
   :width: 600

The picture is the routed and filled grade. The worst setup and hold paths
and the port groups of its final database are in ``grade_1ghz_paths.txt``.
The model test put the derated flat timing above the models by 6.9 to
33.8 ps at input setup, 8.4 to 20.5 ps at input hold and 11.6 to 34.0 ps at
clock-to-output.

Second grade build and release run (grade-1ghz-2)
-------------------------------------------------

The first build's sign-off passed across two commits, so a clean clone of
50ad915 with an empty build folder ran ``make signoff GRADE=1ghz
SIGNOFF_ARGS=--record`` at one commit. Its first half shared the machine
with the ``--release`` run above and a CI trial, and its own checks ran
beside its own ``--release`` run, so its 313 minutes are not an idle
machine's time. Every stage's database up to the shift-mode hold repair had
the checksum of grade-1ghz-1's. From global route on the databases differ
in their bytes, but the global route's DEF and route guides written from
both were identical, and every later SPEF differed only in its date line.

::

    MANIFEST PASS: 15 views, equal to views/1ghz/rambutan_scl.sha256
    SIGNOFF PASS rambutan_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed (views, scan shift and its reset case, four-state,
backend reports, record, power report, model test), and make exited 0. The
rows that ``--record`` wrote equal the committed ones (setup
0.017253 ns, hold 0.008333 ns, 67.215 mW, 7,549.7 um2). The leakage by
threshold from its per-instance power is that of grade-1ghz-1 (SLVT
202.2 uW, LVT 6.5 uW, RVT 5.4 uW). ``signoff run
signoff/rambutan_scl_1ghz.toml --release`` at 50ad915 on this build:

::

    PASS  faults       7 of 7 items passed, 813 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rambutan_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

It took 44 minutes. Release 1.1 is 50ad915.

The 900 MHz block after the grades (grades-900)
-----------------------------------------------

The grades changed the SDC (a table of periods and budgets by grade), the
stage scripts (the flow folder from ``FLOW_BUILD`` and the optional grade
steps) and the view set, so every 900 MHz stage was out of date. A clean
clone of afb9880 with an empty build folder ran ``make gds`` at the lowest
priority beside the grade's runs. ``make views`` then failed only its
manifest check, on the new Vt mix view:

::

    MANIFEST FAIL: rambutan_scl_vt_mix.rpt (differs from views/rambutan_scl.sha256)

Every other one of the 14 checksums, netlists, GDS, DEF and SPEF among them,
equalled release 1.0's. The Vt mix view and the new manifest were committed
(af6242e), and ``make signoff SIGNOFF_ARGS=--record`` ran at that commit on
the same build: SIGNOFF PASS with 30 checks passing, and the recorded rows
of ``runs/signoff.csv`` came out unchanged (setup +17.4 ps, hold at FF
+8.4 ps, 59.5 mW, IR 1.26%, 69.0%, 47,821 cells). Its own checks that ran before that make was stopped passed: views, scan shift, the reset-pulse case, four-state and the backend reports.
