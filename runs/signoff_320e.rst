Repeatable build and views at BIAS_DEPTH 320
============================================

RTL at 2ef398c (frozen), BIAS_DEPTH 320, 14 threads. The hand-off views are
compared by sign-off with the ones that a build makes again, so a build from
the same commit must give the same bytes. This record covers why the builds
of run signoff-320 did not, the change that made them repeat, and the runs
that showed it:

- det-320c: the stages after the tree, built again from the tree database of
  signoff-320c at 954da6e;
- signoff-320d and its twin, from a078f6f: two builds side by side from the
  same scan-stitched database, with the new mirroring;
- signoff-320e, from the slew ECO on, at the commit named in its section.

Why the builds differed
-----------------------

The three builds of run signoff-320 (signoff-320, -320b and -320c) started
from byte-identical placed databases (``3_4_repair_timing.odb``) and
identical stage stamps, and their tree databases (``4_1_cts.odb``) were
three different files. Every instance, net and orientation was dumped from
two of them and compared: one flop,
``u_loop_predictor.u_valid.valid[64]$_SDFFE_PP0P_``, stood R0 in one and
MY in the other. The tree stage's logs were the same line for line up to
``optimize_mirroring``, which mirrored 20,083, 20,083 and 20,084 cells and
left three wire lengths (376,743.3, 376,742.6 and 376,742.9 um).

The stock ``optimize_mirroring`` keeps its net boxes in a hash map keyed by
object address and sorts them by length alone, so nets of equal length go
in heap order, and the greedy mirroring follows that order. OpenROAD's
change "dpl: make optimize_mirroring deterministic" describes the same cause.
The heap order follows the session's earlier multithreaded work, which is why
only the tree stage, after the tree builder and repair, differed.

``flow/mirror.tcl`` now mirrors in detail placement, placement repair and the
tree stage: each placed core cell, in database order, is flipped about its
vertical axis where that shortens its nets' half-perimeter wire length by at
least one database unit, nets of more than 64 pins held fixed, three passes.
On the signoff-320c tree database with every cell set back to its row's
orientation, ``optimize_mirroring`` brought the wire length from 386,526 to
378,514 um and ``mirror_cells`` to 378,403 um, in 24 s.

What repeated
-------------

.. list-table::
   :header-rows: 1

   * - comparison
     - result
   * - det-320c against signoff-320c, from the same ``4_1_cts.odb``
     - ``4_2_shift_hold.odb`` byte-identical; ``5_1_global_route.odb`` bytes
       differ while every instance, net, pin and route guide is the same;
       ``6_final.v`` and ``6_final.def`` byte-identical
   * - signoff-320d against its twin, side by side from one
       ``3_2_scan_stitch.odb`` at a078f6f
     - every database from ``3_3_detail_place.odb`` to ``6_final.odb``
       byte-identical; netlist and DEF identical; SPEF identical but for its
       date line
   * - views of signoff-320d against those of its twin, ``make views``
     - the 14 checksums of the manifest identical (LEF, netlists, Liberty at
       SS, TT and FF, SDC by mode, scan description, GDS, DEF, SPEF)

Runs at other thread counts were not compared. ``THREADS`` is now fixed at
14 in ``flow/config.mk``.

Signoff-320d: a net left over the slew limit
--------------------------------------------

Signoff-320d ran ``make views`` and then ``make signoff
SIGNOFF_ARGS=--record`` on its build. Sign-off failed one check,
electrical: 26, 30 and 37 pins over the 320 ps slew limit at SS, TT and FF,
worst 383.1 ps at FF on ``_54206_/B``. Every other check passed (29), and
every own check passed.

The pins sit on two nets. ``net12582`` has 64 NOR2 loads over 23 x 12 um,
behind a BUFx24 (``wire12583``) whose own output slew was 12.1 ps at FF; its
wire took 127.0 ps to the far load, with 15.5 fF of wire and up to 82 fF of
pins. ``net12585`` has 53 such loads. The shift ECO had repaired slew with
its 20% margin before its whole route and left none; after the route its
extraction read 41 pins over, and the threshold swap, which changes no wire,
could not mend them.

