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
ended at 08:51 (2026-12-21); the verdict came at 09:24. For the first 50
minutes of the route a ``make ci`` in another clone shared the machine on
three threads. The run ended **SIGNOFF FAIL** on two items that were not on
the pending list, and gave the changes that run 08 carries.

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

5. Recovery and final views
===========================

The recovery moved 19,181 cells to RVT at slack thresholds from 200 ps down
to 20 ps, and no scan enable driver needed SLVT. Setup at SS in the flow's
reading went from +38.0 ps to +19.7 ps, hold stayed at +5.0 ps. The final
mix is RVT 83.1% and SLVT 13.1%, and leakage at TT fell from 0.844 mW to
0.767 mW (9.2%, ``make leakage``).

6. Sign-off
===========

``signoff run`` passed 26 checks, among them slack (all 36 items), DRC,
LVS, routing, IR, power, electrical, gatesim, equiv, coverage and mutants.
It failed two, and neither was on the pending list, so the verdict was
SIGNOFF FAIL:

- clocks: ``u_stream/bank`` saw 65.3 ps of clock slew at TT (limit 60 ps),
  in both modes. It shared the BUFx4 leaf ``clkleaf_3_core_clk`` with the
  metadata SRAM, whose clock pin is 25 fF. The other 8,425 register clock
  pins, and the 26 free-running ones among them, were within the limit
  (116.3 ps at 21 pins in run 06).
- rtl: the change after the freeze took the divider's ``remaining[4:3]``
  out of the list, but four registers still differ from a free start,
  ``u_builder.u_solver.iterations_left[3:0]``. The check's notes show that
  synthesis builds registers ``u_solver.y_iterations[3:1]`` out of the
  solver's code ROM (the RTL's ``code`` register moved to the ROM's output),
  and ``iterations_left`` loads from them. Run 06's note named only the two
  unpartnered RTL registers, so the earlier pending row gave the wrong
  cause, and removing its row was wrong. A trial with the ROM's address
  bits listed under ``[[retimed]]`` is recorded in the README.

Every own check passed (floorplan, Vt mix, leakage, clock skew and its
fault, IR feed points, scan shift and its faults, reset and its fault).
The main figures are given below.

====================================  ============================
Figure                                Value
====================================  ============================
setup WNS, func, SS                   +19.7 ps
hold WNS, func and shift, FF          +5.0 ps
setup WNS, shift, SS                  +2,319 ps
clock-pin slew at TT                  65.3 ps at 1 pin
clock skew (sign-off)                 45.1 ps
port register skew (sign-off), SS     19.3 ps
clock skew (``clock_report.tcl``)     52.7 ps SS, 34.0 ps FF
power, workload at TT                 44.8 mW (leakage 0.80 mW)
static IR drop                        1.63% VDD, 1.07% VSS
DRC markers judged                    0 (19,988 of stock rules)
router markers, opens, shorts         0
placed cells                          88,238
cell area                             11,557 um2
core area                             23,567 um2 (194.832 x 120.960 um)
====================================  ============================

With ``--record`` the figures were written to ``runs/signoff.csv`` and not
compared. The worst paths and notes are in ``runs/07_excerpts.txt``,
written by ``flow/scripts/excerpts.py``.
