Handshake repair
================

Three faults of the handshake between ``pclk`` and ``clk_core`` were seen at
the ports, and the repair changed ``cdc_handshake`` and ``apb_regs``. Both
grades were then laid out again from the repaired RTL with the released
flow, outline and floorplan.

Faults and repair
-----------------

- A ``COMMAND`` write taken during the sweep held every later ``CONTROL``
  word back until the sweep ended, because ``capture`` required no pending
  invalidate. In the bench's case (``CONTROL`` 0, a 50 ns core reset, a
  command and then ``CONTROL`` 0x3 written during the sweep), none of the
  24 branches offered after the sweep trained. Now only a further command
  word waits, and the core loads ``CONTROL`` from any word that it sees and
  has not acknowledged.
- The first ``STATUS`` or ``TRAIN_COUNT`` read after ``presetn`` returned
  the snapshot from before the pulse (621 against 2,455 trained, after a
  2 us pulse). A flag cleared by the ``pclk`` reset now makes these reads end
  with ``apb_pslverr`` until a status word has arrived since the release, as
  after a core reset. ``COMMAND`` acceptance still follows the core reset
  alone.
- A ``presetn`` pulse shorter than a ``pclk`` period during a ``COMMAND``
  handshake made the core take the word twice when the request's fall
  crossed one ``clk_core`` cycle after the reset state's rise. The core now
  takes a request still seen high during the APB reset only after seeing it
  low (``apb_up``).

The first form of the third repair (745480c) set ``apb_up`` only on a low
request after ``apb_alive`` rose. With ``test_mode`` high, ``presetn``
drives both ``pclk`` reset terms, so the request can rise at the first
``pclk`` edge after the release and reach the core at the same edge as
``apb_alive``; the core then never took a word again. The bench's reads
after ``presetn``, placed ahead of its test-mode part, showed it, and
179cb72 gave the rule above.

Tests
-----

Each case was run on the RTL before the repair (38a3404), the first repair
(745480c) and the repair as built (179cb72). The bench cases sit in the
``invalidate`` and ``reset_apb`` runs, so the bench keeps twelve runs.

.. list-table::
   :header-rows: 1

   * - case
     - 38a3404
     - 745480c
     - 179cb72
   * - command and ``CONTROL`` during the sweep (``invalidate``)
     - fail: 0 of 24 branches trained after the sweep
     - pass
     - pass
   * - reads after a 2 us ``presetn`` (``reset_apb``)
     - fail: first read returned 621 without ``apb_pslverr``
     - pass
     - pass
   * - test-mode ``presetn`` release meeting the request (``reset_apb``)
     - pass
     - fail: 0 of 12 branches trained, ``COMMAND`` still waiting after 201
       cycles
     - pass
   * - ``CONTROL`` and a second command in one word during the sweep
       (``invalidate``)
     - fail: 0 of 12 branches trained
     - pass
     - pass
   * - short ``presetn`` with the request synchronizer one cycle late
       (``tests/handshake``)
     - fail: 12 of 12 phases gave two invalidates for one word
     - pass
     - pass
   * - three short core resets around ``COMMAND`` writes
       (``tests/handshake``)
     - pass
     - pass
     - pass

The case of a ``CONTROL`` write and a second command in one waiting word
passes on 745480c too: the word's ``CONTROL`` reaches the core at the first
retire transfer after the sweep in both, before any branch uses it, so the
ports cannot tell the loading from a waiting word apart. The three short
core resets did not show, from the ports, whether the left-over acknowledge
race of the fault report was hit. The late request synchronizer is a force
in the project's own test, since the sign-off bench may not reach inside
the design.

Coverage on 179cb72 reached 505 of 505 lines and 249 of 249 branches.
Mutants: 30 of 30 caught, 18 of 20 in control, the two survivors the same
sweep offset bits of the second bias table as before.

Legalization after the tree
---------------------------

Both grades' first builds of 179cb72 stopped in the shift-mode hold stage:

::

    [WARNING FLW-0033] Legalization try 3 left 4 cells unplaced; 1346 locked cells within 12.0 um of them may move.
    [INFO DPL-0035]  u_cdc_handshake.request$_SDFFE_PN0P_
    [ERROR FLW-0034] Legalization failed after 4 tries: DPL-0036

The 27 (900 MHz) and 23 (1.0 GHz) hold cells went into the north-west
corner by the APB ports, where the placed density was 80 to 90% in 5 um
bins after the tree, and with one site of padding neither they nor the
cells freed around them found a site within the default 27 um. Legalized
without padding they were placed, but the padding check then failed on the
38 cells that had moved. ``flow/legalize_fallback.tcl`` now starts again
from the saved placement with the stage's cells held and searches up to
60 um (``LEGALIZE_REACH``) for a padded site; it serves the shift-mode hold
stage, the global route repair and both ECOs. In both grades it placed the
hold cells, at most 38.8 and 41.4 um from where the repair put them.

