.. ----------------------------------------------------------------------------
.. 04_clock_tree.rst
.. Clock tree and global route of the frozen RTL
.. ----------------------------------------------------------------------------

=====================================
Run 04: Clock tree and global route
=====================================

This run built the clock tree and the global route on run 03's placed block
(RTL of commit afecf6b) with ``make cts grt NUM_CORES=8``. Timing is the
placement or global-route estimate at SS and FF with propagated clocks.

1. First tree
=============

The first tree took every SRAM clock pin off its net and hung each on the
nearest leaf of its branch. The curve SRAMs, which alone sit behind their
clock gate, then had no register leaf, so they went back on the gate's output
with the gate sized to ICGx4. That put them about 100 ps after the registers
at SS. Setup missed by 126 ps on 4 endpoints and hold by 134 ps at the SRAM
inputs, so the run was stopped before repair. The curve SRAMs now stay on
their gate through the tree, and the builder balances that branch like any
gated one.

The second tree showed a skew of 76 ps at SS. All of it came from the 26
registers on the free clock, which the latency balancer had brought in
through twelve BUFx16f delay buffers and two levels of long leaf wires. The
latest of them, ``s_axis_tready``, arrived 55 ps after the mean of all
registers, outside the window in which the port budgets hold. The stage now
takes the balancer's delay buffers off that branch one at a time, after the
metadata SRAM is connected, until the branch's latest register is within
20 ps of the mean.

2. Tree
=======

The third tree removed two delay buffers. The arrivals measured by
``clock_report.tcl`` with placement estimates are given below, late values,
in ps.

==============================  ===========  ===========
Figure                          SS           FF
==============================  ===========  ===========
register insertion delay        390 to 435   222 to 270
skew between registers          44.9         48.3
metadata SRAM against mean      +22.1        +33.9
curve SRAMs against mean        -3.7 to -1.7 +13.9 to +15.9
==============================  ===========  ===========

Repair after the tree resized 11 cells on 3 clock-gate enables (-121.6 ps
before) and inserted 2,776 hold buffers for 1,441 endpoints (-70.1 ps
before), most of them on scan hops between neighbouring flops and at the
metadata SRAM's write data. The result was +27.8 ps of setup and +9.1 ps of
hold after detailed placement.

3. Global route
===============

Global route found no overflow on any layer at 17.6% usage, which settles
the question of the SRAM channel mouths. Routed estimates cost 49 ps of
setup against the placement estimate. Repair at global route resized 9 cells
and inserted 37 hold buffers, as given below.

======================  ==========  ==========
Figure                  Before      After
======================  ==========  ==========
setup WNS, SS           -45.7 ps    +3.0 ps
setup TNS, SS           -195.4 ps   0.0 ps
failing endpoints       8           0
hold WNS                -0.9 ps     +3.6 ps
overflow                0           0
======================  ==========  ==========

The worst path is still the stage-5 difference of lane 1,
``u_lane_1/difference_5[21]``. Detailed routing started from this database.
