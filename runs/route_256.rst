Detailed route trial at BIAS_DEPTH 256
======================================

After the global-route fix (the router now fails only on overflow left after
its last layer assignment, and repair is routed incrementally), the database
of run cts-256 was routed globally and in detail with the scripts of the
working tree that became the backend commit after 6a41e98. The stage reports
of that run were read while it lay on the build disk, which was later
emptied; the figures below are the ones written down from
``reports/5_2_detail_route.rpt`` then.

::

    corner    setup WNS    hold WNS    hold TNS
    slow         +142.3       -10.0       -13.8
    fast         +346         -14.8      -132.6
    24 hold endpoints failing, 0 slew and 0 capacitance violations
    detailed route 58.5 min at 8 threads
    Design area 9195 um^2 70% utilization.

Setup gained about 160 ps from the tree stage once the wires were extracted
(the flow's estimate had been pessimistic). Hold, repaired to +35.3 ps (SS)
and +7.2 ps (FF) on estimated parasitics, fell below zero with extracted
ones at 24 endpoints. The router's DRC report of this run was not read
before the disk was emptied.

Next fix: a scripted ECO stage on the routed database (``flow/eco.tcl``)
repairs hold on the block's own extraction, with a 15 ps margin, and routes
only the nets that it touches.