Global route (runs repair-900 and repair-1ghz)
----------------------------------------------

A clean clone of each commit with an empty build folder ran ``make gds``,
the two grades side by side at seven threads; from the shift-mode hold
stage on they continued on the same folders as the flow changed, each stage
running again exactly where its inputs changed. The first global routes,
with 25% of the tracks held back, overflowed where the placement is
densest:

::

    900 MHz   Total  1992302   954392  47.90%   7 /  5 /  502
    1.0 GHz   Total  1992368  1006558  50.52%  14 / 11 / 2968

Of the gcells that the router listed, 433 (900 MHz) and 1,826 (1.0 GHz)
lay over the inner west macros (x 20 to 40 um) and in the north-west corner
(x 0 to 40, y 60 to 98 um), and the detours put setup at -313.9 and
-596.7 ps before repair, where grade-1ghz-1 had read -106.6 ps. With 15%
held back, 22 and 204 gcells were left, and each incremental route inside
the repair spent its rip-up rounds on them: a stack sample showed
repair_design in ``FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes``, and it had not finished a tenth of its nets in
25 minutes. With 10% held back (``ROUTING_ADJUSTMENT``) both first routes
had no overflow.

.. list-table::
   :header-rows: 1

   * - global route, 10% held back
     - 900 MHz setup WNS / TNS (ps)
     - hold SS / FF (ps)
     - overflow
   * - before repair
     - -93.2 / -11,054
     - +4.5 / -8.2
     - 0
   * - round 1
     - -61.9 / -237
     - +30.5 / +9.1
     - 0
   * - round 2
     - -4.2 / -4.2
     - +30.5 / +9.1
     - 0
   * - round 3
     - +39.9 / 0
     - +30.5 / +10.0
     - 0

The 1.0 GHz grade started its repair at -234.7 ps (TNS -27,262 ps) with no
overflow. Its first round ended at -712.1 ps with 94 overflowing gcells:
76 repair cells found no padded site near the north-west corner, and the
fallback placed them up to 60.4 um away, so a fetch input path ran through
a hold buffer driving 49.1 fF (1,175 ps of slew) to the fence of the first
fetch stage. Its second round's repair_design had not finished after
20 minutes on the new overflow, and the run was stopped to leave the cores
to the 900 MHz block.

Global placement at 14 threads, from the same scan-swapped database of the
900 MHz block, wrote a database byte-identical to the one at 7 threads, so
the new congestion follows the new netlist and not the thread count.

Detailed route at 10% held back, and the placement trial
--------------------------------------------------------

The 900 MHz detailed route of the database above converged slowly, with
violations spread over M2 to M4 (shorts and end-of-line keep-outs):

::

    iteration       0       1       2       3       4      5      6      7      8
    violations  53101   26921   25397   14854   11557   9701   8759   8386   7831

Each optimization iteration took 8 to 17 minutes at seven threads, and the
route was stopped after the eighth. Holding back fewer tracks had moved the
crowding from the global router to the detailed router.

The crowding comes from the placement. The north-west corner stood at 60 to
78% in 5 um bins when placed at density 0.70, and the tree and its repair
took it to 80 to 90%. A trial from the same scan-swapped database, placed
at 0.65 and routed globally with 25% held back (``make global_route
PLACE_DENSITY=0.65 ROUTING_ADJUSTMENT=0.25``), gave:

.. list-table::
   :header-rows: 1

   * - stage
     - density 0.70
     - density 0.65
   * - north-west corner when placed, 5 um bins
     - 60 to 78%
     - 56 to 71%
   * - tree and repair, setup WNS / hold SS / FF (ps)
     - -21.0 / +31.3 / +7.4
     - +0.8 / +31.2 / +8.1
   * - shift-mode hold cells legalized
     - only by the fallback, up to 38.8 um away
     - at the first try, up to 25.1 um away
   * - global route at 25% held back, overflow
     - 502 gcells
     - none (807,316 of 1,992,242 tracks)
   * - global route, setup WNS before repair / after
     - -313.9 / not repaired
     - -208.2 / +6.1 after one round
   * - hold SS / FF after the global route repair
     - 
     - +1.3 / -40.3 (one endpoint)

