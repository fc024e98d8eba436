.. ----------------------------------------------------------------------------
.. 10_clean_signoff.rst
.. Base and recovered blocks from a clean checkout, registers off trunk nets
.. ----------------------------------------------------------------------------

===========================================================
Run 10: Clean Checkout with Registers Moved Off Trunk Nets
===========================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 824efbd with an empty build folder and the default settings
(``NUM_CORES=12``, ``ECO_REPAIR=1``, ``SIGNOFF_CORES=6``). Against run 09
(e529d69) the flow differs in one step of the clock tree stage: a register
clock pin left on a trunk net beside clock buffers is moved to the nearest
leaf buffer below that net. ``make signoff`` also built the hand-off views
before the recovered sign-off, rather than beside it. The run started at
19:16 and ``make`` ended after 138 minutes with exit 2: every check passed,
and the exit came from ``clock_report`` still standing in
``signoff/pending`` while it passed.

1. Synthesis and placement
==========================

Synthesis gave 82,980 cells, as in run 09, and every stage up to detailed
placement read the same files as run 09's.

2. Clock tree
=============

The new step moved one register, ``u_pixel_pipe/u_lane_0/word_3[62]``, from
the level-4 trunk net ``clknet_4_13__leaf_clkgate_5_net`` to the leaf buffer
``clkbuf_leaf_72_clkgate_5_net``, 7.5 um away. The late-branch trim then
took eleven steps, as in run 09.

3. Route and ECO
================

Global route used 17.24% of the resources with no overflow, inserted 867
hold buffers and ended at +10.2 ps of setup and +8.2 ps of hold. The
detailed router needed seven iterations and 31 minutes on twelve threads,
with a peak of 26.7 GB (violations 22,080, 2,705, 1,894, 43, 3, 3 and 0).
The routed block read +43.6 ps of setup at SS and +0.9 ps of hold at FF,
under the ECO's trigger, so the ECO stage inserted 33 hold buffers (83
cells placed or moved) and routed again in 21 minutes with no violation.
It ended at +46.0 ps of setup and +3.9 ps of hold.

4. Recovery
===========

The recovery moved 11,971 cells from LVT to RVT, 6,928 from SLVT to RVT and
10,446 from SLVT to LVT, and kept the 576 cells of the clock network. Setup
at SS went from +46.0 to +20.1 ps and hold stayed at +3.9 ps. SLVT fell from
20.9% to 1.2% of the cells and RVT rose from 61.7% to 83.1%. The frozen
check counted 29,345 cells resized, none added, removed or moved, and no
net rerouted. Leakage is given in ``doc/leakage.rst``.

5. Sign-off
===========

Both variants ended in **SIGNOFF PASS**: ``taupo_dtm-base`` with 28 checks
passed and ``taupo_dtm-recovered`` with 29 (frozen included; rebuilt,
antenna, levels, faults and record not applicable). The figures were
recorded in ``runs/signoff.csv``. The main figures are given below.

====================================  ===============  ===============
Figure                                Base             Recovered
====================================  ===============  ===============
setup WNS, func, SS                   +46.0 ps         +20.1 ps
hold WNS, func and shift, FF          +3.9 ps          +3.9 ps
setup WNS, shift, SS                  +2,331 ps        +2,331 ps
clock-pin slew at TT, worst           39.7 ps          39.7 ps
clock skew (sign-off figure)          37.7 ps          37.7 ps
port register skew                    15.7 ps          15.7 ps
power, workload at TT                 45.3 mW          44.2 mW
leakage in that power figure          0.905 mW         0.684 mW
static IR drop                        1.64%            1.64%
DRC markers judged, router markers    0, 0             0, 0
placed cells                          88,301           88,301
====================================  ===============  ===============

Coverage was 98.9% of lines and 98.1% of branches, and the mutants 29 of 30
and 19 of 20 (the two known survivors).

6. Own checks
=============

All ten own checks passed, with every planted fault refused:
check-floorplan (eight chains traced, stitch lengths 1,421 to 1,518 um in
the last three against a bound of 3,049 um), vt-mix-final (SLVT 1.2%, RVT
83.1%), leakage (standard cells at TT 0.1995 mW base, 0.0323 mW recovered),
clock-report, clock-report-fault (a BUFx2 on the metadata SRAM's clock,
193.9 ps, and the west group buffer fed from the port net, 342.9 ps at
SS), power-sources, scan-shift (8 chains of 1,053 or 1,054 flops, 1,182
cycles), scan-shift-fault, reset-x and reset-x-fault. ``make views`` built
every view.

The clock report read the figures below on the recovered block.

======  ==================  ==============  ====================
Corner  Late arrivals (ps)  Skew (ps)       Clock transition
======  ==================  ==============  ====================
SS      333.8 to 373.4      39.6 (run 09:   53.5 ps (limit 90)
                            69.4)
TT      251.6 to 291.0      39.4 (51.3)     50.1 ps (limit 60)
FF      205.4 to 244.4      39.1 (45.0)     50.2 ps (not judged)
======  ==================  ==============  ====================

The latest registers are still the ramp gate's 24 (373.4 ps at SS), and
the earliest are now in the window and builder branches (333.8 ps), where
run 09's earliest was the register on the trunk net (308 ps). The SRAM clock
pins lay within 11.2 ps of the registers' mean arrival.

The worst paths are in ``runs/10_excerpts.txt`` and the picture of the
recovered block is ``runs/routed.png``.
