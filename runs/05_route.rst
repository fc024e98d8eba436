.. ----------------------------------------------------------------------------
.. 05_route.rst
.. Detailed route, ECO, leakage recovery and GDS
.. ----------------------------------------------------------------------------

=================================================
Run 05: Detailed route, ECO, recovery and GDS
=================================================

This run took run 04's global route through detailed routing, the ECO stage,
leakage recovery, fill and GDS with ``make route eco final NUM_CORES=8``, on
the frozen RTL (commit afecf6b) and the flow scripts of the commit named in
the README.

1. Detailed route
=================

The router needed seven iterations and 89 minutes on eight threads, with a
peak of 25.6 GB. Most of the first iteration's faults were end-of-line
keep-outs on M2, where the cell pins crowd. The violations after each
iteration were 22,420, 2,679, 1,916, 28, 6, 6 and 0. The wire length by
layer is given below.

=======  ==============
Layer    Length (um)
=======  ==============
M2       117,008
M3       127,850
M4       74,469
M5       9,384
M6       21,825
M7       89
total    350,626
=======  ==============

The block has 835,500 vias. Timed with the platform's extraction rules and
``constraints/flow.sdc`` (``scan_en`` free), setup gained about 124 ps over
the global-route estimate, and hold was lost at 1,164 endpoints.

===================  ===========  ===========
Figure               SS           FF
===================  ===========  ===========
setup WNS            +126.9 ps    +335.0 ps
setup TNS            0.0 ps       0.0 ps
hold WNS             -33.7 ps     -29.3 ps
===================  ===========  ===========

The hold misses lie on the scan hops between neighbouring flops and on short
paths in the stream control, where the routed clock arrives later at the
capturing flop than the M5 wire model of the tree predicted.

2. ECO
======

The first ECO inserted 878 hold buffers and left -11.5 ps on scan hops
(RSZ-0064). Its incremental global route then stopped with GRT-0116
although the block had routed with no overflow, which is the router's known
over-count of the resources under detailed-routed wires. The stage now runs
hold repair in passes while the worst slack improves and lets the
incremental global route end congested, so that the detailed router settles
it. The second pass brought hold to +6.0 ps with 968 buffers in all, and
1,759 nets were routed again.
