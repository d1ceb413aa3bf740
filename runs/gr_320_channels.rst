Global route at BIAS_DEPTH 320: overflow over the inner west macros
===================================================================

Commit 6a41e98 plus the backend commit after it (the scripts with the
global-route fix), BIAS_DEPTH 320, 8 threads, from a clean build. Placement
repeated run place-320 exactly (8,410 um2, 60%). The clock tree stage then
gave:

::

    corner    setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
    slow           -7.5       -146.8                28.4          0.0
    fast          244.7          0.0                 5.4          0.0
    both                                   60                                0
    max slew 1, max capacitance 0 violations
    elapsed 12.7 min
    Design area 9996 um^2 71% utilization.

Global routing did not converge. After 50 rip-up rounds the router dropped
the trunk rule of one clock net and started again, once for each net:

::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_47_clk_core
    [INFO GRT-0102] Start extra iteration 1/50

The run was stopped after 40 minutes in that stage. A copy of the tree
database was routed with the trunk rules removed, five rounds and congestion
allowed, to see where the overflow lies:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              307267        167702           54.58%             3 /  0 / 753
    M4              348851        197358           56.57%             7 /  0 / 2978
    M6              277600        136946           49.33%             4 /  1 / 783
    Total          1992449        935463           46.95%            15 /  5 / 4895

Of 1,593 overflowing gcells, all but a few hundred lie over the inner west
macros (x 26.5 to 36 um) with a horizontal capacity of 6: the macros block
M1 to M4, M7 is vertical and M8 carries supply straps, so M6 is the only
horizontal layer there. The demand reached 10 or 11 a gcell. A count on the
tree database found 7,196 cells (942 um2) in the channels of the facing
pairs, and in the west channel they were corrector pipeline registers, the
update queue, a bias table and the record register, none of them tied to the
macro pins; every net from them to the core crosses the inner macro. The east
channels, which hold the loop predictor's own logic, routed.

A first fix covered the middle of each west channel with a placement blockage.
Global placement then diverged in the fetch fences (GPL-0305), since the
placer charged the blockage's 605 um2 to each fence region as fixed area
(``Fixed instances area: 609.911 um^2`` in a region of 190.572 um2). Rows
kept in strips along the pin edges would have had no M9 strap pair to feed
them (PDN-0179). The trial that followed cut all rows in the west channels.
Placement and the tree went through (setup -0.2 ps at SS, hold +18.3 ps SS and
+9.0 ps FF after the tree, 31 min), but the logic that had stood in the
channels crowded the core, and global routing overflowed more. A copy routed
with three rounds and the trunk rules removed gave:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              312543        190872           61.07%             7 /  0 / 6396
    M4              349625        246208           70.42%             6 /  0 / 6444
    M6              267672        170228           63.60%             5 /  1 / 3074
    Total          1973527       1143802           57.96%            20 / 12 / 16714

with the overflow now spread over the north-west of the core as well as over
the inner west macros. The rows went back into the channels.

Fix in use: over the macros the global router holds back none of M5 to M7
(``MACRO_ROUTING_ADJUSTMENT`` = 0, in ``flow/route_layers.tcl``), since no
cell pin lies under them and the stacks to the macro supply bars count as
obstructions by themselves. Over an inner west macro that raises the
horizontal capacity from 6 a gcell towards the 8.9 tracks of M6. The demand
there reached 10 or 11, so this alone may not clear it; the next fix binds
the counter extraction of each bank to its channel, so that 6 bits a bank
cross the inner macro instead of 60.
