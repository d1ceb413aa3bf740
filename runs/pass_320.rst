First full pass at BIAS_DEPTH 320
=================================

RTL at 2ef398c (frozen), flow scripts at 099af03, BIAS_DEPTH 320, 8 threads,
``make gds`` from a clean build. The scan chains are grouped by clock net
within 10 um tiles, clock nets route on M4 to M7, and global routing may go
on with overflow (it left none).

Placement
---------

Synthesis 39,768 cells (7,502 um2 with the macros); the core 150.228 x 93.960
um at 54.0%, as in run place-320. Global placement 235 s. The chains:

::

    [INFO DFT-0015] Chains span 27432 um from flop to flop, and change clock net at 3257 links.
    [INFO DFT-0018] Stitched 8 chains of 9523 flops; 8 scan outputs taken off their ties.

Clock tree
----------

::

    [INFO FLW-0021] clk_core registers: 9470, mean arrival 325.5 ps, spread 61.5 ps. SRAM target 285.5 ps.
    [INFO RSZ-0032] Inserted 2279 hold buffers.
    [INFO RSZ-0032] Inserted 52 hold buffers.

    corner    setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    slow           -2.0         -3.8                21.3          0.0
    fast          265.8          0.0                 6.5          0.0
    both                                    3                                0
    max slew 0, max capacitance 0 violations
    elapsed 7.8 min
    Design area 9744 um^2 69% utilization.

The SRAM clock pins hang 33 to 45 ps ahead of the register mean, on the
branches that the tree script chose. With the chains in plain serpentine
order (run gr-320-channels) the tree stage had inserted 4,871 hold buffers,
4,218 of them before scan inputs; grouped over the whole die, 683, but the
chains then spanned 57,700 um and 2,137 nets broke the slew limit after
global routing.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              307339        173342           56.40%             0 /  0 /  0
    M3              443977        243691           54.89%             0 /  0 /  0
    M4              348851        189897           54.43%             0 /  0 /  0
    M5              353763        118115           33.39%             0 /  0 /  0
    M6              277600        124667           44.91%             0 /  0 /  0
    M7              260991         29498           11.30%             0 /  0 /  0
    Total          1992521        879210           44.13%             0 /  0 /  0

    corner    setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    slow         -231.3      -5228.3                10.6          0.0
    fast          215.9          0.0               -25.8       -239.7
    both                                  313                               21
    max slew 345, max capacitance 0 violations
    elapsed 9.9 min
    Design area 9790 um^2 69% utilization.

No overflow. The flow's warning FLW-0032 ("Global routing left overflow")
fired all the same, because the router's congestion report listed gcells of
its two-dimensional stage; the layer table above is the judgement.

On global-route parasitics setup fell from -2.0 to -231 ps. The worst paths
are bias table reads (``p_bias1_offset_q`` to ``h_bias1_value_q``): the
320-entry flop tables are read through an OR tree whose single-fanout nets
carry 11 to 23 fF, wires of roughly 60 to 100 um across the spread table.

Detailed route
--------------

Routed on M2 to M7 in 50.9 minutes at 8 threads. The router's markers fell
from 36,350 after the first pass to 0; the antenna check (the kit's LEF has
no antenna rules) found nothing.

::

    [INFO FLW-0041] 5_2_detail_route: 0 router violations.
    [INFO FLW-0042] 5_2_detail_route: 0 nets with antenna violations.

    corner    setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    slow         -371.6     -51470.5                 0.4          0.0
    fast          213.4          0.0               -34.5       -382.6
    both                                 1659                               33
    max slew 1028, max capacitance 0 violations

With extracted parasitics setup is 371.6 ps short at SS and 1,028 nets break
the slew limit. The worst paths are the bias table reads of the global-route
stage. The placement estimate (-2.0 ps after the tree) was far from the
extracted figure, so the judgement must move to global route with repair
there, or the bias tables must be read in a compact block.

.. image:: pass_320_routed.png
   :width: 600

The picture is the routed and filled block (upper metals, cells and macros).

ECO
---