The slew ECO (``flow/slew_eco.tcl``, stage ``5_3_slew`` between the shift ECO
and the threshold swap) takes every net with a pin within 10% of the limit on
the shift ECO's extraction, sorts its loads by position and splits them among
new BUFx6f buffers, 16 loads at most each. Here it put 8 buffers on the two
nets. In its first trial only the touched nets were routed again: the router
stopped twice on pins without an access point (DRT-1231) on bias table flops
near the split nets, and after the wires around each were taken off it
ended with 1,904 violations. The stage now takes every signal wire off and
routes the block again along its guides, as the shift ECO does.

Signoff-320e
------------

The signoff-320d build continued from the slew ECO at 217296a: ``make gds``
ran the slew ECO, the threshold swap, fill, the final database and the GDS,
as the stamps found (18.5 minutes for the slew ECO and its route). Then, at
6a8644e, ``make views``, ``make views_commit`` and ``make signoff
SIGNOFF_ARGS=--record``. A first ``make signoff`` at 217296a failed the
views' own manifest check: the SDC views written twice from one database
gave the two macros' derates in another order. Runs of ``set_timing_derate``
lines are now sorted (6a8644e), and three writes of the func SDC then gave
one checksum.

The slew ECO split ``net12582`` (64 loads) and ``net12585`` (53 loads) into
four groups each, 8 buffers, and the whole route after it left 0 router
violations and 0 antenna nets. The threshold swap then found no slew miss.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - signoff-320c
     - signoff-320d
     - signoff-320e
   * - verdict
     - PASS
     - FAIL (electrical)
     - PASS, 30 checks, rebuilt among them
   * - setup at SS, func / shift (ps)
     - +7.9 / +89.1
     - +15.3 / not kept
     - +17.4 / +43.9
   * - hold at SS / TT / FF (ps)
     - +25.1 / +20.9 / +8.0
     - not kept / not kept / +9.3
     - +30.0 / +19.8 / +8.4
   * - slew, worst (ps)
     - 300.2 (FF)
     - 383.1 (FF), 37 pins over
     - 275.3 (FF)
   * - clock slew at TT (ps)
     - 27.4
     - not kept
     - 30.6
   * - port register skew SS / TT / FF (ps)
     - 25.1 / 29.3 / 30.7
     - not kept
     - 34.9 / 37.9 / 38.6
   * - cells placed, wire length (um)
     - 47,729, 470,937
     - not kept, 471,780
     - 47,821, 471,786
   * - power (mW), IR drop VDD
     - 59.7, 1.26%
     - 59.6, not kept
     - 59.5, 1.26%

Signoff-320e's report replaced signoff-320d's in the same build folder;
figures of signoff-320d that were not printed from it before are marked not
kept.

The least setup slack at SS is from ``u_update_queue.head[1]`` to
``u_corrector.u_local_history.g_entry[57].value_q[1]``, the endpoint of the
signoff-320d path through ``net12582``. Hold at FF is least on
the handshake's status word into the request synchronizer's scan input
(+8.4 ps, both modes).

Every own check of ``make signoff`` passed: views, scan shift (8 of 8
chains, 0 resets seen active in 1,255 cycles), the reset-pulse case, the
four-state run, the clock, utilization and Vt reports, the record, the power
report and the model test.

.. image:: signoff_320e_routed.png
   :width: 600

The picture is the routed and filled block of signoff-320e.

make signoff's own exit status
------------------------------

``make signoff`` compared the last line of the sign-off log with the exact
text ``SIGNOFF PASS``, while sign-off prints the design's name and the check
counts after it. So the target exited 1 on every passing run: signoff-320c
(``make: *** [flow/backend.mk:166: signoff] Error 1`` after 100 minutes) and
signoff-320e, each with every line of ``build/signoff/verdicts.txt``
passing. The verdict now passes when its line starts with ``SIGNOFF PASS``
and a space (40c5767); the test was seen to fail on a FAIL, an OPEN, a
``SIGNOFF PASSED`` and an empty line, and to pass on signoff-320e's line.
