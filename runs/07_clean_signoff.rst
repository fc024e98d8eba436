.. ----------------------------------------------------------------------------
.. 07_clean_signoff.rst
.. make signoff from a clean checkout
.. ----------------------------------------------------------------------------

===============================================
Run 07: make signoff from a clean checkout
===============================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit cac2680, with an empty build folder and the default settings
(``NUM_CORES=12``, ``ECO_REPAIR=1``). It rebuilt every result from the RTL
to GDS and then ran the own checks beside ``signoff run
signoff/taupo_dtm.toml`` in full. It started at 06:52 and the detailed route
ended at 08:51 (2026-12-21). For the first 70 minutes of the route a
``make ci`` in another clone shared the machine on three threads.

Against run 06 it carries three changes: the RTL change after the freeze
(commit 25f2e55, the divider step count), leaf buffers by place for the
free-running registers in the clock tree stage, and a hold margin of 16 ps
at global route in place of 10 ps (commit 357faa4). The ECO stage repairs by
default.

1. Synthesis and placement
==========================

Synthesis gave 83,196 standard cells and five SRAMs, 10,624.7 um2 of cells
(run 06: 82,981 cells and 10,602.4 um2). The change after the freeze takes
four flip-flops out, but ABC maps the rest slightly differently. At 56%
starting utilization the floorplan derived a core of 194.832 x 120.960 um,
one column of four sites (0.216 um) wider than the frozen outline of
194.616 x 120.960 um, because the floorplan still derives the width from
the synthesized area. The floorplan check passed. Placement and repair
ended at +63.2 ps of setup at SS and -2.2 ps of hold at FF (placement
estimate, ideal clocks).

2. Clock tree
=============

The tree builder again gave the 26 free-running registers and the metadata
SRAM two leaf nets across the die. Grouped by place, their sinks got five
leaf buffers:

=====================  ==========  =================  =======
Buffer                 Cell        Centre (um)        Sinks
=====================  ==========  =================  =======
clkleaf_0_core_clk     BUFx4       6.6, 94.6          2
clkleaf_1_core_clk     BUFx4       23.2, 10.7         2
clkleaf_2_core_clk     BUFx8       6.1, 110.3         17
clkleaf_3_core_clk     BUFx4       38.3, 114.8        2
clkleaf_4_core_clk     BUFx4       190.0, 81.8        4
=====================  ==========  =================  =======

clkleaf_3 serves the metadata SRAM and one stream register; the four
registers of clkleaf_4 (``m_axis_tvalid`` and the output skid control) sit
at the east port channel, and clkleaf_1 serves the reset synchronizer. The trim then took four of the
balancer's delay buffers off the free branch. After repair (2,869 hold
buffers at a 12 ps margin) the tree stage read +34.4 ps of setup and
+9.9 ps of hold, with register arrivals of 183.1 to 431.2 ps over both
corners.

3. Global and detailed route
============================

Global route used 17.22% of the resources with no overflow. Its repair
fixed 3 setup endpoints and inserted 689 hold buffers at the new margin of
16 ps (37 at 10 ps in run 04), and ended at +2.3 ps of setup and +6.7 ps of
hold in the global-route estimate.

The detailed router needed seven iterations and 50 minutes on twelve
threads, with a peak of 27.3 GB. The violations after each iteration were
22,346, 2,696, 1,886, 42, 2, 2 and 0. The wire length is 344,168 um (M2
114,901, M3 128,312, M4 71,105, M5 8,136, M6 21,631, M7 80) with 835,425
vias.

4. ECO
======

From the SPEF extracted in a child session and read at each corner, the
routed block read +38.0 ps of setup at SS and +5.0 ps of hold at FF with
``constraints/flow.sdc``. With no setup miss and hold above 1 ps, the ECO
stage changed no cell and the block passed on without a second route.