Both settings went into the flow (3c5d1c5), and that trial's build folder,
whose stages match the committed flow, went on to detailed routing as run
repair-900b. The 1.0 GHz grade was started again from an empty build
folder on the same flow (run repair-1ghz-b).

.. image:: repair_900b_placed.png
   :width: 600

The picture is run repair-900b's database after the global route repair,
drawn from its DEF by ``flow/picture.py`` (cells and the upper metals; the
global routes are not drawn): the macro columns in the west and east, the
fetch band along the north edge.

Run repair-900b
---------------

Placed at 0.65, the detailed route converged in 12 optimization iterations
and 35.7 minutes at seven threads, with no antenna net:

::

    violations  32991  10357  8895  1328  514  126  67  43  15  15  8  8  0

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - setup WNS (ps)
     - hold SS / FF (ps)
   * - detailed route, extracted
     - +11.2
     - +4.0 / -34.9 (2 endpoints)
   * - func ECO
     - +4.0
     - +30.6 / +10.0

The func ECO's legalization needed the fallback once. The run was stopped
in the shift ECO's whole route and later went on from there on the same
folder, each stage running again only where its inputs had changed.

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - setup WNS (ps)
     - hold SS / FF (ps)
     - router violations
   * - shift ECO (1 hold buffer), whole route in 44.2 min
     - +82.2 (shift mode)
     - +35.2 / +6.2
     - 0, no antenna net
   * - slew ECO (2 buffers on one net), whole route in 43.2 min
     - -5.0
     - +27.0 / +8.6
     - 0, no antenna net
   * - threshold swap, 7 cells
     - +4.6
     - +27.8 / +8.6
     -
   * - final database
     - +0.1
     - +29.0 / +8.6
     -

Run repair-1ghz-b
-----------------

The 1.0 GHz grade from an empty build folder on the flow of 3c5d1c5. The
tree and its repair ended at -3.4 ps setup (13 endpoints) and +32.5 and
+7.9 ps hold at SS and FF. The shift-mode hold cells and the first global
route repair's cells were legalized without the fallback, at most 20.6 and
26.2 um from where the repair put them.

::

    global route, 25% held back   Total  1992353  789844  39.64%  0 / 0 / 0
    before repair   slow  -150.5  -24404.5   -23.1   -75.0
    round 1         slow    -6.0      -6.0    29.5     0.0
                    fast   220.7       0.0     7.7     0.0
    round 2         slow    39.0       0.0    29.5     0.0
                    fast   220.7       0.0    10.1     0.0

Round 2 left no overflow (793,518 of 1,992,353 tracks) and legalized its
cells within 18.6 um. The run stopped at the end of the global route stage
and later went on from there on the same folder. The detailed route
converged in 14 iterations with no antenna net:

::

    violations  31304  9751  8257  989  168  52  39  38  37  37  19  19  5  2  0

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing)
     - setup WNS (ps)
     - hold SS / FF (ps)
   * - func ECO (129 cells)
     - +6.5
     - +28.8 / +10.0
   * - shift ECO (3 cells) and whole route
     - +99.8 (shift mode)
     - +27.9 / +8.3
   * - slew ECO (8 buffers on 3 nets) and whole route
     - +8.4
     - +29.1 / +8.7
   * - threshold swap (nothing to swap), final database
     - +8.4
     - +29.1 / +8.7

First sign-off of both grades
-----------------------------

The views of each final database were committed and ``make signoff
SIGNOFF_ARGS=--record`` was run on each folder. Both ended SIGNOFF FAIL on
the clocks check alone, with 29 checks passing and every own check that
ran passing:

::

    900 MHz  fail slew/func/TT: 68.635 ps (at most 60), u_corrector.u_bias0.g_entry[128].value_q[3]$_DFF_P_/CLK; 3 of 9532 pins over
    1.0 GHz  fail port_skew/func/SS/clk_core: 0.054812 ns (at most 0.05), u_fetch_feedthrough.stage1_valid$_SDFF_PN0_/CLK at 0.3281, mean 0.2732; 1 of 978 port registers over
             (TT 57.3 ps, FF 59.0 ps)

The 900 MHz block passed setup with +4.5 ps at SS and hold with +8.6 ps at
FF; the 1.0 GHz block +8.4 and +8.7 ps.

- Three flops of one bias-table entry stood in the channel west of SRAM
  bank 3, and their leaf buffer east of it, next to the entry's clock gate.
  The routed leaf net went 31 um south on M5, west on M6 and north again
  round the bank, about 80 um for 20 fF of wire, so the flops saw 77.3 ps
  at SS and 68.6 ps at TT. The flow times SS and FF only and had no check
  of the TT clock slew limit. The new clock slew ECO (``flow/clock_slew_eco.tcl``,
  stage 5_3_clock) moves the leaf buffer of any register clock pin over
  60 ps at SS to the centre of its sinks, so that the crossing net is the
  one into the buffer, and routes the block again.
