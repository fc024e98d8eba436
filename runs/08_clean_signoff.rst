.. ----------------------------------------------------------------------------
.. 08_clean_signoff.rst
.. make signoff from a clean checkout, with the fixes of run 07
.. ----------------------------------------------------------------------------

=======================================================
Run 08: make signoff from a clean checkout, run 07's fixes
=======================================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 311833e, with an empty build folder and the default settings
(``NUM_CORES=12``, ``ECO_REPAIR=1``), alone on the machine. It started at
09:30 (2026-12-21). Against run 07 it carries two changes: the metadata
SRAM's clock pin gets a BUFx12f leaf of its own and the other leaves of the
free-running registers are BUFx6f or BUFx8, and the floorplan holds the
outline of the RTL freeze. The RTL is that of run 07.

1. Synthesis and placement
==========================

Synthesis gave the same 83,196 cells (10,624.7 um2) as in run 07. The core
is the frozen 194.616 x 120.960 um, at 56.08% starting utilization. Repair
and detailed placement ended at +54.1 ps of setup at SS and -4.7 ps of hold
at FF (placement estimate, ideal clocks).

2. Clock tree
=============

The free-running registers and the metadata SRAM got five leaf buffers:

=====================  ==========  =================  ==========================
Buffer                 Cell        Centre (um)        Sinks
=====================  ==========  =================  ==========================
clkleaf_0_core_clk     BUFx12f     36.4, 122.9        metadata SRAM
clkleaf_1_core_clk     BUFx6f      17.6, 89.0         2 registers
clkleaf_2_core_clk     BUFx6f      28.5, 24.4         2 (reset synchronizer)
clkleaf_3_core_clk     BUFx8       6.9, 106.1         18 (west port channel)
clkleaf_4_core_clk     BUFx6f      159.1, 80.5        4 (output control)
=====================  ==========  =================  ==========================

The trim took three of the balancer's delay buffers off the free branch.
After repair (2,519 hold buffers at a 12 ps margin) the stage read +29.9 ps
of setup and +10.5 ps of hold, with register arrivals of 190.7 to 435.8 ps
over both corners.

3. Global route
===============

Global route used 17.53% of the resources with no overflow. Its repair
fixed 5 setup endpoints and inserted 667 hold buffers at the 16 ps margin,
and ended at +1.8 ps of setup and +12.0 ps of hold in the global-route
estimate.

4. Detailed route and ECO
=========================

The detailed router needed five iterations and 56 minutes on twelve
threads, with a peak of 26.8 GB. The violations after each iteration were
22,040, 2,846, 1,922, 58 and 0. The wire length is 350,688 um (M2 117,257,
M3 129,305, M4 73,981, M5 8,787, M6 21,275, M7 80) with 838,994 vias.

From the SPEF extracted in a child session and read at each corner, the
routed block read +30.6 ps of setup at SS and +2.5 ps of hold at FF with
``constraints/flow.sdc``. Hold was above the ECO's trigger of 1 ps and no
setup endpoint missed, so the ECO stage changed no cell and the block
passed on without a second route.

5. Recovery and final views
===========================

The recovery moved 20,406 cells to RVT at slack thresholds from 200 ps down
to 20 ps, and 10 scan enable drivers to SLVT. Setup at SS in the flow's
reading went from +30.6 ps to +20.2 ps, hold stayed at +2.5 ps. The final
mix is RVT 84.4%, LVT 3.5% and SLVT 12.1%, and leakage at TT fell from
0.844 mW to 0.757 mW (10.3%, ``make leakage``).

6. Sign-off
===========

The verdict was **SIGNOFF OPEN** at 12:21, with ``make signoff`` exiting 0:
27 checks passed, among them slack (all 36 items), clocks (all 10 items),
DRC, LVS, routing, IR, power, electrical, gatesim, equiv, coverage and
mutants. The one open check is rtl, on the item listed in
``signoff/pending``: ``u_builder.u_solver.iterations_left[3:0]`` differ
from the RTL from a free start, as in run 07. Every own check passed, and
each planted fault was refused. With ``--record`` the figures were written
to ``runs/signoff.csv``.

====================================  ============================
Figure                                Value
====================================  ============================
setup WNS, func, SS                   +20.2 ps
hold WNS, func and shift, FF          +2.5 ps
setup WNS, shift, SS                  +2,337 ps
clock-pin slew at TT, worst           33.0 ps (limit 60)
clock skew (sign-off)                 38.6 ps
port register skew (sign-off), SS     18.1 ps
clock skew (``clock_report.tcl``)     40.3 ps SS, 31.2 ps FF
power, workload at TT                 44.7 mW (leakage 0.79 mW)
static IR drop                        1.64% (11.5 mV) VDD, 1.07% VSS
DRC markers judged                    0 (19,722 of stock rules)
router markers, opens, shorts         0
placed cells                          87,872
cell area                             11,536 um2
core area                             23,541 um2 (194.616 x 120.960 um)
scan shift                            8 of 8 chains, 1,182 cycles
====================================  ============================

The worst paths and notes are in ``runs/08_excerpts.txt``, written by
``flow/scripts/excerpts.py``, and the picture of the routed block is
``runs/routed.png``.