The first ECO run on the routed block repaired on its own extraction: setup
from -296.9 to -0.4 ps by the resizer's own count (304 cells resized, 8
cloned), hold from -34.5 to +15.0 ps (582 hold buffers), and 239 buffers for
353 slew violations; 829 new cells, 305 moved or resized, 2,605 nets to route
again. The incremental global route left 2,567 overflowing gcells, and the
detailed router stopped on a pin that it could no longer reach:

::

    [ERROR DRT-1231] Pin u_corrector.u_bias0.g_entry\[304\].value_q\[3\]$_DFF_P_/SE does not have access point

The ECO now takes such a net's wires off and routes again, up to six times.

Whole sign-off run
------------------

The ECO's route did not finish in time for this record, so the routed block
without the ECO was carried through fill, the final views and the GDS in a
folder of its own (``build/noeco``: the detailed-route database copied as the
ECO's output), and the sign-off command ran on every check against it:
``signoff run signoff/rambutan_scl.toml -D backend=build/noeco``. This is not
the ``make signoff`` run, which goes through the ECO.

::

    SIGNOFF FAIL rambutan_scl (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, placement, size, structure, grid, crossings, design, lvs
(metal traced to pins; the kit has no LVS deck), equiv, parasitics, corners,
macros, bench, routing, coverage, rtl, power (58.9 mW), gatesim, exceptions,
constrained, sdc, mutants, goals. Failed, each now a row of
``signoff/pending``:

::

    fail setup/func/SS: -0.37155 ns, p_bias1_offset_q[11] to h_bias1_value_q[5]; 1659 of 20896 endpoints miss
    fail output_setup/func/SS: -0.005461 ns, u_core_reset.stage2 to update_valid
    fail hold/func/TT: -0.02095 ns; hold/func/FF: -0.034497 ns, bias0 entry to record_q[36]/SI
    fail setup/shift/SS: -0.1714 ns, rst_core_n to u_bias1.g_entry[218].value_q[1]/D
    fail output_setup/shift/SS: -3.6001 ns, rst_core_n to fetch_out_valid
    fail hold/shift/SS: -0.16542 ns, u_cdc_handshake.word_sc_enable to sc_enable
    fail slew/func/SS: 1028 pins over; worst fetch_out_line[109]/D 0.6525 ns (at most 0.32)
    fail port_buffers: scan_in[0], scan_in[1] meet logic with no buffer
    fail slew/func/TT (clocks): 152.39 ps (at most 60), 30 of 9530 clock pins
    fail drop/VDD: 3.6063 % (at most 2), 25.2 mV at loop way 3; drop/VSS: 2.6251 %
    fail rule/M8.S.5: 2 markers at (11.65, 8.86) and (11.65, 4.54)
    error record: runs/signoff.csv has no row

The project's own checks on the same final database: scan shift through all
eight chains of the final netlist PASS (65 bits a chain, none wrong or
unknown); four-state PASS (1,618 samples, no control output unknown); Vt mix
PASS (RVT 86.2%, LVT 12.9%, SLVT 0.9%, fill, tap and decap aside);
utilization FAIL (69.4% against the 68% that the flow's check allows; the
plan allows 70%). Clock arrivals at SS from the extracted parasitics:

::

    group                      pins      min     mean      max     skew   off mean
    input port registers        523    313.5    317.4    399.5     86.0       82.1
    output port registers       448    301.2    330.3    400.0     98.9       69.7
    scan port registers          15    319.6    348.4    367.9     48.3       28.8
    SRAM clock pins              20    285.8    298.1    307.3     21.5       12.2
    all clk_core registers     9480    285.8    346.6    446.9    161.1      100.3
    SRAM clock pins lead the registers by 48.6 ps on average.

Diagnosis and next fixes, in order: judge timing at global route, where it
read -231 ps, not at the tree (-2 ps); read the bias tables in a compact
placed block or in two stages; finish the ECO route (it stopped three times
on pins without access next to new hold buffers beside bias table flops);
buffer the test-mode reset bypass and the scan inputs; widen the M9 feed to
the east loop ways; move the M8 straps off the west macro edge.