- The fetch input register ``stage1_valid`` sits on the ungated tree in
  the north-west corner, whose leaves all stood 56 to 62 ps after the port
  registers' mean at SS on the flow's extraction. The func ECO's trim had
  found no leaf within its 20 um reach. The new port clock ECO
  (``flow/port_clock_eco.tcl``, stage 5_3_port) repeats that trim on the
  last routed extraction for registers further than 90% of the bound from
  the mean, within 50 um, and routes again. It moved ``stage1_valid`` to
  the leaf net of ``stage2_valid`` (-24.4 ps from the mean), 44.5 um away.
- Both stages pass the block on unchanged where they find nothing, as the
  slew ECO now does too. On the 1.0 GHz block the clock slew ECO found no
  pin over 60 ps at SS (41.6 ps the worst at TT), and on the 900 MHz block
  the port clock ECO found no register further than 50.0 ps (48.3 ps the
  worst).
- The clock slew ECO's whole route on the 900 MHz block took setup to
  -11.2 ps. The threshold swap mended it to +1.1 ps, but the final
  database read -2.6 ps, and in the first sign-off round the final
  extraction had read 4.5 ps worse than the swap as well. The swap now also
  takes paths within 5 ps of failing (``VT_SWAP_SETUP_MARGIN``): 8 cells
  went one step faster, and the final database read +29.5 ps.

.. list-table::
   :header-rows: 1

   * - 900 MHz (flow's own timing)
     - setup WNS (ps)
     - hold SS / FF (ps)
     - worst register clock pin at SS (ps)
   * - slew ECO, as signed off first
     - -5.0
     - +27.0 / +8.6
     - 77.3
   * - clock slew ECO, 2 leaf buffers moved, whole route in 43.1 min
     - -11.2
     - +28.0 / +8.9
     - under 60
   * - threshold swap with the 5 ps margin, 8 cells
     - +29.5
     - +28.3 / +8.9
     -
   * - final database
     - +29.5
     - +30.8 / +8.9
     -

The bias entries' flops that stand on both sides of bank 3 are a placement
result of this netlist, and the second moved leaf buffer (of entry 196,
61.9 ps at SS) had sinks on both sides of the bank; the ECO mends the
symptom, and the placement was not changed.

.. image:: repair_900b_routed.png
   :width: 600

The picture is run repair-900b's final database, drawn from its DEF by
``flow/picture.py``.

Final sign-off
--------------

After the new stages, the views of each final database were committed and
``make signoff SIGNOFF_ARGS=--record`` (with ``GRADE=1ghz`` for the second
grade) was run on each folder. Both ended SIGNOFF PASS with every own check
passing, and the recorded rows were committed (dee2ada, 42374f9).

::

    SIGNOFF PASS rambutan_scl: 30 passed; not applicable: frozen, antenna, levels, record (5e5641b)
    SIGNOFF PASS rambutan_scl_1ghz: 30 passed; not applicable: frozen, antenna, levels, record (5309285)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 900 MHz
     - 1.0 GHz
   * - setup at SS, func / shift (ps)
     - +29.5 / +91.9
     - +10.8 / +103.2
   * - hold at SS / TT / FF (ps)
     - +27.8 / +18.8 / +8.9
     - +28.5 / +16.8 / +8.1
   * - clock slew at TT (ps)
     - 48.9
     - 41.7
   * - port register skew, SS / TT / FF (ps)
     - 45.9 / 49.6 / 50.1 (bound 55.55)
     - 26.6 / 30.6 / 32.8 (bound 50)
   * - slew, worst (ps)
     - 278.2
     - 309.0
   * - cells as placed, utilization
     - 48,054, 69.4%
     - 48,819, 69.8%
   * - power at TT, IR drop
     - 59.7 mW, 1.26%
     - 68.1 mW, 1.40%

``signoff run signoff/rambutan_scl.toml --release`` on the 900 MHz build at
dee2ada then passed:

::

    PASS  faults       7 of 7 items passed, 649 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rambutan_scl: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/rambutan_scl_1ghz.toml --release`` on the 1.0 GHz
build at 42374f9 passed the same way:

::

    PASS  faults       7 of 7 items passed, 463 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rambutan_scl_1ghz: 31 passed; not applicable: frozen, antenna, levels

Both folders went through the flow's changes stage by stage, so neither
layout was built from an empty folder at the commit that signed it off, and
no release is tagged.
