Sign-off run at BIAS_DEPTH 320
==============================

RTL at 2ef398c (frozen), BIAS_DEPTH 320, 14 threads. Run signoff-320c is
the closing run: one ``make signoff SIGNOFF_ARGS=--record THREADS=14`` from
an empty build folder in a clean clone at 954da6e. It ended **SIGNOFF PASS**
(28 checks passed, 6 not applicable) with every own check passing, in 100
minutes (75 to GDS, 9 of sign-off, 16 of own checks). The target itself
exited 1, since it compared the verdict line with the exact text
``SIGNOFF PASS`` (mended at 40c5767; see "Repeatable build and views at
BIAS_DEPTH 320"). Its figures are the block's below. Two builds came before it:

- signoff-320, at 7e45c23: every check of the sign-off command passed. Its
  verdict was SIGNOFF FAIL only on the rows of run close-320 left in
  ``signoff/pending``, which sign-off reports as "nothing fails under the
  pending row". The rows were removed (f15f44e).
- signoff-320b, in a clean clone at a633106: the threshold swap took hold at
  SS to -10.7 ps by swapping buffers of the ungated clock tree. The swap and
  the ECO were mended (5b48d8e, 954da6e), and ``make signoff`` in the same
  folder reran the stages from the func ECO on, as the stamps found. It
  ended SIGNOFF PASS too (setup +6.1 ps, hold +9.2 ps at FF).

What changed, and why
---------------------

- Stages rebuild by the content of their inputs (``flow/stamps.py``). The
  close-320 databases had been re-dated by hand so that make would not rerun
  them. Now a stage runs when the hash of its scripts, the files they
  source, the settings they read, the files those name and the build files
  it reads differs from the stamp it left, and a stage after one that ran
  again is kept when that one wrote the same bytes. The floorplan's fence
  members are sorted by name, since their order followed object handles and
  the floorplan database differed from run to run.
- Clock gates of more than 16 flops spanning over 50 um are copied by
  location before the tree (27 gates, 143 copies). The record gate's tree
  had a 213 um trunk net that the router took three times its length around
  the fetch band, and its registers came 60 ps late at the outputs.
- Tree buffers of the root size (2,863 BUFx16f, 0.32 um2 each) are set,
  smallest trees first, to the smallest tree buffer that keeps their
  registers and their siblings within 5 ps of the tree builder's balance:
  2,525 of them. The tree's buffers took 788 um2 after the tree stage,
  against 972 in run expE and 1,067 in close-320.
- Wide leaf nets are cut at their largest gaps, and the tree builder's dummy
  loads no longer stop a net from being split. The median cut of close-320
  left two flops 76 um apart on one buffer (clock slew 118.7 ps).
- The ungated tree's delay buffers are judged on the ungated port registers
  against the port registers' mean, which sign-off's port skew takes. After
  global routing in run expE those registers stood 45 ps behind that mean,
  and every gated port group was within 26 ps of it.
- Gates whose port registers arrive early as a group get one tree buffer on
  their output (7 gates, 11 to 21 ps early).
- On the extraction the func ECO moves any port register more than 35 ps
  from the port mean to a leaf net of its own clock domain
  (``flow/port_clocks.tcl``). None was that far off in this run.
- The shift-mode hold stage times with ``scan_en`` free, and its margin
  equals the func one (10 ps). At 15 ps it added 632 hold buffers on scan
  inputs that func mode had already mended to 10 ps (run expE).
- Slew and capacitance are repaired with a 20% margin before each route.
- The func ECO repairs and routes globally only, and the shift ECO routes the
  block once for both modes, which saves one 30-minute detailed route. The
  ECO hold margin is 10 ps, for the 5 ps at FF that the core's top needs.
- ``scan_in`` port buffers are placed at their pins.
- The threshold swap leaves clock-net cells alone, swaps a hold cell only
  while hold stays at 5 ps or where it stood, and undoes a round that takes
  hold below that. In signoff-320b its 33 swaps, the ungated tree's buffers
  among them, took hold at SS from +22.2 to -10.7 ps on a scan link.
- The ECO and the swap read the SDC again on the extraction. The port
  budgets count from the registers' mean clock arrival as the SDC finds it,
  and read before the extraction they stood 15 to 19 ps early: the flow read
  +26.5 ps where sign-off read +7.9 ps on a port path in signoff-320.

Causes on the close-320 block
-----------------------------

Clock nets, estimate at the tree stage against the extraction, net by net:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - C extracted / estimated, median and total
     - R, median and total
     - routed / Steiner length, median and 99th percentile
   * - driving buffers or clock gates (clock RC)
     - 2,043
     - 1.09, 1.25
     - 1.02, 1.17
     - 1.01, 2.86
   * - with register or SRAM clock pins (signal RC)
     - 2,058
     - 0.78, 0.79
     - 1.19, 1.13
     - 1.02, 1.45

Per micron the estimate matched within 9% on nets that were not detoured,
and scaling the clock and signal RC by the totals moved the mean arrival by
24 ps and the spread by 1 ps. About 80 nets routed over 1.5 times their
Steiner length carried most of the gap between the tree stage's 67 ps and
the extraction's 142 ps (125 ps with only those nets extracted), so the RC
settings stay, and the fixes keep the port registers off long trunk nets.

The 5 slew misses at SS sat on ``net8247``, whose buffer ``place8248`` stood
at x = 108 um with eight of its nine loads at x = 44 to 54 um, and the 14 at
FF on ``net7290``, one of six branches of a bias table's write data, 56 flop
inputs over 36 x 14 um. Both were repaired before the ECO's whole route,
which then loaded them more. The repair before each route now keeps 20% of
slew and capacitance in hand.

Trials at the tree and at global route
--------------------------------------

Each trial ran the tree stage on the same placed database (placement of the
current scripts). Area is after the tree, before hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - exp1
     - gates of up to 16 flops copied at 25 um, legalization free
     - 502 copies, 10,315 um2 (73%); setup -578.7 ps after the first
       legalization; stopped
   * - expA, expB
     - root buffer BUFx4 (small gates copied, or large only)
     - spread 120.5 and 120.3 ps, setup -186.8 and -134.3 ps; 9,407 and
       9,097 um2
   * - expC
     - BUFx16f root, gated roots downsized, tree legalized before repair
     - spread 73.8 ps, 9,644 um2; 273 tree cells found no place among the
       held cells, hold went from -44.8 to -112.5 ps; stopped
   * - expD
     - every gate spanning over 25 um copied (645 copies)
     - 10,282 um2 (73%); stopped
   * - expE
     - expC with the repair order of close-320
     - 9,849 um2 at the end of the tree stage (69.8%), 9,965 um2 after global
       route; port registers 57.0 ps off their mean on the global-route
       estimate, the ungated ones +45.1 ps
   * - expG, expH
     - ``-tree_buf`` BUFx12f and BUFx8
     - no change in area (9,644 and 9,643 um2)
   * - expF
     - all root-size tree buffers swapped together, then checked
     - 1,198 of 1,265 went back; dropped for the one-by-one order
   * - expI
     - one by one, tolerance 3 ps
     - 594 of 2,863 smaller, 9,891 um2 at the end of the tree stage

A pure global route of the close-320 tree stage left 107 clock nets more
than 1.5 times their half perimeter plus 3 um long in their guides. With
clock nets on M2 to M7 instead of M4 to M7 the count was the same, so the
detours come from the router's congestion passes, not from the layer
range. The copies and the ungated fix keep the port registers off the
detoured nets instead.

Stages
------

::

    [INFO FLW-0027] Copied 27 clock gates whose flops span more than 50 um: 143 copies.
    [INFO FLW-0029] Tree buffers: 2525 of 2863 BUFx16f_ASAP7_75t_L set to a smaller tree buffer.
    [INFO FLW-0026] Split 127 leaf clock nets wider than 30 um.
    [INFO FLW-0021] clk_core registers: 9470, mean arrival 339.7 ps, spread 59.9 ps. SRAM target 299.7 ps.

.. list-table::
   :header-rows: 1

   * - stage (signoff-320c)
     - minutes
     - setup WNS (ps)
     - hold WNS SS / FF (ps)
     - area (um2)
   * - tree
     - 12.2
     - -1.1
     - 35.3 / 7.9
     - 9,668 (68.5%)
   * - shift hold, 54 hold cells
     - 0.9
     - -17.6
     - 34.9 / 10.0 (shift)
     - 9,674
   * - global route, 0 overflow
     - 8.4
     - +9.1 (estimate)
     - 22.1 / -7.7
     - 9,723
   * - detailed route, 0 markers
     - 20.1
     - +10.2 (extraction)
     - 22.6 / 0.0
     - 9,723
   * - func ECO, 98 cells
     - 2.1
     - +10.2
     - 25.4 / 10.0
     - 9,733
   * - shift ECO and route, 0 markers
     - 19.7
     - +89.1 (shift)
     - 25.1 / 8.0
     - 9,733
   * - threshold swap, no swap needed
     - 1.3
     - +7.9
     - 25.1 / 8.0
     - 9,733

The three builds gave the same tree and shift-hold figures, and global route
differed from there (signoff-320 read -196.8 ps before its repair, signoff-320b
-80.1 ps): the databases are not byte-identical from the tree stage on at 14
threads, though the tree and shift-hold reports are.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - close-320
     - signoff-320
     - signoff-320b
     - signoff-320c
   * - verdict
     - OPEN (clocks, electrical pending)
     - FAIL on stale pending rows only
     - PASS, 28 checks
     - PASS, 28 checks
   * - setup at SS, func / shift
     - +36.5 / +50.5 ps
     - +7.9 / +80.8 ps
     - +6.1 / +117.2 ps
     - +7.9 / +89.1 ps
   * - hold at FF, SS, TT (both modes)
     - +3.3, +29.5, +18.7 ps
     - +7.9, +15.2, +14.5 ps
     - +9.2, +23.5, +19.3 ps
     - +8.0, +25.1, +20.9 ps
   * - clock-pin slew at TT
     - 118.7 ps
     - 27.0 ps
     - 43.5 ps
     - 27.4 ps
   * - port register skew, SS / TT / FF
     - 60.9 / 58.2 / 58.6 ps
     - 29.1 / 33.4 / 35.1 ps
     - 30.7 / 34.9 / 36.3 ps
     - 25.1 / 29.3 / 30.7 ps
   * - slew, worst (at FF)
     - 325.6 ps at SS
     - 319.4 ps
     - 319.0 ps (limit 320)
     - 300.2 ps (limit 320)
   * - IR drop
     - 1.26%
     - 1.26%
     - 1.26%
     - 1.26%
   * - power, typical
     - 59.8 mW
     - 59.7 mW
     - 59.9 mW
     - 59.8 mW
   * - utilization (own check)
     - 71.1%
     - 69.2%
     - 69.0%
     - 69.0%
   * - cells after routing
     - 48,034
     - 48,006
     - 47,777
     - 47,729
   * - Vt mix, RVT / LVT / SLVT (own check)
     - 82.8 / 15.0 / 2.1%
     - 82.6 / 15.4 / 2.0%
     - 82.8 / 15.4 / 1.8%
     - 82.9 / 15.5 / 1.6%

In signoff-320c drc, lvs, equiv, gatesim, routing, crossings, ir and every
slack item passed, and so did the project's own checks: scan shift through
all eight chains with both resets asserted inactive, its reset-pulse fault
case, four-state, the clock, utilization and Vt reports, the timing record,
the views and the model test. Setup at SS stands at 7.9 ps and hold at FF at
8.0 ps. signoff-320b passed the same checks.

In signoff-320 the views had failed, because their pin check read a section
of the integration notes that had been renamed, and the model test then had
no models. After the fix (307b97e) both passed on that database.

Clock arrivals
--------------

Late rising arrivals at clk_core pins on sign-off's extraction, in ps
(``make record``). "Off mean" is the largest distance from the group's
mean. Sign-off's own port skew figures are the ones in the table above.

.. list-table::
   :header-rows: 1

   * - corner
     - group
     - close-320 spread, off mean
     - signoff-320c spread, off mean
   * - SS
     - data port registers (970)
     - 106.1, 71.5
     - 41.0, 26.0
   * - SS
     - all registers (9,480)
     - 142.0, 79.3
     - 102.4, 55.5
   * - SS
     - SRAM lead on the register mean
     - 39.7
     - 41.2
   * - TT
     - data port registers
     - 99.9, 67.6
     - 41.6, 30.8
   * - TT
     - all registers
     - 121.8, 68.8
     - 88.0, 55.2
   * - FF
     - data port registers
     - 96.4, 65.4
     - 42.4, 32.4
   * - FF
     - all registers
     - 110.1, 62.3
     - 83.3, 57.1

Hold cells
----------

By the endpoints that each feeds (FF, func mode), and by the stage that
added it:

.. list-table::
   :header-rows: 1

   * - stage
     - close-320: scan, SRAM, crossing, functional
     - signoff-320c: scan, SRAM, crossing, functional
   * - tree
     - 1,549, 2, 0, 526 (2,077)
     - 1,471, 6, 0, 532 (2,009)
   * - shift hold
     - 166, 1, 5, 4 (176)
     - 15, 0, 10, 29 (54)
   * - global route and ECOs
     - 319, 110, 6, 199 (634)
     - 210, 6, 0, 16 (232)
   * - total
     - 2,887
     - 2,295

Most hold cells sit on scan links between registers of different clock
gates, which differ by up to 30 ps.

Worst paths
-----------

Setup at SS in func mode, one path per endpoint (signoff-320c). Cell delay
includes the launch register's clock-to-output, depth counts the cells after
it, and for a port the launch column is the budget's reference plus the
input delay::

        check    launch   capture  depth     cell     wire clk lnch clk capt     skew  arrival required    slack
      1 setup    clk_core clk_core     9    894.5    105.1    329.8    272.5    -57.2   1329.4   1337.3      7.9
          from u_corrector.p_bias0_offset_q[12]$_DFF_P_/QN
          to   u_corrector.h_bias0_value_q[1]$_DFF_P_/D
      2 setup    clk_core clk_core     9    901.0    101.8    328.0    284.0    -44.0   1330.9   1345.4     14.5
          from u_corrector.p_bias1_offset_q[5]$_DFF_P_/QN
          to   u_corrector.h_bias1_value_q[5]$_DFF_P_/D
      3 setup    clk_core clk_core    10    828.9    152.9    329.7    272.5    -57.2   1311.5   1333.6     22.1
          from u_corrector.p_bias0_offset_q[0]$_DFF_P_/QN
          to   u_corrector.h_bias0_value_q[0]$_DFF_P_/D
      4 setup    clk_core clk_core    11    878.3    118.0    328.4    284.0    -44.4   1324.8   1348.2     23.4
          from u_corrector.p_bias1_offset_q[10]$_DFF_P_/QN
          to   u_corrector.h_bias1_value_q[4]$_DFF_P_/D
      5 setup    clk_core clk_core     9    912.0     72.0    326.7    272.6    -54.1   1310.8   1337.0     26.2
          from u_corrector.p_bias0_offset_q[14]$_DFF_P_/QN
          to   u_corrector.h_bias0_value_q[2]$_DFF_P_/D
      6 setup    clk_core clk_core     4    236.8     33.4    899.2    186.9   -712.3   1169.4   1204.4     35.0
          from retire1_valid
          to   u_retire_input.u_slot1_gate.u_icg_copy3/ENA
      7 setup    clk_core clk_core    22    747.6    146.3    370.3    270.2   -100.2   1264.2   1309.0     44.8
          from u_update_queue.head[1]$_SDFF_PN0_/QN
          to   u_corrector.u_local_history.g_entry[51].value_q[12]$_DFF_P_/D
      8 setup    clk_core clk_core    22    731.3    150.7    370.3    271.2    -99.2   1252.3   1298.3     46.0
          from u_update_queue.head[1]$_SDFF_PN0_/QN
          to   u_corrector.u_local_history.g_entry[57].value_q[5]$_DFF_P_/D
      9 setup    clk_core clk_core    23    755.3    134.0    370.3    269.2   -101.1   1259.7   1305.9     46.3
          from u_update_queue.head[1]$_SDFF_PN0_/QN
          to   u_corrector.u_local_history.g_entry[51].value_q[5]$_DFF_P_/D
     10 setup    clk_core clk_core    22    752.4    138.5    370.3    270.4   -100.0   1261.2   1308.6     47.4
          from u_update_queue.head[1]$_SDFF_PN0_/QN
          to   u_corrector.u_local_history.g_entry[31].value_q[11]$_DFF_P_/D

Hold at FF in func mode. Shift mode gives the same ten paths and slacks::

        check    launch   capture  depth     cell     wire clk lnch clk capt     skew  arrival required    slack
      1 hold     clk_core clk_core     1     78.3      5.5    160.3    183.0     22.8    244.0    236.1      8.0
          from u_loop_predictor.u_update.d_entry[22]$_DFFE_PP_/QN
          to   u_loop_predictor.g_way[2].u_way.u_macro/wdata_in[22]
      2 hold     clk_core clk_core     0     43.1      0.7    166.3    195.7     29.4    210.1    202.0      8.1
          from u_update_queue.g_entry[5].value[112]$_DFF_P_/QN
          to   u_update_queue.g_entry[5].value[106]$_DFF_P_/SI
      3 hold     clk_core clk_core     0     35.5      0.1    173.3    192.1     18.8    208.9    199.8      9.1
          from u_corrector.u_bias1.g_entry[319].value_q[3]$_DFF_P_/QN
          to   u_corrector.u_bias1.g_entry[288].value_q[1]$_DFF_P_/SI
      4 hold     clk_core clk_core     0     36.2      0.2    170.6    190.5     19.9    206.9    197.8      9.2
          from u_corrector.u_bias1.g_entry[260].value_q[0]$_DFF_P_/QN
          to   u_corrector.u_bias1.g_entry[295].value_q[3]$_DFF_P_/SI
      5 hold     clk_core clk_core     1     61.2      1.1    164.1    173.3      9.2    226.4    217.3      9.2
          from u_corrector.d_counter_q[6]$_DFF_P_/QN
          to   u_corrector.g_bank[1].u_sram.u_macro/wdata_in[54]
      6 hold     clk_core clk_core     0     37.6      0.3    170.9    200.2     29.3    208.8    199.7      9.2
          from u_corrector.u_threshold_table.g_entry[3].threshold_q[3]$_DFF_P_/QN
          to   u_corrector.u_bias1.g_entry[9].value_q[3]$_DFF_P_/SI
      7 hold     clk_core clk_core     2     82.3      3.0    160.0    183.0     23.0    245.3    236.1      9.3
          from u_loop_predictor.u_update.d_entry[24]$_DFFE_PP_/QN
          to   u_loop_predictor.g_way[2].u_way.u_macro/wdata_in[24]
      8 hold     clk_core clk_core     0     44.4      0.7    171.0    200.8     29.8    216.1    206.6      9.4
          from u_update_queue.g_entry[0].value[113]$_DFF_P_/QN
          to   u_update_queue.g_entry[0].value[100]$_DFF_P_/SI
      9 hold     clk_core clk_core     0     38.8      0.4    170.6    199.8     29.1    209.9    200.4      9.5
          from u_corrector.u_bias1.g_entry[102].value_q[2]$_DFF_P_/QN
          to   u_corrector.u_bias1.g_entry[103].value_q[3]$_DFF_P_/SI
     10 hold     clk_core clk_core     0     39.0      0.4    167.4    199.3     31.9    206.8    197.2      9.6
          from u_update_queue.g_entry[15].value[101]$_DFF_P_/QN
          to   u_corrector.u_local_history.g_entry[54].value_q[9]$_DFF_P_/SI

Exceptions
----------

Each exception with the timed endpoints that it covers. Their reasons are
the SDC's comments above them, printed beside each in the record's report.

.. list-table::
   :header-rows: 1

   * - exception
     - func
     - shift
     - reason
   * - ``set_max_delay 1111`` from both resets
     - 6
     - 7,103
     - asynchronous assertion, release resynchronized, bounded by one period
   * - ``set_false_path -hold`` from both resets
     - 6
     - 7,103
     - no hold relation at the synchronizers; in shift every scan flop loads
       SI, and the scan shift bench asserts that both resets stay inactive
   * - ``set_false_path`` from the resets to the outputs
     - n/a
     - 5
     - only ``scan_out`` is compared in shift
   * - ``set_max_delay 1111`` clk_core to pclk, pclk to clk_core
     - 42, 7
     - n/a
     - asynchronous clocks, every path ends on a synchronizer or a held word
   * - ``set_false_path -hold`` clk_core to pclk, pclk to clk_core
     - 42, 7
     - n/a
     - the same crossings
   * - timed endpoints under an exception
     - 55 of 21,531
     - 7,108 of 31,966
     -

Sign-off counts 14,331 excepted of 43,060 timed endpoints over both modes.

Rebuilds by content
-------------------

On the folder of signoff-320, after its run, a comment added to
``flow/vt_swap.tcl``::

    stamps: 5_3_vt_swap is out of date (changed: flow/vt_swap.tcl)
    stamps: 5_4_fill waits on 5_3_vt_swap
    ...
    stamps: 5_3_vt_swap runs (changed: flow/vt_swap.tcl)
    stamps: 5_4_fill kept, its inputs are unchanged
    stamps: 6_final kept, its inputs are unchanged
    stamps: 6_gds kept, its inputs are unchanged

The swap ran again in 73 s and wrote the same database. A comment added to
``flow/rambutan_scl.sdc`` makes ``make -n gds`` list every stage from
``2_1_floorplan``, the first that reads the SDC, and not synthesis. In the
folder of signoff-320b, after the fixes of the swap and the ECO::

    stamps: 5_3_eco is out of date (changed: flow/eco.tcl)
    stamps: 5_3_eco_shift is out of date (changed: flow/eco.tcl)
    stamps: 5_3_vt_swap is out of date (changed: flow/vt_swap.tcl)
    stamps: 5_4_fill waits on 5_3_vt_swap
    stamps: 6_final waits on 5_4_fill
    stamps: 6_gds waits on 6_final

Two builds from identical placed databases (both ``3_4_repair_timing.odb``
byte-identical) gave different global routes at 14 threads, so a rebuild
repeats a stage's inputs but not always its result.

.. image:: signoff_320_routed.png
   :width: 600

The picture is the routed and filled block of signoff-320c.

What is left
------------

- Setup at SS has 7.9 ps and hold at FF 8.0 ps. The shift ECO's whole route
  moved func setup by up to 40 ps in signoff-320b, which the swap mended.
- The global router still detours about a hundred clock nets.
- Two builds from the same placed database differ from global route on.
