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
