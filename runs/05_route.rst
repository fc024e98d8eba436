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

The block has 835,500 vias. Timed with the SPEF of the platform's
extraction rules read at each corner and ``constraints/flow.sdc``
(``scan_en`` free), the routed block keeps most of its global-route slack.

===================  ===========
Figure               Value
===================  ===========
setup WNS, SS        +26.5 ps
setup TNS, SS        0.0 ps
hold WNS             -0.9 ps
===================  ===========

The first reading of this block extracted the parasitics inside a session
with both corners loaded. That left the wire loads off the slow corner
(1.6 fF on a net that the SPEF gives 10.2 fF), showed +126.9 ps of setup
and -33.7 ps of hold, and misled the ECO and the first leakage recovery
below. Extraction now runs in a child session that writes a SPEF, which is
read for each corner. This also keeps the router's patches in the database,
which an extraction in the same session drops before the final views are
written.

2. ECO
======

Both ECO attempts were made on the first, wrong reading, with 1,164 hold
endpoints at up to -33.7 ps. The first inserted 878 hold buffers and left
-11.5 ps on scan hops (RSZ-0064), and its incremental global route stopped
with GRT-0116 although the block had routed with no overflow, which is the
router's known over-count of the resources under detailed-routed wires. The
second ran hold repair in passes while the worst slack improved (+6.0 ps
with 968 buffers) and let the incremental global route end congested. Its
detailed route then reported 791,008 violations within the first half of
its first iteration. On this router version the detailed router routes every
net that has a guide again while the old wires stay in place, so such an ECO
amounts to a second full detailed route of about 90 minutes. The run was
stopped.

With the corrected reading the routed block misses hold by 0.9 ps, so the
ECO stage now passes the block through unless ``ECO_REPAIR=1`` is given, and
the misses that sign-off finds stand in ``signoff/pending``. A working ECO
needs every signal wire removed after the repair and a full detailed route.

These steps were then run as a separate script in a scratch build on this routed block,
with 12 threads, after the sign-off of run 06. Hold repair against the SPEF
found 217 endpoints under its 6 ps margin and inserted 36 buffers. With every
signal wire removed, a fresh global route had no overflow (17.8% usage), and
the detailed route converged to 0 violations in 55 minutes with a peak of
29 GB. The result read +46.4 ps of setup at SS and +1.6 ps of hold at FF in
``func`` mode before leakage recovery. The ECO stage's repair branch now
follows these steps, but it has not run as a stage, and no sign-off run has
read its result.

An earlier attempt at the same ECO ran beside a second detailed route from
a clean checkout on the same machine, and the two together exhausted its
48 GB, so the kernel stopped the ECO. Only one detailed route can run at a
time on this machine.
